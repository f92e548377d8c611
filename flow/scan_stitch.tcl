set block [ord::get_db_block]
set chain_count 16

# SCAN FLOPS BY LOCATION
# The two release stages of home_reset_sync stay DFFASRHQN, so no chain
# starts or ends on a synchroniser stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chain_count} {
  error "scan stitch: only [llength $flops] scan flops"
}

# CHAIN ORDER
# The flops are cut into bands of equal count from south to north, one band a
# chain. Each chain runs west along the lower half of its band and back east
# along the upper half, so that both of its ends lie near the test pins on
# the east edge.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set westward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set eastward [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order {}
  foreach flop [concat $westward $eastward] {
    lappend order [lindex $flop 0]
  }
  lappend chains $order
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# scan_out is tied low in the RTL: the port leaves its tie cell, which goes
# too once it drives nothing else. The flow buffers its ports before this
# step, so each scan_out gets its own buffer here, placed at the port, and the
# last flop's output net stays free of the port.
proc drive_port_from {port_name net} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads {}
    set ties {}
    foreach iterm [$old getITerms] {
      if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name [string map {[ _ ] ""} $port_name]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set port_side [odb::dbNet_create $block ${name}_port_net]
  $port connect $port_side
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_side
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::port_buffers $buffer
}

proc port_net {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $port_name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

set ::port_buffers {}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    connect_scan_input $inst $previous
    set previous [output_net $inst]
  }
  drive_port_from "scan_out\[$chain\]" $previous

  # SDFH has QN only, so every stage inverts.
  puts $report "chain $chain length [llength $order] inversions [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

global_connect

set lengths [lmap order $chains { llength $order }]
puts "Scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, order in $::env(RESULTS_DIR)/scan_chains.txt"

# SCAN ENABLE TREE
# The functional mode holds scan_en by case analysis, so neither port
# buffering nor repair sees that it drives every scan flop and clock gate.
# The case analysis is lifted while the nets are repaired here.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# The scan_out buffers are not held. Held from after this step's repair, the
# next one stopped the placement's own repair_design with RSZ-3006, when it
# tried to buffer the last flop's net of a chain, and held before it, this
# step's repair stopped the same way. The timing ECO buffers any scan_out port
# that has lost its buffer and says how many (flow/eco.tcl).
