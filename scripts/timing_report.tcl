source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] [file tail $::env(CHECK_SDC)]

# The project's SDC is read again over the stage's copy, so that the scan
# ports follow the stitched chains and port budgets follow a built tree.
set tree [expr {[llength [get_cells -quiet -filter "ref_name =~ BUFx12f*" clkbuf_*]] > 0}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set parasitics "extracted ($::env(CHECK_SPEF))"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "timing_report: [file tail $::env(CHECK_ODB)], clocks [expr {$tree ? "propagated" : "ideal"}], parasitics $parasitics"

foreach corner $::env(CORNERS) {
  puts [format "timing_report %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
  report_checks -path_delay max -group_path_count 1 -format end -corner $corner
  report_checks -path_delay min -group_path_count 1 -format end -corner $corner
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -corner [lindex $::env(CORNERS) 0]
