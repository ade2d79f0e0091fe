# CLOCKS
# The tester drives every clock pin at 100 MHz while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cpri_clk -period 10000 [get_ports cpri_clk]
create_clock -name pkt_clk -period 10000 [get_ports pkt_clk]

# With test_mode set both divided clock gates stay open, so clk_h and clk_q
# are core_clk under their own names at the gate outputs.
create_generated_clock -name clk_h -source [get_ports core_clk] -divide_by 1 \
    [get_pins -of_objects [get_cells *u_clock_reset*u_clk_h_gate*u_macro] -filter "direction == output"]
# As clk_h, for the quarter-rate domain.
create_generated_clock -name clk_q -source [get_ports core_clk] -divide_by 1 \
    [get_pins -of_objects [get_cells *u_clock_reset*u_clk_q_gate*u_macro] -filter "direction == output"]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CLOCK SLEW
# The shift clocks take the functional tree, so the functional limit holds.
set_max_transition -clock_path 80 [all_clocks]

# MODE
# Shift mode: the divided clock gates and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the resets released while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n cpri_rst_n pkt_rst_n}]

# OpenSTA passes no clock edge through an integrated clock gate whose SE pin is
# constant 1 (report_disabled_edges: "CLK GCLK constant SE=1"), which leaves the
# flops behind it untimed and the divided clocks' gate copies without source
# latency. The gates pass the clock in shift whatever SE is, so SE is taken as 0
# here, which times the clock through the enable latch at its real arrival.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays take twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports scan_out*]
set_load 10 [get_ports {pkt_in_ready pkt_out_*} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# The flow reads a copy of this file from its results folder, so the path is taken from the project root.
source [expr {[info exists ::env(PROJECT_DIR)] ? "$::env(PROJECT_DIR)/constraints/scan_ports.sdc" : "constraints/scan_ports.sdc"}]

# CPRI RECEIVE
set outside [at_mean_arrival cpri_clk]
set_input_delay {*}$outside -max 3300 [get_ports cpri_rx_*]
set_input_delay {*}$outside -min 400 [get_ports cpri_rx_*]

# PACKET PORT
set outside [at_mean_arrival pkt_clk]
set_input_delay {*}$outside -max 1410 [get_ports {pkt_in_* pkt_out_ready} -filter "direction == input"]
set_input_delay {*}$outside -min 1410 [get_ports {pkt_in_* pkt_out_ready} -filter "direction == input"]
set_output_delay {*}$outside -max 1410 [get_ports {pkt_in_ready pkt_out_*} -filter "direction == output"]
set_output_delay {*}$outside -min 1410 [get_ports {pkt_in_ready pkt_out_*} -filter "direction == output"]

# CPRI CROSSINGS
# The functional crossings stay bounded in shift as in the functional mode:
# their clocks come from separate tester channels and are not timed as one.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks cpri_clk] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks cpri_clk] -to [get_clocks clk_q]
# As cpri_clk to clk_q, in the other direction.
set_max_delay -ignore_clock_latency 4000 -from [get_clocks clk_q] -to [get_clocks cpri_clk]
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks cpri_clk]
# As in the functional mode, the up bit from core_clk to cpri_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cpri_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cpri_clk]

# PACKET CROSSINGS
# As the CPRI crossings, between pkt_clk and clk_q.
set_max_delay -ignore_clock_latency 2560 -from [get_clocks pkt_clk] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks pkt_clk] -to [get_clocks clk_q]
# As pkt_clk to clk_q, in the other direction.
set_max_delay -ignore_clock_latency 2560 -from [get_clocks clk_q] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks pkt_clk]
# As in the functional mode, the up bit from core_clk to pkt_clk.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pkt_clk]
