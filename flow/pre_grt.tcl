# CLOCK ROUTING
# Every clock net is routed on M5 and M6. Trunk nets, those that drive clock
# buffers and clock gates, also get double spacing against coupling. They keep
# the default width: M5 and M6 are RECTONLY layers, and double-width trunks
# left 9,725 Rect Only markers there after the first routing iteration of the
# first pass (runs/route-01).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# SIGNAL LAYERS
# In the first pass's first detailed-routing iteration most markers were on M2
# and M3 (EOL, eolKeepOut, spacing and shorts), where global routing had used
# 40% and 42% of the resources, while M5 to M7 carried 11%, 14% and 0.2%
# (runs/route-01). Less global-route capacity on M2 and M3 moves the longer
# connections up; the platform's 0.25 stays on the other layers. At 0.5 and
# 0.4 the RTL of a163817 kept an overflow of 6 at two macros' corners after 30
# congestion iterations (runs/route-14); 0.45 and 0.35 routed with none.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# Clock nets have only M5 and M6. With the RTL of 51e4dc1 global routing kept an
# overflow of 49 there after 30 congestion iterations, at most 2 a gcell edge and
# every edge on a clock-gate root or trunk net (runs/route-18), while the two
# layers carried 23% and 19% of their resources. 0.15 in place of the
# platform's 0.25 gives those nets the tracks back.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
create_ndr -name clock_trunk -spacing {M5 *2 M6 *2}

set block [ord::get_db_block]
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    if {[string match "BUF*" [$master getName]] || [string match "ICG*" [$master getName]]} {
      set drives_tree 1
      break
    }
  }
  if {$drives_tree} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "pre_grt: $trunk_count clock trunk nets on M5 and M6 at double spacing"
if {$trunk_count == 0} { error "pre_grt: no clock trunk nets found" }

# REPAIR AFTER GLOBAL ROUTING
# In the first routed trial the hold repair here inserted 850 buffers on a
# plateau without moving the total slack, so its iterations are capped. What
# it leaves is repaired on the routed database with extracted parasitics.
# Scan links short of the hold margin get their buffers by rule first
# (flow/hold_fix.tcl): on route-03 the repair sat at -17.8 ps on one scan link
# for about 1,070 iterations and added about 900 buffers there.
# The register tree is balanced against the routed gated tree first
# (flow/clock_balance.tcl).
source $::env(FLOW_SCRIPTS)/hold_fix.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
if {[info commands ::stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    balance_register_tree
    fix_scan_hold $::env(HOLD_SLACK_MARGIN) grt_scan_hold
    ::stock_repair_timing_helper -max_iterations 1500 {*}$args
  }
}
