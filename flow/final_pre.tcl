# LAYER RESISTANCE
source $::env(FLOW_DIR)/layer_rc.tcl

# NAMES
# The tree stage names the buffer ahead of the divider's scan loads after its
# output net (<net>_scan), and a Verilog netlist cannot hold a cell and a wire
# of one name: Yosys stops at such a cell of the final netlist of run flow-4,
# and the SPEF of the ECO stage lost those pins (STA-1652). Every instance that
# shares its name with a net gets the suffix _buf before the final database,
# netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new ${name}_buf
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    append new _x
  }
  if {![$inst rename $new]} {
    error "final_pre: instance $name could not be renamed"
  }
  incr renamed
}
puts "final_pre: $renamed instances renamed apart from nets of the same name"
