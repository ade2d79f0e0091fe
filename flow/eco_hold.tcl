# HOLD AT FF
# A session that loads the fast corner alone, since with both corners in one
# session the divided clocks take the slow corner's delays up to their gate
# copies (flow/post_cts.tcl). The route stage runs it on the global routes
# after the slow corner's repair, and the ECO after its slow corner's session
# (flow/eco.tcl) on the extracted routed database. Every endpoint whose hold
# at FF is under ECO_HOLD_MARGIN gets delay cells at its own pin. Setup at SS
# cannot be timed here, so it comes from ECO_SETUP_FILE, which the slow corner
# wrote from the same parasitics: each cell is taken to cost ECO_HOLD_STAGE_SS
# of it, and an endpoint that the file does not list had more than the file's
# bound. The session legalizes the cells, takes out the wires of the nets they
# touch and of those in ECO_HANDED_NETS_IN, routes them globally, lists them in
# ECO_HANDED_NETS and writes its database without their wires.
source $::env(FLOW_DIR)/eco_open.tcl

set setup_file $::env(RESULTS_DIR)/$::env(ECO_SETUP_FILE)
set handle [open $setup_file]
set bound ""
set ::setup_at_ss [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^bound (\S+)$} $line -> value]} {
    set bound $value
  } elseif {[regexp {^(\S+) (-?[0-9.]+)$} $line -> name value]} {
    dict set ::setup_at_ss $name $value
  } else {
    error "ECO hold: unparsed line in $setup_file: $line"
  }
}
close $handle
if {$bound eq ""} {
  error "ECO hold: $setup_file gives no bound"
}
set ::setup_bound $bound
puts "ECO hold: setup at SS of [dict size $::setup_at_ss] endpoints under $bound ps from $setup_file"

proc setup_at_ss {pin cells} {
  set name [get_full_name $pin]
  set slack [expr {[dict exists $::setup_at_ss $name] ? [dict get $::setup_at_ss $name] : $::setup_bound}]
  expr {$slack - $cells * $::env(ECO_HOLD_STAGE_SS)}
}
# A cell at one load pin unloads its driver, which speeds the driver's other
# loads: in the trial on release 1.0's routed database, 309 endpoints each met
# the margin and the worst hold then read -11.4 ps. Passes repeat while one
# adds cells, at most three.
set hold_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set path_ends [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 5000 -endpoint_path_count 1]
  puts "ECO hold: pass $pass, [llength $path_ends] endpoints under $::env(ECO_HOLD_MARGIN) ps at FF"
  set added [eco_delay_cells $path_ends setup_at_ss $::env(ECO_FAST_HOLD_STAGES)]
  incr hold_count $added
  report_eco_slack "after hold pass $pass"
  if {$added == 0} {
    break
  }
}
puts "ECO hold: $hold_count delay cells at endpoint pins"
report_checks -path_delay min -group_path_count 1 -format end

if {[env_var_exists_and_non_empty ECO_HANDED_NETS_IN]} {
  set handle [open $::env(RESULTS_DIR)/$::env(ECO_HANDED_NETS_IN)]
  set ::eco_handed_nets [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  puts "ECO hold: [llength $::eco_handed_nets] nets handed over by the session before"
}
source $::env(FLOW_DIR)/eco_legalize.tcl
set handle [open $::env(RESULTS_DIR)/$::env(ECO_HANDED_NETS) w]
foreach name [dict keys $touched] {
  puts $handle $name
}
close $handle
puts "ECO hold: [dict size $touched] nets handed on in $::env(ECO_HANDED_NETS)"
# The incremental global route that the opening began routes them, and their
# guides go with the database to the next session. Routed there instead, they
# had no global route for the estimate (EST-0026, then GRT-0183 and EST-0104)
# or kept their old guides (RSZ-0074); record flow-7.
# On global routes alone the route stage routes the whole block again: its
# incremental route of about 4,800 nets after 2,900 delay cells stopped twice
# on GRT-0183 (heap underflow in 3D maze routing) in run flow-8, on a delay
# cell's net and then on an untouched one.
# The ECO's hold session does the same: on a trial of its order on flow-8's
# global routes, its incremental route of 1,452 nets stopped on GRT-0183 too,
# and a whole-block route after that error stopped on GRT-0171.
if {[env_var_equals ECO_FULL_GLOBAL_ROUTE 1]} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt -congestion_iterations 30 \
    -allow_congestion -verbose
} else {
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
}

# RESULT
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT_ODB)].sdc
