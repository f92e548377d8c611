source [file join [file dirname [info script]] handoff_setup.tcl]

if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni $corners} { fail "HANDOFF_CORNER must be one of $corners" }
set corner $::env(HANDOFF_CORNER)

# ONE CORNER A SESSION
# With several corners loaded, every model gets the slow corner's clock-to-output.
foreach file [corner_liberty $corner] { read_liberty $file }
read_db $handoff_db
read_spef $handoff_out/${design}_$corner.spef

# FUNCTIONAL CONSTRAINTS WITHOUT THE DRIVING CELL
# The model would count the clock port's driver into every arc.
set sdc $handoff_out/${design}_func.sdc
if {![file exists $sdc]} { fail "no $sdc" }
file mkdir $handoff_out/check
set model_sdc $handoff_out/check/${design}_func_model.sdc
set input [open $sdc]
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {![string match set_driving_cell* $line]} { puts $output $line }
}
close $input
close $output
read_sdc $model_sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_out/${design}_$corner.lib
puts "handoff: $corner timing model written"
