# The ECO's first session loads the slow corner alone (the Makefile's eco
# target): with both corners in one session the divided clocks take the other
# corner's delays up to their gate copies (flow/post_cts.tcl). It reads the
# routed database with its extracted parasitics, repairs clock slew, slew,
# setup and hold at SS, and hands its nets and its setup slack to the hold
# session at FF (flow/eco_hold.tcl), which repairs hold at FF after these
# changes.
source $::env(FLOW_DIR)/eco_open.tcl

source $::env(FLOW_DIR)/eco_clock_repeaters.tcl
report_eco_slack "after clock repeaters"

# REPAIR
# Slew and capacitance come first, then setup, then hold, which keeps the
# setup margin that the repairs before it left.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_eco_slack "after setup repair"

# CLOCK DELAY AT CAPTURE FLOPS
# A setup miss that sizing did not mend gets a later clock at its capture
# flops when the paths that those flops launch have the slack to give, their
# own hold at SS keeps the delay and the hold margin (the hold session at FF
# that follows repairs FF with delay cells in the data path), and the flops'
# clock arrival with the delay stays ECO_SKEW_MARGIN under the latest register
# arrival that their clock already has. The insertion figure that the caps
# bound is that latest arrival, so neither it nor the domain's skew grows; the
# margin covers the placement estimate of the chain's own nets, and the clock
# check at the end of the stage judges the routed result. The delay is a
# chain of the tree's balance buffers in front of the flops' clock pins, one
# chain for the flops of one leaf net.
set skew_cell [lindex [get_lib_cells */$::env(ECO_SKEW_CELL)] 0]
set skew_stage $::env(ECO_SKEW_STAGE)
# Latest arrival (SS, late) of the rising edge at each register clock pin,
# with the clock that the path carries, and the latest of each clock.
proc clock_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {\(clock prop\)} [$path tag]] ||
      ![regexp {^\d+ \S+ [v^]max (\S+) } [$path tag] -> clock]} {
    return [list "" 0.0]
  }
  list $clock [expr {[$path arrival] * 1e12}]
}
set latest [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  lassign [clock_pin_arrival $pin] clock arrival
  if {$clock ne "" && (![dict exists $latest $clock] || $arrival > [dict get $latest $clock])} {
    dict set latest $clock $arrival
  }
}
dict for {clock arrival} $latest {
  puts [format "ECO skew: latest %s arrival %.1f ps" $clock $arrival]
}
set skew_margin $::env(ECO_SKEW_MARGIN)
set skew_groups [dict create]
proc worst_slack_of {pins property} {
  set worst 1e6
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
foreach pin [all_registers -edge_triggered -data_pins] {
  set setup [get_property $pin slack_max]
  if {$setup eq "INF" || $setup >= 0} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set launch [worst_slack_of [get_pins -of_objects $inst -filter "direction == output"] slack_max]
  set hold [worst_slack_of $pin slack_min]
  set need [expr {$skew_margin - $setup}]
  set delay [expr {ceil($need / $skew_stage) * $skew_stage}]
  lassign [clock_pin_arrival $clock_pin] clock arrival
  set bound -1.0
  if {$clock ne ""} {
    set bound [dict get $latest $clock]
  }
  if {$launch < $delay + $skew_margin || $hold < $delay + $::env(ECO_HOLD_MARGIN) || $arrival + $delay > $bound - $skew_margin} {
    puts [format "ECO skew: %s left to the repair (setup %.1f, launch %.1f, hold %.1f, clock %s at %.1f of %.1f ps)" \
      [get_full_name $inst] $setup $launch $hold $clock $arrival $bound]
    continue
  }
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend skew_groups $net [list $clock_pin $need]
}

set skew_count 0
dict for {net members} $skew_groups {
  set need [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
  set stages [expr {int(ceil($need / $skew_stage))}]
  set load_pins [lmap member $members {lindex $member 0}]
  set x 0
  set y 0
  foreach pin $load_pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
  }
  set location [list [expr {$x / [llength $load_pins] / double($dbu)}] [expr {$y / [llength $load_pins] / double($dbu)}]]
  set cells {}
  set flops [lmap pin $load_pins {get_full_name $pin}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clock_skew_${skew_count}_$stage
    insert_buffer -buffer_cell $skew_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net
    [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] setSigType CLOCK
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]
    lappend cells [get_full_name [get_cells -of_objects $driver]]
    set load_pins [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  }
  puts [format "ECO skew: %d stages ahead of %d flops on %s (%.1f ps asked)" $stages [llength $members] $net $need]
  lappend clock_changes [list delay $net [lindex $flops 0] cells {*}$cells loads {*}$flops]
  incr skew_count
}
write_clock_changes $clock_changes
report_eco_slack "after clock delay"

# HOLD
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose

# HOLD LEFTOVERS
# repair_timing -hold can leave endpoints whose path it finds no room on
# (working-memory read addresses in run flow-5, -21.5 ps at FF). Each gets
# delay cells at its own pin while the setup slack there allows.
proc setup_here {pin cells} {
  get_property $pin slack_max
}
set hold_count [eco_delay_cells [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] \
  setup_here $::env(ECO_HOLD_STAGES)]
puts "ECO hold: $hold_count delay cells at endpoint pins"
report_eco_slack "after repair"

# SETUP SLACK FOR THE HOLD SESSION
# Every endpoint under ECO_SETUP_BOUND ps of setup at SS, as
# scripts/timing_report.tcl lists it. The pins are taken from the path ends
# first: a slack query searches again and leaves the path ends behind.
set handle [open $::env(RESULTS_DIR)/$::env(ECO_SETUP_FILE) w]
puts $handle "bound $::env(ECO_SETUP_BOUND)"
set pins [lmap path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_BOUND) \
                           -group_path_count 200000 -endpoint_path_count 1] {$path_end pin}]
foreach pin $pins {
  puts $handle [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_max]]
}
close $handle
puts "ECO: [llength $pins] endpoints under $::env(ECO_SETUP_BOUND) ps of setup at SS in $::env(ECO_SETUP_FILE)"

source $::env(FLOW_DIR)/eco_legalize.tcl
set handle [open $::env(RESULTS_DIR)/$::env(ECO_HANDED_NETS) w]
foreach name [dict keys $touched] {
  puts $handle $name
}
close $handle
puts "ECO: [dict size $touched] nets handed on in $::env(ECO_HANDED_NETS)"
# As in the hold session, the guides of the handed nets go with the database.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# RESULT
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT_ODB)].sdc
