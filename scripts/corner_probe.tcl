# Hold and setup of a database with one corner or both loaded in one session,
# for comparing the two (record hold-1). PROBE_CORNERS is "fast", "slow" or
# "slow fast"; PROBE_ODB the database. Placement estimates, clock wires on M5,
# the functional SDC. Run with the flow's `run` target (see the record).
set corners $::env(PROBE_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach c $corners {
    foreach lib $::env([string toupper $c]_LIB_FILES) { read_liberty -corner $c $lib }
  }
} else {
  foreach lib $::env([string toupper $corners]_LIB_FILES) { read_liberty $lib }
}
read_db $::env(PROBE_ODB)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
if {[llength $corners] > 1} {
  foreach c $corners {
    puts "PROBE $c"
    report_checks -path_delay min -corner $c -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
} else {
  puts "PROBE single"
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_tns -min
exit
