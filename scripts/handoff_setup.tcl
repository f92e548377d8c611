set root [file normalize [file join [file dirname [info script]] ..]]
set base $root/build/hagfish_home/results/asap7/hagfish_home/base

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return [file normalize $::env($name)] }
  return $default
}

# INPUTS AND OUTPUT FOLDER
set handoff_db [setting HANDOFF_DB $base/6_final.odb]
set handoff_netlist [setting HANDOFF_NETLIST $base/6_final.v]
set handoff_kit [setting HANDOFF_KIT $::env(FLOW_HOME)/platforms/asap7]
set handoff_out [setting HANDOFF_OUT $root/build/handoff/base]
set design hagfish_home
set corners {SS TT FF}

foreach file [list $handoff_db $handoff_netlist $handoff_kit/lib/NLDM $handoff_kit/rcx_patterns.rules $handoff_kit/setRC.tcl] {
  if {![file exists $file]} { fail "no $file" }
}
file mkdir $handoff_out

# LIBERTY OF ONE CORNER
# The kit's cells carry timing groups from outputs (STA-1212), and a macro
# read again for the next corner repeats its library (STA-1140).
if {[llength [info commands suppress_message]]} {
  suppress_message STA 1212
  suppress_message STA 1140
} else {
  suppress_msg 1212 1140
}
# The lowest date of each group is the one the flow reads (RVT SIMPLE has a
# newer FF file beside it). The macros have a typical view only, read at every corner.
proc corner_liberty {corner} {
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $::handoff_kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
      if {[llength $found] == 0} { fail "no $group $flavour $corner Liberty in $::handoff_kit" }
      lappend files [lindex $found 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64} { lappend files $::handoff_kit/lib/NLDM/$macro.lib }
  return $files
}
