source [file join [file dirname [info script]] handoff_setup.tcl]

if {![info exists ::env(HANDOFF_MODE)] || $::env(HANDOFF_MODE) ni {func shift}} { fail "HANDOFF_MODE must be func or shift" }
set mode $::env(HANDOFF_MODE)

# ALL CORNERS IN ONE SESSION
# The port budgets take their reference pin from the register nearest the mean
# clock arrival, and with every corner loaded it is chosen to suit all three.
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
}
read_db $handoff_db
foreach corner $corners {
  read_spef -corner $corner $handoff_out/${design}_$corner.spef
}

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
set ::MODE $mode
set ::SIGNOFF_MODE $mode
cd $root
source constraints/$design.sdc

write_sdc -no_timestamp $handoff_out/${design}_$mode.sdc
puts "handoff: $mode constraints written"
