set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The view is written from the SDC without driving cells, since write_timing_model would count the
# port driver into every arc.
set sdc [open $::env(PROJECT_DIR)/constraints/func.sdc]
set text [read $sdc]
close $sdc
regsub -all -line {^set_driving_cell .*$} $text {} text
set stripped $views/func_no_drivers.sdc
set sdc [open $stripped w]
puts $sdc $text
close $sdc
set ::clock_tree_built 1
read_sdc $stripped

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/uplink_converter_$corner.spef
read_spef $views/uplink_converter_$corner.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name uplink_converter_$corner $views/uplink_converter_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef $views/uplink_converter.lef
  write_verilog $views/uplink_converter.v
  file copy -force $::env(PROJECT_DIR)/constraints/func.sdc $views/uplink_converter_func.sdc
  file copy -force $::env(PROJECT_DIR)/constraints/shift.sdc $views/uplink_converter_shift.sdc
}
