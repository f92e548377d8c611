source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HAGFISH_SDC)
source $::env(FLOW_SCRIPTS)/hold_fix.tcl
set block [ord::get_db_block]

# PARASITICS
# The extraction goes to the timer through a SPEF read once for each corner.
# Read once for both, the fast corner's hold came out several ps off.
define_process_corner -ext_model_index 0 X
proc extract {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_eco_$stage.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_line {stage} {
  foreach corner {slow fast} {
    puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# BEFORE
extract before
slack_line before

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# SCAN OUTPUT BUFFERS
# The chains are stitched after the flow buffers its ports, so a scan_out port
# can share the last flop's net with logic. Each such port gets its own buffer.
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} { continue }
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} { continue }
  set name eco_[string map {[ _ ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_net]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers scan outputs buffered"

# EDITS
# Slew first, then hold by rule on scan links and by the repair, with a margin
# of 2 ps for the difference between this extraction and signoff's. Setup is
# repaired last with hold kept.
repair_design -verbose
fix_scan_hold 2 eco_scan_hold
repair_timing -hold -hold_margin 2 -max_iterations 2000 -verbose
repair_timing -setup -setup_margin 2 -max_iterations 2000 -verbose

# LEGALISATION
# Cells that kept their place and size are locked, so only new and resized
# cells move and the rest of the routing stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} { continue }
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# Every net of a new instance, and of one that was resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $locked] cells held, [dict size $touched] nets to route again"
global_connect
global_route -end_incremental

# DETAILED ROUTING OF THE TOUCHED NETS
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args

# AFTER
extract after
slack_line after
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
