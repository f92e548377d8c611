set insertion_limit 350.0
set skew_limit 80.0
set slew_limit 60.0
set corners {SS TT FF}

proc fail {message} {
  puts "clock tree: FAIL, $message"
  exit 1
}

# CLOCK_PORT, CLOCK_SPEF and PLATFORM_DIR (the updated kit, for the ECO) are optional.
foreach name {CLOCK_DB FLOW_HOME} {
  if {![info exists ::env($name)]} { fail "$name is not set (CLOCK_DB=X.odb openroad -exit -no_init [info script])" }
}
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "clk_home"}]
if {![file exists $::env(CLOCK_DB)]} { fail "no database at $::env(CLOCK_DB)" }

# ONE SESSION PER CORNER
# Liberty of one corner cannot be swapped for another inside a session, and
# several corners loaded together mix their clock latencies.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set status [catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} output]
    set lines [regexp -all -inline -line {^clock tree.*$} $output]
    if {[llength $lines] == 0} {
      puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      set lines [list "clock tree $corner: FAIL, no result from the corner's session"]
    }
    puts [join $lines "\n"]
    if {$status != 0 || ![string match "*PASS*" [lindex $lines end]]} { set failed 1 }
  }
  exit $failed
}
set corner $::env(CLOCK_CORNER)

# LIBERTY
set library $platform/lib/NLDM
foreach flavour {RVT LVT SLVT SRAM} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $library/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
    if {[llength $files] == 0} { fail "$corner: no $group $flavour Liberty in $library" }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
  if {![file exists $library/$macro.lib]} { fail "$corner: no Liberty for $macro" }
  read_liberty $library/$macro.lib
}

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# A cell without Liberty would drop its clock pins from the count unseen.
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[lsearch -exact {CORE_SPACER CORE_WELLTAP ENDCAP} [$master getType]] >= 0} { continue }
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} { fail "$corner: no Liberty for [$master getName]" }
}

# CLOCK AND PARASITICS
if {[llength [get_ports -quiet $clock_port]] != 1} { fail "$corner: no clock port $clock_port" }
create_clock -name $clock_port -period 1250 [get_ports $clock_port]
set_propagated_clock [all_clocks]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
  close [file tempfile spef /tmp/clock_tree_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  # Before routing, clock wires are estimated on M5 as the flow does.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# SINKS
# Flop clock pins, and every clock pin of every macro.
set sinks [all_registers -edge_triggered -clock_pins]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} { continue }
  set cell [get_cells -quiet [$instance getName]]
  if {[llength $cell] != 1} { fail "$corner: macro [$instance getName] not found by name" }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} { fail "$corner: no flop or macro clock pins found" }

# ARRIVALS
# Skew is the latest late arrival less the earliest early one, as
# report_clock_latency gives it.
set latest -1e30
set earliest 1e30
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[llength [get_property $pin clocks]] == 0} { fail "$corner: no clock reaches $name" }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "$corner: no clock arrives at $name" }
  }
  set late [expr {[sta::time_ui_sta $late] * 1e12}]
  set early [expr {[sta::time_ui_sta $early] * 1e12}]
  if {$late > $latest} { set latest $late; set latest_pin $name }
  if {$early < $earliest} { set earliest $early; set earliest_pin $name }
}
set skew [expr {$latest - $earliest}]

# LEAF SLEW AND SPREAD
# Slew is judged at TT, where the specification sets its limit, and printed
# at the other corners. Spread, the longer side of the box around the sinks of
# one leaf net and of all sinks behind one clock gate, is printed to find the
# cause of a slow leaf.
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { fail "$corner: no slew at [get_full_name $pin]" }
  set slew [expr {[sta::time_ui_sta $slew] * 1e12}]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_slew_pin [get_full_name $pin] }
}

set dbu [$block getDbUnitsPerMicron]
proc spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
set sink_iterms {}
foreach pin $sinks { dict set sink_iterms [sta::sta_to_db_pin $pin] 1 }
proc is_sink {iterm} {
  return [dict exists $::sink_iterms $iterm]
}
set leaf_spread 0.0
set leaf_net ""
foreach net [$block getNets] {
  set loads [lmap iterm [$net getITerms] { expr {[is_sink $iterm] ? $iterm : [continue]} }]
  if {[llength $loads] < 2} { continue }
  set value [spread $loads]
  if {$value > $leaf_spread} { set leaf_spread $value; set leaf_net [$net getName] }
}
set gate_spread 0.0
set gate_name ""
foreach instance [$block getInsts] {
  if {![string match "ICG*" [[$instance getMaster] getName]]} { continue }
  set gated {}
  set nets [list [[$instance findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[is_sink $iterm]} {
        lappend gated $iterm
      } elseif {[$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {[llength $gated] < 2} { continue }
  set value [spread $gated]
  if {$value > $gate_spread} { set gate_spread $value; set gate_name [$instance getName] }
}

set failures {}
if {$latest > $insertion_limit} { lappend failures insertion }
if {$skew > $skew_limit} { lappend failures skew }
if {$corner eq "TT" && $worst_slew > $slew_limit} { lappend failures slew }
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
puts [format "clock tree %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d sinks, latest %s, earliest %s" \
  $corner $latest $insertion_limit $skew $skew_limit [llength $sinks] $latest_pin $earliest_pin]
puts [format "clock tree %s: worst sink slew %.1f ps at %s (limit %.0f at TT), widest leaf %.1f um (%s), widest gate %.1f um (%s)" \
  $corner $worst_slew $worst_slew_pin $slew_limit $leaf_spread $leaf_net $gate_spread $gate_name]
puts "clock tree $corner: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
