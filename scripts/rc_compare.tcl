# Estimated against extracted parasitics on the nets of the worst setup paths
# at SS, with each net's routed length per layer for a fit of capacitance and
# resistance per unit length. Runs on a routed database through the flow's
# 'run' target: RC_DB (under RESULTS_DIR), RC_OUT (table), RC_PATHS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RC_DB) 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path_count [expr {[info exists ::env(RC_PATHS)] ? $::env(RC_PATHS) : 300}]
set corner [sta::find_scene slow]

proc path_nets {} {
  set nets {}
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack -corner slow] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    foreach point [get_property $path points] {
      if {$point eq "NULL" || $point eq ""} { continue }
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq ""} { continue }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1 && $net ne "NULL"} { dict set nets $net 1 }
    }
  }
  return [list [dict keys $nets] $slacks]
}

proc net_caps {nets} {
  set result {}
  foreach net $nets {
    dict set result $net [list [$net wire_capacitance $::corner max] [$net pin_capacitance $::corner max]]
  }
  return $result
}

# ESTIMATE FROM GLOBAL ROUTING
estimate_parasitics -global_routing
lassign [path_nets] names estimated_slack
set estimated [net_caps $names]

# EXTRACTION
set spef $::env(RESULTS_DIR)/rc_compare.spef
if {![info exists ::env(RC_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} else {
  set spef $::env(RC_SPEF)
}
foreach c {slow fast} { read_spef -corner $c $spef }
set extracted [net_caps $names]
set extracted_slack {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -corner slow] {
  dict set extracted_slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# ROUTED LENGTH PER LAYER
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} { continue }
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) / double($::dbu)}]
      set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
      dict set lengths $layer [expr {$sum + $length}]
    }
  }
  return $lengths
}

set out [open $::env(RC_OUT) w]
puts $out "net wire_cap_estimated_fF wire_cap_extracted_fF pin_cap_fF layers"
foreach net $names {
  set name [get_full_name $net]
  lassign [dict get $estimated $net] est_wire pin
  lassign [dict get $extracted $net] ext_wire
  set lengths [layer_lengths [sta::sta_to_db_net $net]]
  puts $out "$name $est_wire $ext_wire $pin [join $lengths :]"
}
puts $out "# endpoint slack_estimated_ps slack_extracted_ps"
dict for {endpoint slack} $estimated_slack {
  set ext none
  if {[dict exists $extracted_slack $endpoint]} { set ext [dict get $extracted_slack $endpoint] }
  puts $out "endpoint $endpoint $slack $ext"
}
close $out
puts "rc_compare: [llength $names] nets on the worst $path_count paths written to $::env(RC_OUT)"
