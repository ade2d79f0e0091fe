# The ECO's routing session: the nets whose wires the repair sessions took out
# (flow/eco.tcl, then flow/eco_hold.tcl, which hands on both lists) are routed
# in one detailed route with every other wire kept.
source $::env(FLOW_DIR)/eco_open.tcl

set handle [open $::env(RESULTS_DIR)/$::env(ECO_HANDED_NETS)]
set touched [dict create]
foreach name [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name in $::env(ECO_INPUT_ODB)"
  }
  dict set touched $name $net
}
close $handle
puts "ECO route: [dict size $touched] nets handed over"

source $::env(FLOW_DIR)/eco_route.tcl

# RESULT
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT_ODB)].sdc
