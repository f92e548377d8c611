# REGISTER TREE BALANCE AFTER GLOBAL ROUTING
# The clock tree stage balances the gated tree against the register tree on
# its placement estimate. Global routing then took a trunk net near the gated
# tree's root on a detour of about 130 um, and the gated registers arrived
# 52 ps later at SS than the register tree on average, against 2 ps on the
# estimate (runs/route-19). The register tree's root gets BUFx12f buffers, about
# 16 ps each at SS, until the two means are within one buffer.
proc balance_register_tree {} {
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_clk_home]
  if {$root eq "NULL"} {
    error "clock balance: no register tree root clkbuf_regs_0_clk_home"
  }
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set sum(regs) 0.0
    set sum(gated) 0.0
    set count(regs) 0
    set count(gated) 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} { continue }
      set kind [expr {[string match "*clk_home_regs*" [get_full_name [get_nets -of_objects $pin]]] ? "regs" : "gated"}]
      set sum($kind) [expr {$sum($kind) + $arrival}]
      incr count($kind)
    }
    if {$count(regs) == 0 || $count(gated) == 0} {
      error "clock balance: $count(regs) register tree sinks and $count(gated) gated sinks with an arrival"
    }
    set gap [expr {$sum(gated) / $count(gated) - $sum(regs) / $count(regs)}]
    puts [format "clock balance: round %d, gated sinks %.1f ps after the register tree at SS (%d and %d sinks)" \
      $round $gap $count(gated) $count(regs)]
    set buffers [expr {min(4, int(round($gap / 16.0)))}]
    if {$buffers < 1} { break }

    global_route -start_incremental
    for {set index 0} {$index < $buffers} {incr index} {
      incr added
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins clkbuf_regs_0_clk_home/A] \
        -buffer_name clock_balance_$added -net_name clock_balance_net_$added
      [[$root findITerm A] getNet] setSigType CLOCK
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "clock balance: $added buffers ahead of the register tree"
  return $added
}
