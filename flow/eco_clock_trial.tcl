# CLOCK TRIAL
# The ECO's clock repeaters are first made alone on the routed database, routed
# in detail and extracted, so that only those that the extracted routes bear
# out are made again by the repair session (flow/eco.tcl). In run flow-8 a
# repeater placed from a placement estimate of its nets, between the trunk and
# the nine distribution buffers at the central tap, raised their input slew to
# 126.4 ps at SS and delayed every clock behind it by 45 to 48 ps.
source $::env(FLOW_DIR)/eco_open.tcl
source $::env(FLOW_DIR)/eco_clock_repeaters.tcl
report_eco_slack "after clock repeaters"

source $::env(FLOW_DIR)/eco_legalize.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# RESULT
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
