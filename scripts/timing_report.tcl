source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] [file tail $::env(CHECK_SDC)]

# The project's SDC is read again over the stage's copy, so that the scan
# ports follow the stitched chains and port budgets follow a built tree.
# The tree is built once the tree builder's buffers (clkbuf_*) stand; release
# 1.0's were BUFx12f and release 1.1's are BUFx16f, so the size is not asked.
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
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
} elseif {[env_var_equals CHECK_GLOBAL_ROUTE 1]} {
  error "timing_report: CHECK_GLOBAL_ROUTE is set and [file tail $::env(CHECK_ODB)] has no global routes"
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

# SETUP SLACK LIST
# With CHECK_SETUP_FILE set, every endpoint whose setup slack at the first
# corner is under CHECK_SETUP_BOUND ps is listed with it, for the ECO's hold
# session at FF (flow/eco_hold.tcl), which cannot time SS itself.
if {[info exists ::env(CHECK_SETUP_FILE)] && $::env(CHECK_SETUP_FILE) ne ""} {
  set corner [lindex $::env(CORNERS) 0]
  set handle [open $::env(CHECK_SETUP_FILE) w]
  puts $handle "bound $::env(CHECK_SETUP_BOUND)"
  set listed 0
  # The pins are taken from the path ends first: a slack query searches again
  # and leaves the path ends behind (the session crashed on them).
  set pins [lmap path_end [find_timing_paths -path_delay max -corner $corner -slack_max $::env(CHECK_SETUP_BOUND) \
                             -group_path_count 200000 -endpoint_path_count 1] {$path_end pin}]
  foreach pin $pins {
    puts $handle [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_max]]
    incr listed
  }
  close $handle
  puts "timing_report: $listed endpoints under $::env(CHECK_SETUP_BOUND) ps of setup at $corner in $::env(CHECK_SETUP_FILE)"
}
