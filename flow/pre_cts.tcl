# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and M6 at about 19 ohm/um. The tree builder sizes its buffers from this.
set_wire_rc -clock -layer M5

# CLOCK GATE SIZE
# ICGx2 from the netlist took about 100 ps at SS to drive the 47 registers of
# a slot header, which the tree builder does not resize. Gates with many
# registers get the strongest ICG, the others a medium one. Both stay LVT,
# because the kit update bans every SLVT sequential cell, clock gates too.
# Legalisation after the tree places the wider cells.
set block [ord::get_db_block]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { continue }
  set sinks [expr {[$gated getITermCount] - 1}]
  set size [expr {$sinks > 12 ? "ICGx8DC_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"}]
  $inst swapMaster [[ord::get_db] findMaster $size]
  incr gate_count
}
puts "pre_cts: $gate_count clock gates sized"
if {$gate_count == 0} { error "pre_cts: no clock gate found" }

# CLOCK GATE SPLIT
# The latest branch of route-02's and route-03's trees was the one behind
# u_wb_buffer.g_egress[14].u_gate: its 36 registers span 222.8 um, and its
# subtree took 104 to 107 ps at SS against 60 to 70 for most gates. The tree
# builder pads every other branch towards the latest, so on route-03 the
# registers carried 75 ps of delay buffers on the mean (route-02: 49 ps).
# A gate whose registers span more than 60 um is copied, and its registers are
# shared out by halving along the longer side until each part spans 60 um or
# less; each copy has the gate's clock, enable and test enable, and stands at
# the middle of its part. Legalisation after the tree places the copies.
set dbu [$block getDbUnitsPerMicron]
set gate_limit [expr {60 * $dbu}]

proc pre_cts_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc pre_cts_parts {iterms limit} {
  lassign [pre_cts_box $iterms] x0 y0 x1 y1
  if {max($x1 - $x0, $y1 - $y0) <= $limit || [llength $iterms] < 8} { return [list $iterms] }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr {[llength $ordered] / 2}]
  set low [lmap item [lrange $ordered 0 [expr {$half - 1}]] { lindex $item 0 }]
  set high [lmap item [lrange $ordered $half end] { lindex $item 0 }]
  return [concat [pre_cts_parts $low $limit] [pre_cts_parts $high $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} { lappend gates $inst }
}
set split_gates 0
set copies 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} { continue }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} { continue }
  set parts [pre_cts_parts $sinks $gate_limit]
  if {[llength $parts] < 2} { continue }
  incr split_gates
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_part$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    lassign [pre_cts_box $part] x0 y0 x1 y1
    $gate setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
if {$copies} { global_connect }
puts "pre_cts: $split_gates clock gates wider than 60 um split, $copies copies"
