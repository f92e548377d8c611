# CLOCK PORT BUFFER
# Sign-off drives clk_home from a BUFx2 at the port, and the tree builder puts
# its root buffers at the middle of the sinks, about 94 um east of the port on
# route-03. Driving that wire from the BUFx2 cost about 92 ps on the mean
# register arrival at SS (placement estimate of a trial on route-03's
# placement), and 35 ps with a BUFx12f at the port. The buffer stands at the
# port and drives every load of the port's net.
set port [[ord::get_db_block] findBTerm clk_home]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "post_cts: no clk_home port net" }
set port_net [$port getNet]
set loads [$port_net getITerms]
if {[llength $loads] == 0} { error "post_cts: clk_home drives nothing" }
set port_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set port_buffer [odb::dbInst_create [ord::get_db_block] $port_master clk_home_port_buffer]
set port_out [odb::dbNet_create [ord::get_db_block] clk_home_port_net]
$port_out setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $port_out
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $port_out
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [[ord::get_db_block] getCoreArea]
$port_buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] \
  [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
$port_buffer setPlacementStatus PLACED
global_connect
puts "post_cts: clk_home buffered at the port, [llength $loads] loads moved"

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before the tree is trimmed and timing repaired.
set ::clock_tree_built 1
read_sdc $::env(HAGFISH_SDC)
set ::block [ord::get_db_block]

# CLOCK SINKS
# Flop and macro clock pins, by their database pin.
set ::sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set ::sink_pins [sta::sta_to_db_pin $pin] $pin
}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set ::sink_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
}

# Leaf nets: clock nets whose loads are all sinks, with their driving pin.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} { continue }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[dict exists $::sink_pins $iterm]} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {$leaf && $driver ne "" && [llength $sinks]} { lappend leaves [list $net $driver $sinks] }
  }
  return $leaves
}

proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# LEAF SPLIT
# Placement spreads some gated groups: in the second pass one BUFx12f drove
# the 13 flops of a slot header over 36 by 33 um, and its clock slew at TT
# read 90.7 ps against 60. A leaf whose sinks span more than the tree's
# cluster diameter of 30 um is split along its longer side, and its driver,
# buffer or clock gate, is cloned for the far half. The number of stages
# stays the same.
set dbu [$::block getDbUnitsPerMicron]
set spread_limit [expr {30 * $dbu}]
set clones 0
for {set round 1} {$round <= 3} {incr round} {
  set split 0
  foreach leaf [leaf_nets] {
    lassign $leaf net driver sinks
    if {[llength $sinks] < 2} { continue }
    lassign [sink_box $sinks] x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) <= $spread_limit} { continue }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
    set half [expr {[llength $ordered] / 2}]
    set near [lmap item [lrange $ordered 0 [expr {$half - 1}]] { lindex $item 0 }]
    set far [lmap item [lrange $ordered $half end] { lindex $item 0 }]
    set original [$driver getInst]
    set clone [odb::dbInst_create $::block [$original getMaster] "[$original getName]_split$round"]
    foreach iterm [$original getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set far_net [odb::dbNet_create $::block "[$net getName]_split$round"]
    $far_net setSigType CLOCK
    [$clone findITerm [[$driver getMTerm] getName]] connect $far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    foreach {inst group} [list $original $near $clone $far] {
      lassign [sink_box $group] gx0 gy0 gx1 gy1
      $inst setLocation [expr {($gx0 + $gx1) / 2}] [expr {($gy0 + $gy1) / 2}]
      $inst setPlacementStatus PLACED
    }
    incr split
  }
  incr clones $split
  puts "post_cts: split round $round, $split leaves wider than 30 um split"
  if {$split == 0} { break }
}
if {$clones} {
  global_connect
  detailed_placement
}
estimate_parasitics -placement

# SKEW TRIM
# The tree builder balances the gated branches only roughly: after it, the
# mean arrivals of the registers behind each clock gate spread over about 90 ps
# at SS, with the gates of the probe queues and some slot headers earliest.
# A gate whose registers arrive more than 50 ps before the latest sinks gets
# an LVT buffer ahead of its clock pin, one a round, until none is early.
# Trimming every leaf to 35 ps instead raised the mean arrival by 18 ps and
# widened the spread, since a buffer often overshot the latest sinks.
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[dict exists $::sink_pins $iterm]} {
        lappend sinks [dict get $::sink_pins $iterm]
      } elseif {[$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

set gates {}
foreach inst [$::block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} { lappend gates [list $inst [gate_sinks $inst]] }
}

set trimmed 0
for {set round 1} {$round <= 4} {incr round} {
  set arrivals {}
  dict for {iterm pin} $::sink_pins { lappend arrivals [get_property $pin arrival_max_rise] }
  set arrivals [lsort -real $arrivals]
  set latest [lindex $arrivals [expr {[llength $arrivals] * 995 / 1000}]]
  set floor [expr {$latest - 50.0}]
  set inserted 0
  foreach gate $gates {
    lassign $gate inst sinks
    if {![llength $sinks]} { continue }
    set total 0.0
    foreach pin $sinks { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    if {$total / [llength $sinks] >= $floor} { continue }
    set clock_pin [$inst findITerm CLK]
    set upstream [$clock_pin getNet]
    set name "skew_trim_[incr trimmed]"
    set buffer [odb::dbInst_create $::block $trim_master $name]
    set net [odb::dbNet_create $::block "${name}_clk"]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    incr inserted
  }
  puts [format "post_cts: trim round %d, latest sinks %.1f ps, %d gates delayed" $round $latest $inserted]
  if {$inserted == 0} { break }
  global_connect
  estimate_parasitics -placement
}

report_clock_skew -setup
report_clock_skew -hold
if {[info exists ::env(CTS_STOP_BEFORE_REPAIR)] && $::env(CTS_STOP_BEFORE_REPAIR)} {
  detailed_placement
  write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
  error "post_cts: stopped before repair, as CTS_STOP_BEFORE_REPAIR asks"
}
detailed_placement
estimate_parasitics -placement

# REPAIR
# Scan links are buffered first, by rule. On the rest the stock repair found
# 4,515 hold endpoints and stalled at -32.7 ps after 5,400 buffers, with the
# total slack no longer moving, so its iterations are capped.
source $::env(FLOW_SCRIPTS)/hold_fix.tcl
if {[fix_scan_hold $::env(HOLD_SLACK_MARGIN)] > 0} {
  estimate_parasitics -placement
}
repair_timing_helper -max_iterations 3000
detailed_placement
