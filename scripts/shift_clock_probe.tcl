# Shift-mode clocks in OpenSTA on a tree-built database: whether every flop
# behind the clock gates is timed, and the source latency that the divided
# clocks' chains get. It exits non-zero when a flop is unconstrained or a gate
# passes no clock edge. Run with CHECK_ODB and CHECK_SDC (the shift SDC):
#   make shift-clock-probe ODB=... SDC=...
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/scripts/read_check_database.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement
set failed 0

# GATES
sta::redirect_string_begin
report_disabled_edges
set disabled [sta::redirect_string_end]
set closed [regexp -all -line {^\S+ CLK GCLK constant.*$} $disabled]
puts "shift clock probe: [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]] clock gates, $closed pass no clock edge"
if {$closed} {
  puts [join [regexp -all -inline -line {^\S+ CLK GCLK constant.*$} $disabled] "\n"]
  set failed 1
}

# UNCONSTRAINED FLOPS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set count 0
regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count
puts "shift clock probe: $count unconstrained endpoints"
if {$count} {
  set failed 1
}

# A FLOP BEHIND THE TRANSFORM DATAPATH GATE
set gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_fft_engine*u_datapath_gate*] 0]
# The tree below the gate is followed through its buffers, breadth first.
set frontier [list [get_pins -of_objects $gate -filter "direction == output"]]
set flop ""
for {set level 0} {$level < 12 && $flop eq "" && [llength $frontier]} {incr level} {
  set next_frontier {}
  foreach driver $frontier {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        set flop $cell
        break
      }
      lappend next_frontier {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
    if {$flop ne ""} {
      break
    }
  }
  set frontier $next_frontier
}
if {$flop eq ""} {
  puts "shift clock probe: no flop found within twelve levels of [get_full_name $gate]"
  set failed 1
} else {
  puts "shift clock probe: setup path to [get_full_name $flop], behind [get_full_name $gate]"
  report_checks -path_delay max -to [get_pins -of_objects $flop -filter "direction == input && (lib_pin_name == SI || lib_pin_name == D)"] \
    -format full_clock_expanded -corner [lindex $::env(CORNERS) 0]
}

# SOURCE LATENCY AT A CLK_Q FLOP
set clk_q_flop [lindex [all_registers -clock clk_q -edge_triggered] 0]
puts "shift clock probe: hold path to [get_full_name $clk_q_flop] (clk_q)"
report_checks -path_delay min -to [get_pins -of_objects $clk_q_flop -filter "direction == input && (lib_pin_name == SI || lib_pin_name == D)"] \
  -format full_clock_expanded -corner [lindex $::env(CORNERS) 0]

if {$failed} {
  puts "shift clock probe: FAIL"
  exit 1
}
puts "shift clock probe: pass"
