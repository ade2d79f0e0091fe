# The end of the ECO's routing session, sourced by flow/eco_finish.tcl: the
# touched nets routed again, fill and supplies; the caller writes the result.
# INCREMENTAL GLOBAL ROUTE
# The repair sessions routed their nets globally. Trial eco-3 overflowed by
# one M3 track in one GCell between two capture macros, which ends the
# incremental route with GRT-0116, so the overflow is kept and the detailed
# router takes it up; its violation count decides.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# With the other wires kept, the router can stop in a later pass on a pin of a
# net that the repair had not touched ([ERROR DRT-1231] Pin
# u_fft_engine.low_i[3]/D does not have access point in run flow-4;
# u_fft_engine.partial_ic[0][42]/SE in the third pass of run flow-7, after 27
# minutes). The router's output is kept in a file, and each pin that it names
# gets the wires of every net of its cell taken out before the router runs
# again, at most ECO_ROUTE_RETRIES times. Only then is every signal wire taken
# out and the whole block routed again along the global routes (98.5 minutes at
# 12 threads in run flow-7's route stage).
set route_stem [expr {[env_var_exists_and_non_empty ECO_ROUTE_STEM] ? $::env(ECO_ROUTE_STEM) : "5_4_eco"}]
if {[dict size $touched]} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${route_stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_${route_stem}.log \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
  set routed 0
  for {set attempt 0} {$attempt <= $::env(ECO_ROUTE_RETRIES)} {incr attempt} {
    set output $::env(LOG_DIR)/${route_stem}_route_$attempt.log
    if {![catch {tee -file $output [list detailed_route {*}$route_args]} message]} {
      set routed 1
      break
    }
    set handle [open $output]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    puts "ECO: the router stopped with the other wires kept ($message)"
    if {![llength $pins]} {
      break
    }
    set freed 0
    foreach {match pin} $pins {
      set inst [$block findInst [regsub {/[^/]+$} $pin ""]]
      if {$inst eq "NULL"} {
        puts "ECO: no cell for $pin"
        continue
      }
      set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] ? [$iterm getNet] : [continue]}}]
      incr freed [eco_take_out_wires $nets]
    }
    puts "ECO: wires of $freed nets at [expr {[llength $pins] / 2}] pins without access taken out, routing again"
  }
  if {!$routed} {
    set destroyed [eco_take_out_wires [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]]
    puts "ECO: wires of $destroyed signal nets taken out"
    detailed_route {*}$route_args
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

