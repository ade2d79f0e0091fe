# The opening of a repair session on a globally or detail-routed database,
# sourced by flow/eco.tcl, flow/eco_hold.tcl and flow/eco_finish.tcl: the
# database ECO_INPUT_ODB with its SDC ECO_INPUT_SDC, the project's SDC, the
# routing reserve, the incremental global route begun, and the extracted
# parasitics of ECO_INPUT_SPEF, where one is given, over the global-route
# estimate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)

# CONSTRAINTS AND PARASITICS
# The SDC is read again with the tree built, so port budgets follow the tree.
# Every net is first estimated from its global route and then takes its
# extracted parasitics, each corner reading the SPEF in its own right, or the
# fast corner keeps estimated hold. A net that the repair adds or changes is
# estimated again from its new global route. Without the estimate, such nets
# fell back to wire-load models (EST-0027) and the repair of run flow-5 saw
# -10.8 ps where the routed result had -65.3 ps.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# ROUTING RESOURCES
# The incremental route works to the flow's layer reserve. The routed database
# already carries it from the global route stage, and it is set again so that
# the ECO does not rely on that.
source $::env(PRE_GLOBAL_ROUTE_TCL)

remove_fillers
# With ECO_FULL_GLOBAL_ROUTE set, the session routes the whole block globally
# at its end instead of incrementally (flow/eco_hold.tcl).
if {![env_var_equals ECO_FULL_GLOBAL_ROUTE 1]} {
  global_route -start_incremental
}
if {[env_var_exists_and_non_empty ECO_INPUT_SPEF]} {
  # Without the incremental route, nets that the repair adds are estimated
  # from placement.
  if {[env_var_equals ECO_FULL_GLOBAL_ROUTE 1]} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT_SPEF)
  }
} else {
  # On global routes alone, the estimate of every net is written out and read
  # back over a placement estimate, so that the nets a repair adds take
  # placement estimates until the session's global route at its end. With the
  # global-route estimate kept, the router routed each new delay cell's net as
  # it was added and stopped on GRT-0183 (heap underflow in 3D maze routing,
  # run flow-8); the same error came back at the session's end, so its cause
  # is not the unlegalized cells.
  set estimate $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT_ODB)]_routes.spef
  estimate_parasitics -global_routing -spef_file $estimate
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $estimate
  }
}

proc report_eco_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -max -corner $corner]]
  }
}
report_eco_slack before

# CELLS BEFORE THE REPAIR
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# PLACER GRID
# insert_buffer legalizes each new cell, which needs the detailed placer's
# grid: without it the tool stopped on a division by zero in
# dpl::Opendp::pointOffMacro. A placement pass over the legal database makes
# the grid and moves nothing.
detailed_placement


# DELAY CELLS AT ENDPOINT PINS
# Each endpoint of the path ends gets hold delay cells at its own pin, up to
# `stages`, while its hold is under the margin and the setup slack that the
# command `setup_of pin cells` gives for the cells already there keeps
# ECO_HOLD_SETUP_RESERVE. Returns the number of cells. The endpoint pins are
# taken from the path ends first, since a path end does not outlive a netlist
# change (the session aborted on the fourth endpoint when the loop held them).
proc eco_delay_cells {path_ends setup_of stages} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
  set count 0
  set pins [lmap path_end $path_ends {$path_end pin}]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    # A macro input's cells stand at the driver of its net, so that the cells
    # of a capture macro's write data (up to six for each of 256 pins on one
    # edge) do not crowd the channel along that edge.
    set box [$iterm getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set box [[$other getInst] getBBox]
          break
        }
      }
    }
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set cells 0} {$cells < $stages} {incr cells} {
      if {[get_property $pin slack_min] >= $::env(ECO_HOLD_MARGIN) ||
          [$setup_of $pin $cells] < $::env(ECO_HOLD_SETUP_RESERVE)} {
        break
      }
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -location $location \
        -buffer_name eco_hold_$::eco_hold_name -net_name eco_hold_${::eco_hold_name}_net
      incr ::eco_hold_name
      incr count
    }
    puts [format "ECO hold: %s now hold %s ps, setup %s ps with %d cells" [get_full_name $pin] \
      [get_property $pin slack_min] [$setup_of $pin $cells] $cells]
  }
  return $count
}
# Cell names continue from those that an earlier session gave. insert_buffer
# adds a running number to each name (eco_hold_0 became eco_hold_025813 in
# run flow-9), so the digits are read as decimal, not as an octal literal.
set ::eco_hold_name 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^eco_hold_(\d+)$} [$inst getName] -> digits] && [scan $digits %d number] == 1 &&
      $number >= $::eco_hold_name} {
    set ::eco_hold_name [expr {$number + 1}]
  }
}

# Takes out the wires of the given nets that have one; returns how many.
proc eco_take_out_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
