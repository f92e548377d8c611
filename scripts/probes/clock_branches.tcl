# Mean register clock arrival at SS, and the latest branches without the tree
# builder's delay buffers.
#
#   CLOCK_DB=X.odb [CLOCK_SPEF=X.spef] [CLOCK_DRIVER=BUFx2_ASAP7_75t_R] \
#     openroad -exit -no_init scripts/probes/clock_branches.tcl
#
# For each register clock pin the clock path is walked back to the port. The
# delay of the tree builder's balancing buffers (delaybuf*) and of the flow's
# trim buffers (skew_trim*) is taken off its arrival, which leaves the
# branch's own ("natural") arrival; the latest of those sets how far the
# builder pads every other branch. One line per clock gate is printed for the
# 15 latest, with the gate's own subtree delay ("below"). Without CLOCK_SPEF
# the clock wires are estimated on M5 from placement, as the flow does.
# CLOCK_DRIVER puts a driving cell on clk_home, as sign-off's port model does.
# A probe for the run records, not a check: it judges nothing.

foreach name {CLOCK_DB FLOW_HOME} {
  if {![info exists ::env($name)]} { error "clock branches: $name is not set" }
}
if {![file exists $::env(CLOCK_DB)]} { error "clock branches: no database at $::env(CLOCK_DB)" }
set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
foreach flavour {RVT LVT SLVT SRAM} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    if {[llength $files] == 0} { error "clock branches: no $group $flavour SS Liberty" }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} { read_liberty $library/$macro.lib }
read_db $::env(CLOCK_DB)
create_clock -name clk_home -period 1250 [get_ports clk_home]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell $::env(CLOCK_DRIVER) -pin Y [get_ports clk_home]
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { error "clock branches: no arrival at [get_full_name $pin]" }
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set late [arrival $pin]
  set pad 0.0
  set trim 0.0
  set gate "-"
  set gate_arrival 0.0
  set current $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {[llength $net] == 0} { break }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { break }
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] in {A CLK}} { set input $candidate }
    }
    if {$input eq ""} { break }
    set name [get_full_name $cell]
    if {[string match "delaybuf*" $name]} { set pad [expr {$pad + [arrival $driver] - [arrival $input]}] }
    if {[string match "skew_trim*" $name]} { set trim [expr {$trim + [arrival $driver] - [arrival $input]}] }
    if {[string match "ICG*" [get_property $cell ref_name]] && $gate eq "-"} {
      set gate $name
      set gate_arrival [arrival $driver]
    }
    set current $input
  }
  set below [expr {$gate eq "-" ? 0.0 : $late - $gate_arrival}]
  lappend rows [list [expr {$late - $pad - $trim}] $late $pad $trim $gate $below [get_full_name $pin]]
}
if {[llength $rows] == 0} { error "clock branches: no register clock pins" }

set rows [lsort -real -index 0 -decreasing $rows]
set seen {}
set printed 0
foreach row $rows {
  set gate [lindex $row 4]
  if {$gate ne "-" && [dict exists $seen $gate]} { continue }
  dict set seen $gate 1
  puts [format "branch natural %.1f late %.1f pad %.1f trim %.1f gate %s below %.1f %s" {*}$row]
  if {[incr printed] >= 15} { break }
}
set total 0.0
set padding 0.0
foreach row $rows {
  set total [expr {$total + [lindex $row 1]}]
  set padding [expr {$padding + [lindex $row 2]}]
}
set count [llength $rows]
puts [format "clock branches: mean arrival %.1f ps, mean delay-buffer padding %.1f ps, %d register clock pins" \
  [expr {$total / $count}] [expr {$padding / $count}] $count]
