set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set domain_order {core_clk clk_h clk_q cpri_clk pkt_clk}
set gate_clocks {u_clk_h_gate clk_h u_clk_q_gate clk_q}

# Follows a clock net back through buffers, inverters and clock gates to a
# clock port or a divided clock gate output. Returns {domain inverted}.
proc clock_source {net gate_clocks} {
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 2101 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    foreach {gate domain} $gate_clocks {
      if {[string match "*${gate}.u_macro" [$inst getName]]} {
        return [list $domain $inverted]
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 2102 "clock of net [$net getName] reaches [$inst getName] ([$master getName])"
    }
    if {[regexp {^(INV|CKINV)} [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Output net of a chain element, made if the output was left open.
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc place_near {block inst x y} {
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY DOMAIN
set clock_cache [dict create]
set flops [dict create]
set second_stage [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    utl::error FLW 2103 "[$inst getName] has no scan enable"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $clock_cache $net_name]} {
    dict set clock_cache $net_name [clock_source $clock_net $gate_clocks]
  }
  lassign [dict get $clock_cache $net_name] domain inverted
  set falling [expr {[string match SDFL* $master_name] != $inverted}]
  set box [$inst getBBox]
  dict set flops [$inst getName] [dict create inst $inst domain $domain falling $falling \
      x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed in its chain by its own
# second stage, so its output reaches no other flop and no chain ends on it.
set stage_two [dict create]
foreach name [dict keys $flops] {
  if {[regexp {^(.*)\.q(\$.*)?$} $name -> prefix]} {
    dict set stage_two $prefix $name
  }
}
# Synthesis merges equal synchronizers, so a first stage can feed another
# instance's second stage. That one is found from the first stage's output,
# through the few gates of its synchronous reset.
proc stage_two_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {\.q(\$.*)?$} [$inst getName]]} {
      lappend loads [$inst getName]
    } elseif {$depth > 0 && ![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[stage_two_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $loads
}

foreach name [dict keys $flops] {
  if {[regexp {^(.*)\.meta(\$.*)?$} $name -> prefix]} {
    if {[dict exists $stage_two $prefix]} {
      dict set second_stage $name [dict get $stage_two $prefix]
      continue
    }
    set inst [dict get $flops $name inst]
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set loads [lsort -unique [stage_two_loads [$output getNet] 3]]
    if {[llength $loads] != 1} {
      utl::error FLW 2104 "synchronizer stage $name has no single second stage ($loads)"
    }
    dict set second_stage $name [lindex $loads 0]
  }
}
set followers [dict values $second_stage]

# CHAINS PER DOMAIN
# Every domain with flops gets one chain, and each further chain goes to the
# domain whose chains are longest, which keeps the longest chain shortest.
set domain_flops [dict create]
foreach domain $domain_order {
  dict set domain_flops $domain {}
}
dict for {name flop} $flops {
  set domain [dict get $flop domain]
  if {![dict exists $domain_flops $domain]} {
    utl::error FLW 2105 "$name is clocked from $domain, which is no scan domain"
  }
  dict lappend domain_flops $domain $name
}
set chains_per_domain [dict create]
foreach domain $domain_order {
  if {[llength [dict get $domain_flops $domain]] > 0} {
    dict set chains_per_domain $domain 1
  }
}
if {[dict size $chains_per_domain] > $chain_count} {
  utl::error FLW 2106 "more scan domains than chains"
}
for {set given [dict size $chains_per_domain]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0
  dict for {domain count} $chains_per_domain {
    set length [expr {double([llength [dict get $domain_flops $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_per_domain $longest
}

# ORDER BY LOCATION
# Flops of a domain are walked in horizontal bands, alternating direction,
# and the walk is cut into chains of equal length. The band height sqrt(3A/n)
# gives the shortest walk through n evenly spread flops in an area A.
set chains {}
foreach domain $domain_order {
  if {![dict exists $chains_per_domain $domain]} {
    continue
  }
  set names [dict get $domain_flops $domain]
  set x_values {}
  set y_values {}
  foreach name $names {
    lappend x_values [dict get $flops $name x]
    lappend y_values [dict get $flops $name y]
  }
  set x_min [tcl::mathfunc::min {*}$x_values]
  set y_min [tcl::mathfunc::min {*}$y_values]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$x_values] - $x_min) * ([tcl::mathfunc::max {*}$y_values] - $y_min))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $names]))}]

  set keyed {}
  foreach name $names {
    if {$name in $followers} {
      continue
    }
    set row [expr {int(([dict get $flops $name y] - $y_min) / $band)}]
    set x [dict get $flops $name x]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  set walk {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set unit [list [lindex $item 2]]
    if {[dict exists $second_stage [lindex $item 2]]} {
      lappend unit [dict get $second_stage [lindex $item 2]]
    }
    lappend walk $unit
  }

  set count [dict get $chains_per_domain $domain]
  set remaining [llength $names]
  set position 0
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {$remaining / ($count - $index)}]
    set units {}
    set length 0
    while {$position < [llength $walk] && ($length < $target || $index == $count - 1)} {
      set unit [lindex $walk $position]
      lappend units $unit
      incr length [llength $unit]
      incr position
    }
    incr remaining -$length
    lappend chains [list $domain $units]
  }
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
set stitched [dict create]
set lockups_total 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain units
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 2107 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  lassign [pin_center $scan_in] pin_x pin_y

  # Start at the end nearer the scan pins, then falling-edge flops first.
  set first [lindex $units 0 0]
  set last [lindex $units end end]
  if {abs([dict get $flops $last x] - $pin_x) + abs([dict get $flops $last y] - $pin_y) <
      abs([dict get $flops $first x] - $pin_x) + abs([dict get $flops $first y] - $pin_y)} {
    set units [lreverse $units]
  }
  set falling_units {}
  set rising_units {}
  foreach unit $units {
    if {[dict get $flops [lindex $unit 0] falling]} {
      lappend falling_units $unit
    } else {
      lappend rising_units $unit
    }
  }
  set order [concat {*}$falling_units {*}$rising_units]

  # Scan input buffer
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set source [output_net $block [[lindex $loads 0] getInst] Y]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set source [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $source
    place_near $block $buffer $pin_x $pin_y
  } else {
    utl::error FLW 2108 "scan_in\[$chain\] already has loads"
  }

  # Links, with a lockup latch where the clock edge changes
  set previous ""
  set lockups 0
  set wire 0
  foreach name $order {
    set flop [dict get $flops $name]
    set inst [dict get $flop inst]
    if {$previous ne "" && [dict get $flops $previous falling] != [dict get $flop falling]} {
      set launch [dict get $flops $previous inst]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source
      place_near $block $latch [dict get $flops $previous x] [dict get $flops $previous y]
      incr lockups
    }
    if {$previous ne ""} {
      incr wire [expr {abs([dict get $flop x] - [dict get $flops $previous x]) + abs([dict get $flop y] - [dict get $flops $previous y])}]
    }
    # SI may no longer share D's net: timing-driven global placement keeps
    # some of its buffers, which can move D behind one (run flow-9). So a
    # flop counts as stitched once this loop has linked it.
    if {[dict exists $stitched $name]} {
      utl::error FLW 2109 "$name is already stitched"
    }
    dict set stitched $name 1
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set source [output_net $block $inst QN]
    set previous $name
  }
  incr lockups_total $lockups

  # Scan output, replacing the tie-low driver
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 2110 "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source
    set tie ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 2111 "scan_out\[$chain\] was not tied low"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } elseif {[string match TIELO* [[$driver_inst getMaster] getName]]} {
    odb::dbInst_destroy $driver_inst
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    lassign [pin_center $scan_out] out_x out_y
    place_near $block $buffer $out_x $out_y
  } else {
    utl::error FLW 2111 "scan_out\[$chain\] was not tied low"
  }

  lappend report [format "%-5d %-8s %6d %7d %9s %8.0f  %s  %s" $chain $domain [llength $order] $lockups \
      [expr {[llength $order] % 2 ? "yes" : "no"}] [expr {double($wire) / [$block getDbUnitsPerMicron]}] \
      [lindex $order 0] [lindex $order end]]
}
if {[llength $chains] != $chain_count} {
  utl::error FLW 2112 "[llength $chains] chains stitched, $chain_count wanted"
}

# REPORT
set lengths {}
foreach line $report {
  lappend lengths [lindex $line 2]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [format "%-5s %-8s %6s %7s %9s %8s  %s  %s" chain domain length lockups inverting wire_um first last]
foreach line $report {
  puts $file $line
}
puts $file ""
puts $file [format "%-8s %6s %6s %8s %8s" domain flops chains shortest longest]
foreach domain $domain_order {
  if {![dict exists $chains_per_domain $domain]} {
    continue
  }
  set domain_lengths {}
  foreach line $report {
    if {[lindex $line 1] eq $domain} {
      lappend domain_lengths [lindex $line 2]
    }
  }
  puts $file [format "%-8s %6d %6d %8d %8d" $domain [llength [dict get $domain_flops $domain]] \
      [dict get $chains_per_domain $domain] [tcl::mathfunc::min {*}$domain_lengths] [tcl::mathfunc::max {*}$domain_lengths]]
}
puts $file ""
puts $file [format "flops %d, lockup latches %d, longest chain %d, shortest %d, spread %.1f%%" \
    [dict size $flops] $lockups_total $longest $shortest [expr {100.0 * ($longest - $shortest) / $longest}]]
close $file
utl::info FLW 2113 "scan stitch: [dict size $flops] flops in $chain_count chains of $shortest to $longest, report in scan_chains.rpt"
