# REPAIR ON GLOBAL-ROUTE PARASITICS
# The tree stage repaired against placement estimates. Slew, setup and hold
# are repaired again here against the global routes, with the slow corner
# alone (the Makefile's route target), so that detailed routing starts near
# closure and the ECO only finishes; hold at FF follows in a session of its
# own (flow/eco_hold.tcl). The global router follows every net that the
# repair adds or changes.
global_route -start_incremental
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  puts [format "Global route before repair, %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
}

repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 5 -verbose
# repair_design puts wire repeaters along a net's route, which can be over the
# middle of a macro, farther from a row than the placer's default search of
# 500 sites and 100 rows (DPL-0036 on wire25066 in run flow-8).
detailed_placement -max_displacement $::env(REPAIR_MAX_DISPLACEMENT)
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "Global route after repair, %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -max -corner $corner]]
}

# Repair buffers join the supplies.
global_connect
