source [file join [file dirname [info script]] handoff_setup.tcl]

if {![info exists ::env(HANDOFF_MODE)] || $::env(HANDOFF_MODE) ni {func shift}} { fail "HANDOFF_MODE must be func or shift" }
set sdc [setting HANDOFF_SDC $handoff_out/${design}_$::env(HANDOFF_MODE).sdc]
if {![file exists $sdc]} { fail "no $sdc" }

foreach file [corner_liberty SS] { read_liberty $file }
read_verilog $handoff_out/$design.v
link_design $design
read_sdc $sdc
report_checks -path_delay max -format end -group_path_count 1
puts "handoff: read [file tail $sdc]"
