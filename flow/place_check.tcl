set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read again with every object query made strict, so a
# pattern that finds nothing stops the flow instead of leaving a warning.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
proc strict_query {command arguments} {
  set original ::loose_$command
  set patterns [lindex $arguments end]
  set options [lrange $arguments 0 end-1]
  if {[llength $arguments] == 0 || "-of_objects" in $options || [string index $patterns 0] eq "-"} {
    set result [$original {*}$arguments]
    if {![llength $result]} {
      error "constraint check: $command $arguments matches nothing"
    }
    return $result
  }
  foreach pattern $patterns {
    if {![llength [$original {*}$options -quiet $pattern]]} {
      error "constraint check: $command $pattern matches nothing"
    }
  }
  return [$original {*}$arguments]
}
foreach command $queries {
  rename ::$command ::loose_$command
  proc ::$command {args} "strict_query $command \$args"
}
set failed [catch {read_sdc $::env(HAGFISH_SDC)} message]
foreach command $queries {
  rename ::$command {}
  rename ::loose_$command ::$command
}
if {$failed} {
  error $message
}
puts "Constraint check: every object query in $::env(HAGFISH_SDC) matches"

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose]} {
  error "constraint check: check_setup is not clean"
}
puts "Constraint check: check_setup clean"

# MACROS
# Each macro must be fixed inside the core, clear of every other macro and
# its halo, with no standard-cell row under it.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    error "macro check: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro check: $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macro check: $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      error "macro check: row [$row getName] runs under $name"
    }
  }
}
# check_placement raises an error of its own on any illegal cell. The quick CI
# build stops after global placement, where cells are not yet on their sites.
if {[info exists ::env(PLACE_CHECK_LEGAL)] && !$::env(PLACE_CHECK_LEGAL)} {
  puts "Macro check: [llength $macros] macros fixed in the core, apart, over no row; cell legality not checked"
} else {
  check_placement -verbose
  puts "Macro check: [llength $macros] macros fixed in the core, apart, over no row; placement legal"
}

# SUPPLIES
# Buffers from port buffering and repair join the supply nets by the grid's
# own connection rules. A cell whose supply pins those rules miss still fails.
global_connect
source $::env(FLOW_SCRIPTS)/supply_check.tcl

# SLACK AT THE SLOW AND FAST CORNERS
# A report for the run records, left out of the quick CI build.
if {[info exists ::env(PLACE_CHECK_SLACK)] && !$::env(PLACE_CHECK_SLACK)} {
  return
}
estimate_parasitics -placement
foreach corner {slow fast} {
  set setup_wns [sta::worst_slack -max -corner $corner]
  set setup_tns [sta::total_negative_slack -max -corner $corner]
  set hold_wns [sta::worst_slack -min -corner $corner]
  puts [format "Placed timing %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner $setup_wns $setup_tns $hold_wns]
}
