set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Same function at the given drive strength, in the SLVT flavour of the tree buffers.
proc swap_cell {inst strength} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+x)[0-9a-z]+(_ASAP7_75t_)[A-Z]+$} $master -> function kit]} {
    error "Clock tree: cannot resize $master of [$inst getName]"
  }
  set target [[ord::get_db] findMaster "${function}${strength}${kit}SL"]
  if {$target eq "NULL"} {
    error "Clock tree: no ${function}${strength}${kit}SL for [$inst getName]"
  }
  $inst swapMaster $target
}

# A placed clock buffer from the net of the first load to all the loads.
proc add_clock_buffer {master_name name net_name loads x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set input [[lindex $loads 0] getNet]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# The stage's metrics report is taken before the post hook rebuilds the
# roots, balances and repairs, and it takes ten minutes, so it is left out.
set ::env(SKIP_REPORT_METRICS) 1

# SCAN ENABLE AND TEST MODE
# repair_design passes over every net whose driver is held constant, and the
# functional SDC holds scan_en and test_mode by case analysis, so placement
# left scan_en (every scan flop and the capture macro enables) unbuffered.
# The case analysis is lifted for the repair and comes back with the SDC.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
read_sdc $::env(FUNC_SDC)

# CLOCK WIRES
# Clock nets are routed on M5, whose resistance is well below the platform's
# clock estimate, so the tree is built and timed with M5 wires.
set_wire_rc -clock -layer M5

# DIVIDER
# Each divided clock comes from a divider flop through an inverter into the
# AO22 bypass mux. The walk goes back from mux input B1 to the flop.
set muxes [lmap inst [$block getInsts] {
  expr {[string match *u_clock_reset*u_clk_*_mux*u_macro [$inst getName]] ? $inst : [continue]}
}]
if {[llength $muxes] != 2} {
  error "Clock tree: expected the two clock muxes of clock_reset, found [llength $muxes]"
}

set divider_flops {}
set divider_gates {}
foreach mux $muxes {
  set iterm [$mux findITerm B1]
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      error "Clock tree: undriven net [[$iterm getNet] getName] before [$mux getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^S?DFF|^SDF} $master]} {
      lappend divider_flops $inst
      break
    }
    if {![regexp {^(INV|BUF)x} $master]} {
      error "Clock tree: [$inst getName] ($master) between divider and [$mux getName]"
    }
    lappend divider_gates $inst
    set iterm [$inst findITerm A]
  }
}

foreach flop $divider_flops {
  swap_cell $flop 4
}
foreach gate $divider_gates {
  swap_cell $gate 4
}
foreach mux $muxes {
  swap_cell $mux 2
}
puts "Clock tree: divider flops [lmap inst $divider_flops {$inst getName}], [llength $divider_gates] gates and both muxes resized"

# DIVIDER SCAN OUTPUTS
# A divider flop's output also drives the next scan input of its chain, on
# the net that carries the divided clock. Repair leaves that net alone, so the
# scan input, clocked some 300 ps after the divider, stayed short of hold. Its
# scan loads are moved behind a buffer of their own, which repair can delay.
foreach flop $divider_flops {
  set output [[$flop findITerm QN] getNet]
  set loads [lmap iterm [$output getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ni $divider_gates ? $iterm : [continue]}
  }]
  if {![llength $loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[$output getName]_scan"]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  set scan_net [odb::dbNet_create $block "[$output getName]_scan"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $scan_net
  puts "Clock tree: [llength $loads] scan loads of [$flop getName] behind [$buffer getName]"
}

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well before the
# registers. Their clock pins are taken off here and joined to the register
# tree's leaves afterwards.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set name [get_full_name $source]
    set term [expr {[string first / $name] < 0 ? [$block findBTerm $name] : [$block findITerm $name]}]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set clock_nets [[$term getNet] getName] [get_name $clock]
    }
  }
}

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $clock_nets [$net getName]]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] SRAM clock pins taken off the clock nets"

# CORE CLOCK ROOT
# The divider flops and the mux bypass inputs stay on the core_clk pin net,
# so that the divided clocks start without a buffer ahead of the divider. A
# strong buffer beside the pin drives the register tree.
set port_net [[$block findBTerm core_clk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([[$block getCoreArea] yMin]) / $dbu + 1.08}]

set divider_pins {}
foreach flop $divider_flops {
  lappend divider_pins [$flop findITerm CLK]
}
foreach mux $muxes {
  lappend divider_pins [$mux findITerm A1]
}
set tree_pins [lmap iterm [$port_net getITerms] {
  expr {$iterm in $divider_pins ? [continue] : $iterm}
}]

set tree_root [add_clock_buffer BUFx12f_ASAP7_75t_SL core_clk_tree_root core_clk_tree $tree_pins [expr {$pin_x + 3}] $pin_y]
global_connect

# The tree builder moves the driver of each root net to the middle of its
# sinks. These places are kept so that the roots go back beside the pin.
set ::clock_root_places {}
foreach inst [concat $muxes [list $tree_root]] {
  dict set ::clock_root_places [$inst getName] [$inst getLocation]
}

# TREE ROOTS
# Trees are built below the register root, behind each clock gate, below the
# bypass muxes and on the asynchronous clocks. The core_clk pin net keeps
# only the root buffer, the divider flops and the bypass inputs.
set roots [list core_clk_tree]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach mux $muxes {
  lappend roots [[[$mux findITerm Y] getNet] getName]
}
foreach name {cpri_clk pkt_clk} {
  lappend roots [[[$block findBTerm $name] getNet] getName]
}

set cts_args [expr {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne "" ? $::env(CTS_ARGS) :
  "-sink_clustering_enable"}]
set ::env(CTS_ARGS) [concat $cts_args [list -clk_nets [join $roots]]]
puts "Clock tree: roots $roots"
puts "Clock tree: clock_tree_synthesis $::env(CTS_ARGS)"
