# EARLY CLOCK LEAVES OF AN ECO ROUND
# Plans, in a session of its own with the SS corner alone, which leaf clock
# buffers take a slower threshold flavour of the same cell, so that no sink
# is clocked more than ECO_SKEW_TARGET ahead of the latest sink. The skew is
# the project's clock-tree figure (scripts/check_clock_tree.tcl): latest late
# less earliest early arrival over all flop and macro clock pins, from an
# ideal edge at clk_home, without derate. A flavour swap keeps the cell's
# layout, so the leaf keeps its wires; flow/eco.tcl applies the plan.
#
# On kit-04's ECO database the figure was 80.0 ps at SS against the limit of
# 80: the raised capacitance put the latest sinks 7.9 ps later and the
# earliest 5.6 ps later. The earliest sink, u_wb_buffer.g_egress[14]
# .group_data[2], sits alone on its leaf buffer 2.2 ps ahead of every other
# sink. Slowing such a leaf moves only its own sinks, and the round's hold
# and setup repair, which follows, sees the new arrivals.
#
# Inputs: ECO_SKEW_DB (routed database), ECO_SPEF (its extraction on the
# updated kit), PLATFORM_DIR (the updated kit copy), ECO_SKEW_TARGET (ps),
# ECO_SKEW_PLAN (output: one "instance master" line a swap, possibly none).
proc fail {message} {
  puts "eco skew: FAIL, $message"
  exit 1
}
foreach name {ECO_SKEW_DB ECO_SPEF PLATFORM_DIR ECO_SKEW_TARGET ECO_SKEW_PLAN} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set target $::env(ECO_SKEW_TARGET)
if {![string is double -strict $target] || $target <= 0} { fail "ECO_SKEW_TARGET is $target" }

set library $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {RVT LVT SLVT SRAM} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    if {[llength $files] == 0} { fail "no $group $flavour SS Liberty in $library" }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  if {![file exists $library/$macro.lib]} { fail "no Liberty for $macro" }
  read_liberty $library/$macro.lib
}
read_db $::env(ECO_SKEW_DB)
set block [ord::get_db_block]
if {![file exists $::env(ECO_SPEF)]} { fail "no $::env(ECO_SPEF)" }
read_spef $::env(ECO_SPEF)
create_clock -name clk_home -period 1250 [get_ports clk_home]
set_propagated_clock [all_clocks]

# Banned cells of the update are never taken.
set banned {}
if {[info exists ::env(ECO_BANNED)] && $::env(ECO_BANNED) ne ""} {
  set file [open $::env(ECO_BANNED)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} { dict set banned [string trim $line] 1 }
  }
  close $file
}

# SINKS
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { lappend sinks $pin }
  }
}
if {[llength $sinks] == 0} { fail "no clock sinks" }
set sink_iterms {}
foreach pin $sinks { dict set sink_iterms [sta::sta_to_db_pin $pin] $pin }

proc ps {value} { return [expr {[sta::time_ui_sta $value] * 1e12}] }
proc arrivals {} {
  set latest -1e30
  set earliest 1e30
  foreach pin $::sinks {
    set late [ps [get_property $pin arrival_max_rise]]
    set early [ps [get_property $pin arrival_min_rise]]
    if {abs($late) > 1e6 || abs($early) > 1e6} { fail "no clock arrives at [get_full_name $pin]" }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  return [list $latest $earliest]
}
proc leaf_early {net} {
  set early 1e30
  foreach iterm [$net getITerms] {
    if {[dict exists $::sink_iterms $iterm]} {
      set early [expr {min($early, [ps [get_property [dict get $::sink_iterms $iterm] arrival_min_rise]])}]
    }
  }
  return $early
}

lassign [arrivals] latest earliest
puts [format "eco skew: before, latest %.1f ps, earliest %.1f ps, skew %.1f ps (target %.1f)" $latest $earliest [expr {$latest - $earliest}] $target]

# EARLY LEAVES
# A leaf is a net driven by a buffer whose loads are all sinks. Each leaf
# with a sink ahead of the latest arrival less the target takes the next
# slower flavour (SLVT, LVT, RVT) until none is, as long as no sink becomes
# the new latest one.
set slower {SL L L R}
set plan {}
foreach net [$block getNets] {
  set driver ""
  set loads 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} { continue }
    incr loads
    if {![dict exists $sink_iterms $iterm]} { set leaf 0 }
  }
  if {$driver eq "" || !$leaf || $loads == 0} { continue }
  set inst [$driver getInst]
  if {![string match "BUF*" [[$inst getMaster] getName]]} { continue }
  set floor [expr {$latest - $target}]
  set early [leaf_early $net]
  if {$early >= $floor} { continue }
  set first_early $early
  while {$early < $floor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour] || $flavour eq "R"} { break }
    set next $stem[dict get $slower $flavour]
    if {[dict exists $banned $next]} { break }
    set master [[ord::get_db] findMaster $next]
    if {$master eq "NULL"} { break }
    $inst swapMaster $master
    lassign [arrivals] new_latest new_earliest
    if {$new_latest > $latest + 0.05} {
      $inst swapMaster [[ord::get_db] findMaster $name]
      break
    }
    set early [leaf_early $net]
  }
  set final [[$inst getMaster] getName]
  if {$early != $first_early} {
    dict set plan [$inst getName] $final
    puts [format "eco skew: leaf %s, %s, earliest sink %.1f to %.1f ps" [$net getName] $final $first_early $early]
  } else {
    puts [format "eco skew: leaf %s, earliest sink %.1f ps, no slower flavour helps" [$net getName] $first_early]
  }
}

lassign [arrivals] latest earliest
puts [format "eco skew: after, latest %.1f ps, earliest %.1f ps, skew %.1f ps, %d leaf buffers swapped" $latest $earliest [expr {$latest - $earliest}] [dict size $plan]]
set output [open $::env(ECO_SKEW_PLAN) w]
dict for {name master} $plan { puts $output "$name $master" }
close $output
