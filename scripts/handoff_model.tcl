source [file join [file dirname [info script]] handoff_setup.tcl]

if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni $corners} { fail "HANDOFF_CORNER must be one of $corners" }
set corner $::env(HANDOFF_CORNER)

# ONE CORNER A SESSION
# With several corners loaded, every model gets the slow corner's clock-to-output.
foreach file [corner_liberty $corner] { read_liberty $file }
read_db $handoff_db
read_spef $handoff_out/${design}_$corner.spef

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVING CELLS, DERATES AND LOADS
# The model would count the clock port's driver into every arc. Derates and
# port loads are dropped as well, because the timer sets them aside while it
# writes the model, and the early arrivals below must be timed the same way.
set sdc $handoff_out/${design}_func.sdc
if {![file exists $sdc]} { fail "no $sdc" }
file mkdir $handoff_out/check
set model_sdc $handoff_out/check/${design}_func_model.sdc
set input [open $sdc]
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {![regexp {^(set_driving_cell|set_timing_derate|set_load)} $line]} { puts $output $line }
}
close $input
close $output
read_sdc $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_out/${design}_$corner.lib

# OUTPUT PIN CAPACITANCE
# The clock-to-output tables already hold the wire from each port buffer to
# its pin, and the model also gives that wire as the pin's capacitance, which
# a timer adds to the load a second time. On route-05's routed database that
# put req_ready 5.5 ps late at SS (2.0 fF) and up to 9.2 fF on other outputs,
# late for setup and early for hold. Output pins are given no capacitance.
set model_file $handoff_out/${design}_$corner.lib
set input [open $model_file]
set text [read $input]
close $input
set outputs [regexp -all {direction : output;} $text]
set zeroed [regsub -all {(direction : output;\s*\n\s*capacitance : )[-0-9.eE+]+;} $text {\10;} text]
if {$outputs == 0 || $zeroed != $outputs} { fail "$zeroed of $outputs output pin and bus capacitances set to 0" }
set output [open $model_file w]
puts -nonewline $output $text
close $output
puts "handoff: $corner timing model written, $zeroed output pin and bus capacitances set to 0"

# OUTPUT ARRIVALS FOR THE EARLY MODEL
# The model carries the late clock-to-output only. The early and late arrival
# at each output, from the clock port's edge, are kept for its early copy.
sta::worst_slack_cmd max
set table [open $handoff_out/check/output_arrivals_$corner.tsv w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $name] vertices] 0]
  set row [list $name]
  foreach rf {rise fall} {
    foreach delay {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf $delay]
      lappend row [expr {$path eq "NULL" ? "none" : [format %.3f [expr {[$path arrival] * 1e12}]]}]
    }
  }
  puts $table [join $row \t]
}
close $table
puts "handoff: $corner output arrivals of [llength [all_outputs]] ports written"
