source [file join [file dirname [info script]] handoff_setup.tcl]

if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni $corners} { fail "HANDOFF_CORNER must be one of $corners" }
set corner $::env(HANDOFF_CORNER)
set check $handoff_out/check
file mkdir $check

foreach file [corner_liberty $corner] { read_liberty $file }
read_verilog $handoff_netlist
link_design $design
read_spef $handoff_out/${design}_$corner.spef

# CONSTRAINTS BOTH SIDES CAN SHARE
# The model holds no driving cell, derate or port delay, and the wrapper has
# none of the block's registers. Both sides therefore take the functional
# constraints without driving cells and derates. Each port delay counts from
# the clock port instead, moved by the reference register's clock arrival at
# this corner (later for inputs, earlier for outputs), so the slacks stay
# close to the signed-off ones.
set sdc $handoff_out/${design}_func.sdc
if {![file exists $sdc]} { fail "no $sdc" }
set input [open $sdc]
set text [read $input]
close $input
regsub -all {\\\n\s*} $text { } text
set clock_lines {}
set other_lines {}
foreach line [split $text \n] {
  if {[regexp {^(set_driving_cell|set_timing_derate|current_design)} $line]} continue
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock)} $line]} { lappend clock_lines $line } else { lappend other_lines $line }
}
set output [open $check/${design}_func_clock.sdc w]
puts $output [join $clock_lines \n]
close $output
read_sdc $check/${design}_func_clock.sdc
sta::worst_slack_cmd max

set arrivals {}
set output [open $check/${design}_func_ports_$corner.sdc w]
foreach line $other_lines {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $line -> command delay head reference tail]} {
    if {![dict exists $arrivals $reference]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $reference] vertices] 0] rise max]
      if {$path eq "NULL"} { fail "no clock arrival at $reference" }
      dict set arrivals $reference [expr {[$path arrival] * 1e12}]
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set line [format "%s %.4f %s%s" $command [expr {$delay + $sign * [dict get $arrivals $reference]}] $head $tail]
  }
  puts $output $line
}
close $output
read_sdc $check/${design}_func_ports_$corner.sdc
dict for {reference arrival} $arrivals { puts [format "handoff: %s port delays move by %.1f ps, the clock arrival at %s" $corner $arrival $reference] }

# WORST PORTS OF EACH INTERFACE
# Up to two inputs and two outputs each, by setup slack on the full netlist.
set interfaces {
  req     {req_*}
  cpl     {cpl_*}
  snp_prb {snp_prb*}
  snp_rsp {snp_rsp*}
  dat     {dat_*}
}
set ports_each 2
set table [open $check/full_$corner.tsv w]
foreach {interface pattern} $interfaces {
  foreach direction {input output} {
    set ports [get_ports -filter "direction == $direction" $pattern]
    if {$direction eq "input"} { set side -from } else { set side -to }
    set chosen {}
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      set pin [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      set port [get_full_name $pin]
      if {$port ni $chosen} { lappend chosen $port }
      if {[llength $chosen] == $ports_each} break
    }
    if {[llength $chosen] == 0} { fail "no timed $direction port in $interface" }
    foreach port $chosen {
      set slacks {}
      foreach delay {max min} {
        set path [find_timing_paths $side [get_ports $port] -path_delay $delay]
        lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}]
      }
      puts $table [join [list $interface $direction $port {*}$slacks] \t]
    }
  }
}
close $table
puts "handoff: $corner full timing of [exec wc -l < $check/full_$corner.tsv] ports"
