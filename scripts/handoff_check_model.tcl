source [file join [file dirname [info script]] handoff_setup.tcl]

if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni $corners} { fail "HANDOFF_CORNER must be one of $corners" }
set corner $::env(HANDOFF_CORNER)
set check $handoff_out/check
set model [setting HANDOFF_MODEL $handoff_out/${design}_$corner.lib]
set early_model [setting HANDOFF_EARLY_MODEL $handoff_out/${design}_${corner}_early.lib]
set tolerance 5.0                        ;# ps
foreach file [list $model $early_model $check/full_$corner.tsv $check/${design}_func_clock.sdc $check/${design}_func_ports_$corner.sdc] {
  if {![file exists $file]} { fail "no $file" }
}

# WRAPPER
# The block's own ports, each wired straight to the model.
set declarations {}
set names {}
set netlist [open $handoff_netlist]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && [regexp {^\s*(wire|assign|[A-Za-z]\S*\s+\S+\s*\()} $line]} {
    break
  }
}
close $netlist
if {[llength $names] == 0} { fail "no ports in $handoff_netlist" }
set wrapper $check/${design}_wrapper.v
set output [open $wrapper w]
puts $output "module ${design}_wrapper ([join $names {, }]);"
puts $output [join $declarations \n]
puts $output "  $design u_$design ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $output "endmodule"
close $output

# LATE MODEL FOR SETUP, EARLY FOR HOLD
# The late model is read first, so the wrapper links to it.
read_liberty -max $model
read_liberty -min $early_model
read_verilog $wrapper
link_design ${design}_wrapper
read_sdc $check/${design}_func_clock.sdc
read_sdc $check/${design}_func_ports_$corner.sdc

# MODEL AGAINST FULL TIMING
# Both sides are timed by the same timer on the same parasitics, so the model
# can differ only by its own tables: the output load interpolated between
# characterised points and the scalar checks. 5 ps bounds that, well below the
# 40 ps setup uncertainty, and catches any arc that is wrong by a gate delay.
set rows {}
set worst 0.0
set failed 0
set input [open $check/full_$corner.tsv]
while {[gets $input line] >= 0} {
  lassign [split $line \t] interface direction port full_setup full_hold
  if {$direction eq "input"} { set side -from } else { set side -to }
  set row [list $interface $port $direction]
  foreach delay {max min} full [list $full_setup $full_hold] {
    set path [find_timing_paths $side [get_ports $port] -path_delay $delay]
    set slack [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
    if {$slack eq "none" || $full eq "none"} {
      lappend row $full $slack "-"
      if {$slack ne $full} { incr failed }
      continue
    }
    set difference [expr {$slack - $full}]
    lappend row $full $slack [format %+.1f $difference]
    if {abs($difference) > abs($worst)} { set worst $difference }
    if {abs($difference) > $tolerance} { incr failed }
  }
  lappend rows $row
}
close $input

set report [open [setting HANDOFF_REPORT $check/compare_$corner.txt] w]
foreach channel [list stdout $report] {
  puts $channel [format "%-7s %-22s %-6s %9s %9s %7s %9s %9s %7s" interface port dir "setup" "model" diff "hold" "model" diff]
  foreach row $rows { puts $channel [format "%-7s %-22s %-6s %9s %9s %7s %9s %9s %7s" {*}$row] }
  puts $channel [format "handoff: %s model against full timing, %d ports, largest difference %+.1f ps, %d over %.0f ps, %s" \
    $corner [llength $rows] $worst $failed $tolerance [expr {$failed ? "FAIL" : "PASS"}]]
}
close $report
exit [expr {$failed ? 1 : 0}]
