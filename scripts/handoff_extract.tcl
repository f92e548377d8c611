source [file join [file dirname [info script]] handoff_setup.tcl]

# The kit's RC values are in its Liberty units.
read_liberty [lindex [corner_liberty SS] 0]
read_db $handoff_db
source $handoff_kit/setRC.tcl

# PARASITICS FOR EACH CORNER
# The kit has one set of extraction rules, so every corner gets the same
# extraction. It runs once for each distinct rules file.
set rules [dict create SS $handoff_kit/rcx_patterns.rules TT $handoff_kit/rcx_patterns.rules FF $handoff_kit/rcx_patterns.rules]
set extracted ""
foreach corner $corners {
  set file [dict get $rules $corner]
  if {$file ne $extracted} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $file
    set extracted $file
  }
  write_spef $handoff_out/${design}_$corner.spef
  puts "handoff: $corner parasitics from [file tail $file]"
}
