# CLOCK CHANGES TAKEN BACK
# The clock check after the ECO's route found insertion, skew or crossing
# figures worse behind the changes listed in ECO_CLOCK_TAKE_BACK, or a repeater
# that left its slew no lower (scripts/eco_clock_judge.py). Their cells are
# removed, which joins each change's loads to the net before it, and those
# nets are routed again with every other wire kept.
source $::env(FLOW_DIR)/eco_open.tcl

set handle [open $::env(RESULTS_DIR)/$::env(ECO_CLOCK_TAKE_BACK)]
set lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
set touched [dict create]
foreach line $lines {
  set fields [split $line " "]
  set cells [lrange $fields 4 [expr {[lsearch -exact $fields loads] - 1}]]
  if {[lindex $fields 3] ne "cells" || ![llength $cells]} {
    error "ECO clock undo: unparsed line in $::env(ECO_CLOCK_TAKE_BACK): $line"
  }
  set nets {}
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "ECO clock undo: no cell $cell in $::env(ECO_INPUT_ODB)"
    }
    lappend nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  remove_buffers [get_cells $cells]
  foreach cell $cells {
    if {[$block findInst $cell] ne "NULL"} {
      error "ECO clock undo: $cell was not taken back"
    }
  }
  # One of the two nets of each removed cell survives.
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  puts "ECO clock undo: [llength $cells] cells of [lindex $fields 1] taken back"
}
eco_take_out_wires [dict values $touched]
puts "ECO clock undo: [dict size $touched] nets to route again"

source $::env(FLOW_DIR)/eco_route.tcl

# RESULT
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT_ODB)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT_ODB)].sdc
