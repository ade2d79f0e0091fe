# The ECO's clock repeaters, sourced by flow/eco_clock_trial.tcl and flow/eco.tcl
# on the routed database with its extracted parasitics. Each change (one group
# of loads of one clock net, named by the net and its farthest load) goes to
# ECO_CLOCK_CHANGES with its cells and loads. With ECO_CLOCK_KEEP given, the
# session makes the changes of the trial again, stops unless they come out the
# same, and takes back those that the keep list does not name, which the
# trial's extracted routes did not bear out (scripts/eco_clock_judge.py).

# CLOCK SLEW
# Some tree wires run far on M2 to M4 to the next buffer (clknet_4_10__leaf_cpri_clk reaches a leaf buffer about 250 um
# from its driver, 257 ps of slew at SS in run flow-5), and repair_design leaves clock nets alone. The loads of a clock
# net over the SDCs' clock-path limit are grouped by place, and each group gets a chain of the tree's buffer type, one
# per ECO_CLOCK_REPEAT_SPAN of distance from the driver, spread evenly along the way to it. A repeater whose loads are
# still over the limit after two such passes takes the largest buffer size.
set clock_changes {}

set repeater_cell [lindex [get_lib_cells */$::env(ECO_CLOCK_REPEATER)] 0]
set span [expr {$::env(ECO_CLOCK_REPEAT_SPAN) * [$block getDbUnitsPerMicron]}]
set dbu [$block getDbUnitsPerMicron]
set repeater_count 0
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set over {}
    foreach pin [get_pins -of_objects [get_nets -quiet [$net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        set driver [sta::sta_to_db_pin $pin]
      } elseif {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        lappend over $pin
      }
    }
    if {$driver eq "" || ![llength $over]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    # Loads within half a span of a group's first load join that group, farthest loads first.
    set placed {}
    foreach pin $over {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend placed [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set groups {}
    foreach load [lsort -real -decreasing -index 3 $placed] {
      lassign $load pin x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first_pin first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) < $span / 2} {
          lset groups $index end+1 $load
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $load]
      }
    }

    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set stages [expr {max(1, int((abs($x - $driver_x) + abs($y - $driver_y)) / $span))}]
      set net_name [$net getName]
      set first_load [get_full_name [lindex $group 0 0]]
      set loads [lmap load $group {lindex $load 0}]
      set cells {}
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set location [list [expr {($driver_x + ($x - $driver_x) * $fraction) / $dbu}] \
          [expr {($driver_y + ($y - $driver_y) * $fraction) / $dbu}]]
        insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location $location \
          -buffer_name clock_repeater_$repeater_count -net_name clock_repeater_${repeater_count}_net
        set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
        $new_net setSigType CLOCK
        set repeater [get_cells -of_objects \
          [get_pins -of_objects [get_nets -quiet [$new_net getName]] -filter "direction == output"]]
        lappend cells [get_full_name $repeater]
        set loads [get_pins -of_objects $repeater -filter "direction == input"]
        incr repeater_count
      }
      lappend clock_changes [list repeater $net_name $first_load cells {*}$cells \
        loads {*}[lmap load $group {get_full_name [lindex $load 0]}]]
      puts [format "ECO clock slew: %d repeaters toward %d loads of %s near (%.1f %.1f) um" $stages [llength $group] \
        [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
}
set clock_nets [llength [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]]
set upsized 0
foreach inst [get_cells -quiet clock_repeater_*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      replace_cell $inst [lindex [get_lib_cells */$::env(ECO_CLOCK_REPEATER_LARGE)] 0]
      incr upsized
      break
    }
  }
}
puts "ECO clock slew: $repeater_count repeaters on $clock_nets clock nets, $upsized of them at the largest size"

proc write_clock_changes {changes} {
  set handle [open $::env(RESULTS_DIR)/$::env(ECO_CLOCK_CHANGES) w]
  foreach change $changes {
    puts $handle [join $change " "]
  }
  close $handle
}

# CHANGES NOT KEPT
# insert_buffer adds a running number to each name, so the changes come out
# with the trial's names only when they are made exactly as in the trial.
if {[env_var_exists_and_non_empty ECO_CLOCK_KEEP]} {
  set handle [open $::env(RESULTS_DIR)/$::env(ECO_CLOCK_TRIAL_CHANGES)]
  set trial [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  set made [lmap change $clock_changes {join $change " "}]
  if {$made ne $trial} {
    error "ECO clock slew: [llength $made] changes differ from the trial's [llength $trial] in $::env(ECO_CLOCK_TRIAL_CHANGES)"
  }
  set handle [open $::env(RESULTS_DIR)/$::env(ECO_CLOCK_KEEP)]
  set keep [dict create]
  foreach line [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""] {
    if {![regexp {^\S+ \S+$} $line]} {
      error "ECO clock slew: unparsed line in $::env(ECO_CLOCK_KEEP): $line"
    }
    dict set keep $line 1
  }
  close $handle
  set kept {}
  foreach change $clock_changes {
    lassign $change kind net_name first_load
    if {[dict exists $keep "$net_name $first_load"]} {
      lappend kept $change
    } else {
      set cells [lrange $change 4 [expr {[lsearch -exact $change loads] - 1}]]
      remove_buffers [get_cells $cells]
      foreach cell $cells {
        if {[$block findInst $cell] ne "NULL"} {
          error "ECO clock slew: $cell was not taken back"
        }
      }
    }
  }
  puts "ECO clock slew: [llength $kept] of [llength $clock_changes] changes kept, the others taken back"
  set clock_changes $kept
}
write_clock_changes $clock_changes
