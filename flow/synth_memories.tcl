# Register arrays are mapped to flops here, one word at a time, so that every
# flop keeps the array name with its word and bit (entry_timer[63][7]). Left to
# synth, memory_share and opt_mem_widen merge the per-entry write ports into a
# few wide words, and the flops come out as entry_timer[0][100], which matches
# nothing in the RTL.
memory_collect
memory_map
