# Extraction of a routed database to one SPEF, in a session of its own: the
# edits and the router run in another, which never holds an extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(HAGFISH_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

foreach corner {slow fast} {
  puts [format "eco %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $::env(ECO_EXTRACT_LABEL) $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
