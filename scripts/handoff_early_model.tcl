if {$argc != 3} {
  puts "usage: tclsh handoff_early_model.tcl LATE.lib ARRIVALS.tsv EARLY.lib"
  exit 1
}
lassign $argv late_file arrivals_file early_file

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

foreach file [list $late_file $arrivals_file] {
  if {![file exists $file]} { fail "no $file" }
}

# EARLY LESS LATE ARRIVAL
# Both come from the session that wrote the late model, so the shift is the
# spread between each output's fastest and slowest path.
set shifts {}
set input [open $arrivals_file]
while {[gets $input line] >= 0} {
  lassign [split $line \t] port rise_late rise_early fall_late fall_early
  if {"none" in [list $rise_late $rise_early $fall_late $fall_early]} continue
  set rise [expr {$rise_early - $rise_late}]
  set fall [expr {$fall_early - $fall_late}]
  if {$rise > 0 || $fall > 0} { fail "$port early arrival later than late" }
  dict set shifts $port [list rise $rise fall $fall]
}
close $input
if {[dict size $shifts] == 0} { fail "no output arrivals in $arrivals_file" }

# CLOCK-TO-OUTPUT TABLES MOVED
# Only the delay tables of rising_edge arcs change. The transition tables and
# every input check stay those of the late model.
set input [open $late_file]
set output [open $early_file w]
set pin ""
set arc 0
set table ""
set edited {}
set missing {}
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*library\s*\()([^)]*)(\).*)$} $line -> head name tail]} {
    set line "$head${name}_early$tail"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set arc 0
    set table ""
  } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
    set arc 1
    if {![dict exists $shifts $pin]} { lappend missing $pin }
  } elseif {$arc && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table $edge
  } elseif {$table ne "" && [dict exists $shifts $pin] && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head values tail]} {
    set shift [dict get $shifts $pin $table]
    set line $head[join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }] ,]$tail
    dict incr edited $pin
    set table ""
  }
  puts $output $line
}
close $input
close $output

if {[llength $missing]} { fail "no early arrival for [llength $missing] outputs, first [lindex $missing 0]" }
dict for {pin count} $edited {
  if {$count != 2} { fail "$pin has $count clock-to-output tables, not 2" }
}
set spreads [lmap {pin shift} $shifts { expr {-min([dict get $shift rise], [dict get $shift fall])} }]
puts [format "handoff: early model %s, %d outputs moved by %.1f to %.1f ps" \
  [file tail $early_file] [dict size $edited] [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]
