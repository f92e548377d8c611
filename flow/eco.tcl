# Edits of one ECO round on a routed database. The parasitics come from a
# SPEF that eco_extract.tcl wrote in a session of its own; the routing is
# flow/eco_route.tcl's.
if {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ni {special held touched all}} { error "eco: ECO_ROUTE must be special, held, touched or all" }
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HAGFISH_SDC)
source $::env(FLOW_SCRIPTS)/hold_fix.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Cells that keep name, place and footprint keep their wires. ASAP7's
# threshold flavours share one layout, so a swap between them is no change of
# footprint.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master_name ""]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [footprint [[$inst getMaster] getName]]]
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name] && [dict get $::before $name] eq \
    [list [$inst getLocation] [$inst getOrient] [footprint [[$inst getMaster] getName]]]}]
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# BANNED CELLS
# A kit update that bans cells lists them in ECO_BANNED. Each banned instance
# takes the LVT cell of the same function and size, in place.
set swapped 0
if {[info exists ::env(ECO_BANNED)] && $::env(ECO_BANNED) ne ""} {
  set banned {}
  set file [open $::env(ECO_BANNED)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} { dict set banned [string trim $line] 1 }
  }
  close $file
  if {![dict size $banned]} { error "eco: no banned cell in $::env(ECO_BANNED)" }
  set_dont_use [dict keys $banned]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $banned $name]} { continue }
    set allowed [regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L]
    set master [[ord::get_db] findMaster $allowed]
    if {$master eq "NULL" || [dict exists $banned $allowed]} { error "eco: no allowed cell for $name" }
    $inst swapMaster $master
    incr swapped
  }
}
puts "eco: $swapped banned instances swapped in place"

# EARLY CLOCK LEAVES
# flow/eco_skew.tcl plans, in a session with the SS corner alone, which leaf
# clock buffers take a slower threshold flavour of the same cell, so that the
# project's clock skew stays within its target on the updated kit. The kit-
# update ECO gives the plan in ECO_SKEW_PLAN; the frozen database's timing ECO
# gives none. A flavour swap keeps the cell's layout and its wires.
set skew_swaps 0
if {[info exists ::env(ECO_SKEW_PLAN)] && $::env(ECO_SKEW_PLAN) ne ""} {
  set file [open $::env(ECO_SKEW_PLAN)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} { continue }
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 2} { error "eco: bad line in $::env(ECO_SKEW_PLAN): $line" }
    lassign $fields name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco: no instance $name or no cell $master_name" }
    if {[footprint [[$inst getMaster] getName]] ne [footprint $master_name]} { error "eco: $master_name is no flavour of [[$inst getMaster] getName]" }
    $inst swapMaster $master
    incr skew_swaps
  }
  close $file
}
puts "eco: $skew_swaps early clock leaf buffers given a slower flavour"

# SCAN OUTPUT BUFFERS
# Databases stitched before the stitch step buffered scan_out have a port
# on the last flop's net. Each such port gets its own buffer.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} { continue }
  set net [$port getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} { continue }
  set name eco_[string map {[ _ ] ""} [$port getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_net]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers scan outputs buffered"

# SLOW CLOCK LEAVES
# Legalisation and repair after the tree move sinks, and a leaf whose sinks
# end up spread out can miss the clock slew limit (60 ps at TT). A leaf whose
# worst sink slew at SS is above ECO_CLOCK_SLEW has its sinks split along the
# longer side of their box, and its driver, a buffer or clock gate, is cloned
# at the far half, so the number of stages stays the same. The net loses pins,
# so its wires are routed again too.
# A split also routes the leaf's parent net again, among held wires. In the
# kit-update ECO's second round on route-08, the split of a leaf at 57.3 ps
# (signoff's figure at TT for the round before: 55.1 ps against the limit of
# 60) gave the parent net a new route (62.9 to 69.3 fF at FF), which put a
# sibling leaf 10.6 ps later at FF and five scan links 1.8 ps short of hold.
# A round with ECO_CLOCK_SPLIT = 0 splits no leaf.
set sink_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set sink_pins [sta::sta_to_db_pin $pin] $pin
    }
  }
}
proc sink_box {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
set split_nets {}
set split_nets_on [expr {![info exists ::env(ECO_CLOCK_SPLIT)] || $::env(ECO_CLOCK_SPLIT)}]
foreach net [expr {$split_nets_on ? [$block getNets] : {}}] {
  set driver ""
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $sink_pins $iterm]} {
      lappend sinks $iterm
      set worst [expr {max($worst, [get_property [dict get $sink_pins $iterm] slew_max])}]
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || $worst <= $::env(ECO_CLOCK_SLEW)} { continue }
  set master [[$driver getInst] getMaster]
  if {![string match "BUF*" [$master getName]] && ![string match "ICG*" [$master getName]]} { continue }
  lassign [sink_box $sinks] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set far [lmap item [lrange $ordered [expr {[llength $ordered] / 2}] end] { lindex $item 0 }]
  set original [$driver getInst]
  set clone [odb::dbInst_create $block $master "[$original getName]_eco_split"]
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set far_net [odb::dbNet_create $block "[$net getName]_eco_split"]
  $far_net setSigType CLOCK
  [$clone findITerm [[$driver getMTerm] getName]] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  lassign [sink_box $far] fx0 fy0 fx1 fy1
  $clone setLocation [expr {($fx0 + $fx1) / 2}] [expr {($fy0 + $fy1) / 2}]
  $clone setPlacementStatus PLACED
  dict set split_nets [$net getName] $net
  puts [format "eco: clock leaf %s, %d sinks, worst slew %.1f ps at SS, split" [$net getName] [llength $sinks] $worst]
}
puts "eco: [dict size $split_nets] clock leaves split"
global_connect

# SLEW BY RULE
# repair_design reads each net's slew from the extraction but plans its
# buffers on its own wire estimate, which is lower. On route-08's kit-update
# ECO it found _090798_/A over the margin in both rounds and inserted no
# buffer on that net: the pin read 0.3253 ns at SS in sign-off (limit 0.32),
# on a 39 um net (23.3 fF of wire) driven by an SDFHx1 output, whose size the
# flow may not change. Each net that still has a load pin above the limit
# less the margin after repair_design gets a BUFx4 at its driver, which then
# drives the net's loads over the same wire. The kit-update ECO sets
# ECO_SLEW_RULE = 1; the frozen database's timing ECO runs without it, as at
# the database freeze.
proc fix_slew_by_rule {margin} {
  set_max_transition [expr {320.0 * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set_max_transition 320.0 [current_design]
  set nets {}
  set pins 0
  set parsed 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { continue }
    incr parsed
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} { continue }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} { continue }
    incr pins
    dict set nets [get_full_name $net] $db_net
  }
  if {$parsed != [regexp -all {\(VIOLATED\)} $text]} { error "slew fix: $parsed of [regexp -all {\(VIOLATED\)} $text] violation lines read" }
  set count 0
  dict for {name db_net} $nets {
    set driver ""
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { continue }
    lassign [[$driver getInst] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    incr count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts "slew fix: net $name buffered at its driver [[$driver getInst] getName]"
  }
  puts "slew fix: $count buffers on the nets of $pins load pins above the limit less $margin%"
}

# REPAIR
# Slew and capacitance first, then hold, by rule on scan links and by the
# repair, then setup with hold kept. The margins stand for the difference
# between this extraction and signoff's, and for what the frozen database
# keeps for the kit update (ECO_SETUP_MARGIN).
#
# The repair skips nets that the case analysis makes constant, but sign-off
# judges their slew in every mode: on route-04 the test_mode port drove one
# inverter 215 um away at 1.08 ns. The test ports' case analysis is lifted for
# the slew repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
if {[info exists ::env(ECO_SLEW_RULE)] && $::env(ECO_SLEW_RULE)} {
  fix_slew_by_rule $::env(ECO_SLEW_MARGIN)
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
fix_scan_hold $::env(ECO_HOLD_MARGIN) eco_scan_hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations 2000 -verbose
# The setup repair only resizes, swaps threshold flavours and swaps pins: a
# move that makes a net or merges two (a clone, a buffer, a buffer removed)
# is timed with no wire, since the extraction has no parasitics for that net
# (EST-0027). On route-16 a gate that this repair cloned drove 22 fF at a
# slew of 178 ps once routed, and the path through it, +47.7 ps before the
# ECO and +52.5 ps on the repair's estimate, came out at -16.1 ps.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations 2000 \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose

# LEGALISATION
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $inst]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# Every net of a new instance, and of one that moved or changed footprint.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  if {[unchanged $inst]} { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $split_nets {
  dict set touched $name $net
}

# NEIGHBOURS
# A new cell can take the access points of its neighbours' pins: the first
# routed ECO of the third pass stopped with DRT-1231 on the scan enable pin of
# a flop it had not touched. The nets of every cell within 0.5 um of a new,
# moved or resized cell, in its row or the rows beside it, are routed again
# too, within their old guides.
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} { continue }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach_x [expr {round(0.5 * $dbu)}]
set reach_y [expr {round(0.3 * $dbu)}]
set neighbours {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} { continue }
  set box [$inst getBBox]
  foreach y [dict keys $rows] {
    if {$y < [$box yMin] - [$box getDY] - $reach_y || $y > [$box yMax] + $reach_y} { continue }
    foreach item [dict get $rows $y] {
      lassign $item x0 x1 other
      if {$x1 < [$box xMin] - $reach_x || $x0 > [$box xMax] + $reach_x || $other eq $inst} { continue }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
          dict set neighbours [$net getName] $net
        }
      }
    }
  }
}
# SCAN ENABLE NETS
# Each routing of a touched-nets ECO that stopped with DRT-1231 named the scan
# enable pin of an SDFHx1 flop that nothing had touched, on a net that had
# kept its wire: once on route-03, twice on route-04, each time another flop
# (runs/route-04). Every net that reaches a scan flop's SE pin is routed again
# too. Scan enable is held by case analysis in the functional mode, so these
# routes do not move functional timing; shift runs at 10 ns.
# With ECO_ROUTE = held or special the router does not route a net that kept
# its wire, so the scan enable nets keep theirs.
set scan_enable {}
set scan_flops {}
if {$::env(ECO_ROUTE) ni {held special}} { set scan_flops [$block getInsts] }
foreach inst $scan_flops {
  if {![string match "SDF*" [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} { continue }
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]] && ![dict exists $neighbours [$net getName]]} {
    dict set scan_enable [$net getName] $net
  }
}
foreach net [concat [dict values $touched] [dict values $neighbours] [dict values $scan_enable]] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $locked] cells held, $changed cells new, moved or resized, [dict size $touched] nets to route again, [dict size $neighbours] nets of their neighbours and [dict size $scan_enable] scan enable nets"

# EVERY WIRE, WHEN ECO_ROUTE IS all
# The second routed ECO of the third pass, with the neighbours' nets routed
# again, stopped with DRT-1231 on the same scan enable pin as the first, 20%
# into the first iteration. No cell within 3 um of that flop had changed, its
# net had kept its wire, and pin access alone gave the pin one access point.
# With ECO_ROUTE = all every signal wire is destroyed and the router starts
# again from the guides: the unchanged nets keep their guides, and only the
# touched nets got new ones above. On route-03 that routed clean, but setup
# at SS came out 13.6 ps below the edit's estimate, since every net took a
# new route. With ECO_ROUTE = touched, flow/eco_route.sh routes again the
# nets of each cell whose pin the router reports without access. With
# ECO_ROUTE = held, flow/eco_route.tcl holds every kept wire fixed
# (flow/held_wires.tcl), and with ECO_ROUTE = special as special wiring
# (flow/special_wires.tcl).
# The first detailed routing may stop early (FIRST_ROUTE_ITERATIONS in
# flow/config.mk); its wires then still carry markers and must not be kept.
if {$::env(ECO_ROUTE) in {touched held special} && [info exists ::env(FIRST_ROUTE_ITERATIONS)] && $::env(FIRST_ROUTE_ITERATIONS) < 64} {
  error "eco: ECO_ROUTE $::env(ECO_ROUTE) needs a finished first routing, but FIRST_ROUTE_ITERATIONS is $::env(FIRST_ROUTE_ITERATIONS)"
}
if {$::env(ECO_ROUTE) eq "all"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: ECO_ROUTE all, the wires of $destroyed more nets destroyed; every net is routed again within its guides"
}
global_connect
global_route -end_incremental -verbose

# The edited database is written with the touched nets globally routed only.
# flow/eco_route.sh routes it (flow/eco_route.tcl), in sessions of their own.
orfs_write_db $::env(ECO_OUTPUT_DB)
puts "eco: edits written; detailed routing follows in flow/eco_route.tcl"
