source $::env(FLOW_DIR)/cts_post.tcl

# Port budgets follow the built tree, so the SDC is read again with
# propagated clocks before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

source $::env(FLOW_DIR)/gate_clocks.tcl

# A tree trial ends here, before timing repair, with the database written.
if {[info exists ::env(CTS_TRIAL_ODB)]} {
  write_db $::env(CTS_TRIAL_ODB)
  exit
}
estimate_parasitics -placement

repair_timing_helper -setup

# HOLD
# Hold is not repaired in this session. With both corners loaded, OpenSTA
# times the divided clocks' path from core_clk to their gate copies with the
# slow corner's late delays and the fast corner's early ones at either corner,
# so clk_h and clk_q captures look up to 130 ps late for hold at FF and their
# launches early at SS. On the tree database of run flow-6, after that stage's
# hold repair in such a session (972 buffers), the scan input of
# u_config_registers.stage_slope[43] read -86.2 ps at FF; with one corner
# loaded a session, as signoff times it, the worst hold read -1.3 ps at FF and
# +15.0 ps at SS, against -86.2 and -21.0 ps with both (record hold-1). The
# global route stage repairs hold at SS with the slow corner alone, and the ECO
# at FF with the fast corner alone.
detailed_placement
check_placement -verbose

# Clock buffers and repair buffers join the supplies.
global_connect
