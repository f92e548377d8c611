# SCAN LINK HOLD
# The hold repair stalls on some scan links: it keeps inserting buffers while
# the link's slack stays where it was. Each scan input still short of the
# margin gets LVT buffers of its own ahead of it, one for each 12 ps missing,
# at most four.
proc fix_scan_hold {margin {prefix scan_hold}} {
  set count 0
  set links 0
  foreach pin [all_registers -data_pins] {
    if {![string match "*/SI" [get_full_name $pin]]} { continue }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} { continue }
    set buffers [expr {min(4, int(ceil(($margin - $slack) / 12.0)))}]
    incr links
    for {set index 0} {$index < $buffers} {incr index} {
      incr count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    }
  }
  puts "hold fix: $count buffers ahead of $links scan inputs"
  return $count
}
