# The end of an ECO session, sourced by flow/eco.tcl and flow/eco_hold.tcl:
# the new and resized cells legalized, the nets they touch routed again, fill
# and supplies. The opening set `before`; the caller writes the result.
# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# A net is routed again when one of its cells was added, moved or resized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# INCREMENTAL GLOBAL ROUTE
# A trial that sets ECO_STOP_AFTER_GLOBAL_ROUTE keeps an overflowing route,
# prints the router's congestion table and ends here, since the incremental
# route writes no congestion report.
if {[env_var_equals ECO_STOP_AFTER_GLOBAL_ROUTE 1]} {
  global_route -end_incremental -allow_congestion -verbose
  write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
  exit
}
# Trial eco-3 overflowed by one M3 track in one GCell between two capture
# macros, which ends the incremental route with GRT-0116. The overflow is kept
# and the detailed router takes it up; its violation count decides.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With the other wires kept, the router stopped in its second pass on a pin of
# a net that the repair had not touched ([ERROR DRT-1231] Pin
# u_fft_engine.low_i[3]/D does not have access point, run flow-4). No cell
# within 1 um of that flop was added, moved or resized by the repair, so the
# router's own pin access, taken again with the kept wires in place, lost the
# pin. The touched nets are routed with the other wires kept first, and only
# when the router stops is every signal wire taken out and the whole block
# routed again along the global routes.
if {[dict size $touched]} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "ECO: the router stopped with the other wires kept ($message)"
    set destroyed 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "ECO: wires of $destroyed signal nets taken out"
    detailed_route {*}$route_args
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

