set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::macro_clock_pins] || ![info exists ::clock_root_places]} {
  error "Clock tree: the SRAM clock pins and root places were not recorded before the tree was built"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }
}

proc is_buffer {inst} {
  regexp {^BUFx} [[$inst getMaster] getName]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A placed buffer between the iterms and the net that feeds them.
proc insert_before {iterms master_name x y} {
  set block [ord::get_db_block]
  set name "clock_balance_[incr ::balance_count]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set input [[lindex $iterms 0] getNet]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Late arrival of the rising edge, from the clock's rising edge at its source.
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "Clock tree: no arrival at [get_full_name $pin]"
  }
  $path arrival
}

proc update_arrivals {} {
  estimate_parasitics -placement
  sta::find_timing
}

set ::balance_count 0
set ::muxes [lmap inst [$block getInsts] {
  expr {[string match *u_clock_reset*u_clk_*_mux*u_macro [$inst getName]] ? $inst : [continue]}
}]
set ::gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# Repeaters from the driver toward the middle of the loads, one every
# trunk_length, so that no clock wire runs unbuffered across the block.
set ::trunk_length [expr {70 * $dbu}]
proc repeat_wire {driver iterms} {
  lassign [center [$driver getBBox]] driver_x driver_y
  set load_x 0
  set load_y 0
  foreach iterm $iterms {
    lassign [center [[$iterm getInst] getBBox]] x y
    set load_x [expr {$load_x + double($x) / [llength $iterms]}]
    set load_y [expr {$load_y + double($y) / [llength $iterms]}]
  }
  set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  set count [expr {max(0, int(ceil($distance / $::trunk_length)) - 1)}]
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    insert_before $iterms BUFx12f_ASAP7_75t_SL \
      [expr {$driver_x + ($load_x - $driver_x) * $fraction}] [expr {$driver_y + ($load_y - $driver_y) * $fraction}]
  }
  return $count
}

# ROOTS BACK AT THE PIN
# The bypass muxes and the register root go back beside the core_clk pin,
# where the divider is. A strong buffer after each mux and repeaters carry
# each root to the top of its tree.
foreach mux $::muxes {
  $mux setLocation {*}[dict get $::clock_root_places [$mux getName]]
  set loads [loads_of [[$mux findITerm Y] getNet]]
  set trunk [insert_before $loads BUFx12f_ASAP7_75t_SL {*}[dict get $::clock_root_places [$mux getName]]]
  puts "Clock tree: [$mux getName] trunk with [repeat_wire $trunk $loads] repeaters"
}
set tree_root [$block findInst core_clk_tree_root]
$tree_root setLocation {*}[dict get $::clock_root_places core_clk_tree_root]
foreach iterm [loads_of [[$tree_root findITerm Y] getNet]] {
  puts "Clock tree: core_clk_tree_root to [[$iterm getInst] getName] with [repeat_wire $tree_root [list $iterm]] repeaters"
}

# The asynchronous clocks get a buffer at their pins and repeaters alike.
foreach name {cpri_clk pkt_clk} {
  set bterm [$block findBTerm $name]
  lassign [center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
  set loads [loads_of [$bterm getNet]]
  set trunk [insert_before $loads BUFx12f_ASAP7_75t_SL $pin_x [[$block getCoreArea] yMin]]
  puts "Clock tree: $name trunk with [repeat_wire $trunk $loads] repeaters"
}

# TREE BUFFERS
# Buffers of each register tree, found from its root net through buffers
# only, so that clock gates and the bypass muxes end the walk.
set root_nets [dict create core_clk [$block findNet core_clk_tree]]
foreach mux $::muxes {
  dict set root_nets [expr {[string match *clk_h* [$mux getName]] ? "clk_h" : "clk_q"}] [[$mux findITerm Y] getNet]
}
set tree_buffers {}
set leaves {}
foreach clock {core_clk clk_h clk_q} {
  set frontier [list [dict get $root_nets $clock]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set leaf 0
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          # Dummy loads that balance the tree have no output net.
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            dict lappend tree_buffers $clock $inst
            lappend next $output
          }
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        dict lappend leaves $clock [[driver_of $net] getInst]
      }
    }
    set frontier $next
  }
}

# TIMING PINS
set_propagated_clock [all_clocks]
update_arrivals
set ::timing_pins {}
set clock_cells [concat [get_cells -filter "ref_name =~ fake*" *] [get_cells *u_clock_reset*u_clk_*_mux*u_macro] \
  [get_cells core_clk_tree_root]]
dict for {clock buffers} $tree_buffers {
  foreach inst $buffers {
    lappend clock_cells [get_cells [$inst getName]]
  }
}
foreach cell $clock_cells {
  foreach pin [get_pins -of_objects $cell] {
    dict set ::timing_pins [sta::sta_to_db_pin $pin] $pin
  }
}
proc timing_pin {iterm} {
  if {![dict exists $::timing_pins $iterm]} {
    error "Clock tree: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict get $::timing_pins $iterm
}

# SRAM CLOCK PINS
# A pin within reach of a leaf joins that leaf. A pin far from its leaves
# takes a buffered branch from the tree buffer whose arrival, with the
# branch, comes nearest the latest leaf. A stage is a BUFx12f and 60 um of
# M5, about 32 ps at SS. Each stage also costs 5 ps in the choice, because the
# estimate is least certain on long branches and a late SRAM branch sets the
# target for every domain.
set stage_delay 32e-12
set stage_length [expr {60 * $dbu}]
set leaf_arrival {}
foreach clock {core_clk clk_h clk_q} {
  dict set leaf_arrival $clock [tcl::mathfunc::max {*}[lmap leaf [dict get $leaves $clock] {
    late_arrival [timing_pin [$leaf findITerm Y]]
  }]]
}
set taken {}
foreach record $::macro_clock_pins {
  lassign $record inst_name pin_name clock
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center [$iterm getBBox]] x y
  set best {}
  foreach buffer [concat [dict get $tree_buffers $clock] [list [[driver_of [dict get $root_nets $clock]] getInst]]] {
    lassign [center [$buffer getBBox]] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    set stages [expr {$distance < 25 * $dbu ? 0 : int(ceil(double($distance) / $stage_length))}]
    set estimate [expr {[late_arrival [timing_pin [$buffer findITerm Y]]] + $stages * $stage_delay}]
    set error [expr {abs($estimate - [dict get $leaf_arrival $clock]) + $stages * 5e-12 + \
      ([dict exists $taken $buffer] ? 10e-12 : 0)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $buffer $stages $buffer_x $buffer_y]
    }
  }
  lassign $best error buffer stages buffer_x buffer_y
  dict set taken $buffer 1
  set net [[$buffer findITerm Y] getNet]
  $iterm connect $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    insert_before [list $iterm] BUFx12f_ASAP7_75t_SL \
      [expr {$buffer_x + ($x - $buffer_x) * $fraction}] [expr {$buffer_y + ($y - $buffer_y) * $fraction}]
  }
  puts [format "Clock tree: %s/%s on %s buffer %s with %d stages" $inst_name $pin_name $clock [$buffer getName] $stages]
}

# SINKS BY BRANCH
# Every clock pin is put on the branch whose root it reaches through buffers:
# the core_clk register tree, a clock gate, or a bypass mux.
set ::branch_of_net {}
proc branch {net} {
  set walked {}
  set result other
  while {![dict exists $::branch_of_net $net]} {
    lappend walked $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst in $::gates} {
      set result "gated [$inst getName]"
      break
    } elseif {$inst in $::muxes} {
      set result [expr {[string match *clk_h* [$inst getName]] ? "clk_h" : "clk_q"}]
      break
    } elseif {[$inst getName] eq "core_clk_tree_root"} {
      set result core_clk
      break
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[dict exists $::branch_of_net $net]} {
    set result [dict get $::branch_of_net $net]
  }
  foreach net $walked {
    dict set ::branch_of_net $net $result
  }
  return $result
}

set ::branch_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getInst] getName] in $::gates} {
    continue
  }
  set name [branch [$iterm getNet]]
  if {$name ne "other"} {
    dict lappend ::branch_sinks $name $pin
  }
}
foreach record $::macro_clock_pins {
  lassign $record inst_name pin_name clock
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  dict lappend ::branch_sinks [branch [$iterm getNet]] [timing_pin $iterm]
}

proc measure {} {
  set latest {}
  dict for {name pins} $::branch_sinks {
    set high {}
    set low {}
    foreach pin $pins {
      set time [late_arrival $pin]
      if {$high eq "" || $time > [lindex $high 0]} {
        set high [list $time $pin]
      }
      if {$low eq "" || $time < [lindex $low 0]} {
        set low [list $time $pin]
      }
    }
    dict set latest $name [list [lindex $high 0] [lindex $high 1] [lindex $low 0]]
  }
  return $latest
}

proc show {title latest} {
  puts "Clock tree: $title"
  dict for {name figures} $latest {
    lassign $figures high pin low
    puts [format "Clock tree:   %-40s latest %6.1f ps, earliest %6.1f ps, spread %5.1f ps" $name \
      [expr {$high * 1e12}] [expr {$low * 1e12}] [expr {($high - $low) * 1e12}]]
  }
}

update_arrivals
set latest [measure]
show "after the tree" $latest

# ONE TARGET LATENCY
# The latest branch sets the target. Delay buffers go in front of the other
# roots: the core_clk register root (which delays the gated branches too), a
# gate's clock pin, and the trunk buffer after each mux. In shift the muxes
# take the divider root through A1, which is delayed by the divider flop's
# clock-to-output and inverter, so both modes see the same trees.
set ::pad_delay 15e-12
proc pads {shortfall} {
  expr {max(0, int(round($shortfall / $::pad_delay)))}
}
proc pad {iterms count} {
  set inst [[lindex $iterms 0] getInst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_before $iterms BUFx4f_ASAP7_75t_SL $x $y
  }
}

for {set round 1} {$round <= 2} {incr round} {
  set target 0
  dict for {name figures} $latest {
    set target [expr {max($target, [lindex $figures 0])}]
  }
  set core_latest [lindex [dict get $latest core_clk] 0]
  set plan {}
  dict for {name figures} $latest {
    if {[string match gated* $name]} {
      set core_latest [expr {max($core_latest, [lindex $figures 0])}]
    }
  }
  set core_pads [pads [expr {$target - $core_latest}]]
  pad [list [$tree_root findITerm A]] $core_pads
  lappend plan "core_clk $core_pads"
  foreach gate $::gates {
    set name "gated [$gate getName]"
    if {[dict exists $latest $name]} {
      set count [pads [expr {$target - [lindex [dict get $latest $name] 0] - $core_pads * $::pad_delay}]]
      pad [list [$gate findITerm CLK]] $count
      lappend plan "[$gate getName] $count"
    }
  }
  foreach mux $::muxes {
    set clock [expr {[string match *clk_h* [$mux getName]] ? "clk_h" : "clk_q"}]
    set count [pads [expr {$target - [lindex [dict get $latest $clock] 0]}]]
    pad [loads_of [[$mux findITerm Y] getNet]] $count
    set bypass [pads [expr {[late_arrival [timing_pin [$mux findITerm B1]]] - [late_arrival [timing_pin [$mux findITerm A1]]]}]]
    pad [list [$mux findITerm A1]] $bypass
    lappend plan "$clock $count" "$clock bypass $bypass"
  }
  puts "Clock tree: round $round, target [format %.1f [expr {$target * 1e12}]] ps, delay buffers: [join $plan {, }]"
  update_arrivals
  set latest [measure]
  show "round $round" $latest
}

global_connect
detailed_placement
update_arrivals
show "balanced and placed" [measure]
