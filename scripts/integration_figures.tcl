set corner $::env(FIGURES_CORNER)
set label "integration_figures $corner"
set libraries $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner])
foreach file [list $::env(FIGURES_ODB) $::env(FIGURES_SPEF) $::env(FIGURES_SDC) {*}$libraries] {
  if {![file readable $file]} {
    error "$label: cannot read $file"
  }
}

# The arrivals at a pin as {clock edge kind seconds}, where kind is data, clock or unclocked. Source paths of the
# generated clocks are left out, since they are no arrival at the pin.
proc arrival_tags {pin rf side} {
  global label
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[regexp {^\d+ \S+ [v^](?:min|max) unclocked( |$)} $tag]} {
      lappend found [list {} {} unclocked [$path arrival]]
    } elseif {[regexp {\((?:clock prop )?genclk\)} $tag]} {
      continue
    } elseif {[regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} $tag -> clock mark]} {
      lappend found [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] clock [$path arrival]]
    } elseif {[regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^])( [^(]|$)} $tag -> clock mark]} {
      lappend found [list $clock [expr {$mark eq "^" ? "rise" : "fall"}] data [$path arrival]]
    } else {
      $paths finish
      error "$label: arrival tag at [get_full_name $pin] not understood: $tag"
    }
  }
  $paths finish
  return $found
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# POWER REPORT
# The per-instance report of signoff's power check is read first, so that a damaged file stops the run before the
# database is loaded. Every line must parse and its three parts must give its total.
if {$corner eq "TT"} {
  foreach file [list $::env(FIGURES_POWER_TSV) $::env(FIGURES_CLOCK_LIST)] {
    if {![file readable $file]} {
      error "$label: cannot read $file"
    }
  }
  set channel [open $::env(FIGURES_POWER_TSV)]
  set text [read $channel]
  close $channel
  if {[string index $text end] ne "\n"} {
    error "$label: $::env(FIGURES_POWER_TSV) does not end with a whole line"
  }
  set lines [split [string range $text 0 end-1] "\n"]
  unset text
  if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$label: unexpected header in $::env(FIGURES_POWER_TSV): [lindex $lines 0]"
  }
  set power {}
  set report_total 0.0
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      error "$label: line $number of $::env(FIGURES_POWER_TSV) not understood: $line"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        error "$label: line $number of $::env(FIGURES_POWER_TSV) not understood: $line"
      }
    }
    if {abs($internal + $switching + $leakage - $total) > 1e-5 * (abs($internal) + $switching + $leakage) + 1e-15} {
      error "$label: line $number of $::env(FIGURES_POWER_TSV) has parts that do not add up to its total: $line"
    }
    if {[dict exists $power $name]} {
      error "$label: $name appears twice in $::env(FIGURES_POWER_TSV)"
    }
    dict set power $name [list $cell $total]
    set report_total [expr {$report_total + $total}]
  }
  unset lines
  puts [format "%s: %d instances read from %s, total %.4f mW" $label [dict size $power] $::env(FIGURES_POWER_TSV) \
    [expr {$report_total * 1e3}]]

  # The clock network as signoff's power check grouped it.
  set listed_clock_cells {}
  set channel [open $::env(FIGURES_CLOCK_LIST)]
  set finished 0
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$finished} {
      error "$label: line $number of $::env(FIGURES_CLOCK_LIST) follows its end: $line"
    }
    if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
      dict set listed_clock_cells $name 1
    } elseif {$line eq "SCRIPT FINISHED"} {
      set finished 1
    } elseif {![regexp {^GROUP sequential \S+$} $line] && ![regexp {^CLOCK \S+ \S+ \d+$} $line]} {
      close $channel
      error "$label: line $number of $::env(FIGURES_CLOCK_LIST) not understood: $line"
    }
  }
  close $channel
  if {!$finished} {
    error "$label: $::env(FIGURES_CLOCK_LIST) ends before its last line"
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_db $::env(FIGURES_ODB)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_operating_conditions -analysis_type on_chip_variation

# The SPEF is read after the SDC, because a load set after the parasitics is not timed until they are read again.
read_spef $::env(FIGURES_SPEF)

foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "$label: clock [get_name $clock] is not propagated"
  }
}
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 0
    }
  }
}
sta::worst_slack -max

# CLOCK ARRIVAL
# The latency of the active edge at every register clock pin, early and late, counted from the clock's edge at its
# port. The clocks of clk_h and clk_q count from the core_clk port through their gates. Macro clock pins are left out,
# and so are the clock gates, which are cells of the tree.
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set instance [$pin instance]
  if {[dict exists $macro_masters [[$instance cell] name]]} {
    continue
  }
  set gate 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && [sta::is_clock $other]} {
      set gate 1
    }
  }
  $pins finish
  if {$gate} {
    continue
  }

  set edges {}
  set edge_iterator [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edge_iterator has_next]} {
    set edge [$edge_iterator next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      foreach arc [$edge timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
  }
  $edge_iterator finish
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "$label: [get_full_name $pin] has active edges {$edges}"
  }

  set latency {}
  foreach side {min max} {
    foreach found [arrival_tags $pin [lindex $edges 0] $side] {
      lassign $found clock mark kind arrival
      if {$kind ne "clock"} {
        continue
      }
      set time [expr {$arrival - [[sta::find_clock $clock] time $mark]}]
      if {[dict exists $latency $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $latency $clock $side]]
      }
      dict set latency $clock $side $time
    }
  }
  if {![dict size $latency]} {
    error "$label: no propagated clock reaches [get_full_name $pin]"
  }
  dict for {clock times} $latency {
    dict lappend arrivals $clock [list [get_full_name $pin] [dict get $times min] [dict get $times max]]
  }
}

foreach clock {core_clk clk_h clk_q cpri_clk pkt_clk} {
  if {![dict exists $arrivals $clock]} {
    error "$label: clock $clock reaches no register"
  }
  set sum 0.0
  set earliest {{} 1.0}
  set latest {{} -1.0}
  foreach sink [dict get $arrivals $clock] {
    lassign $sink name early late
    set sum [expr {$sum + ($early + $late) / 2}]
    if {$early < [lindex $earliest 1]} {
      set earliest [list $name $early]
    }
    if {$late > [lindex $latest 1]} {
      set latest [list $name $late]
    }
  }
  set count [llength [dict get $arrivals $clock]]
  puts [format "%s arrival %s: %d register clock pins, mean %s ps, earliest %s ps (%s), latest %s ps (%s)" $label \
    $clock $count [ps [expr {$sum / $count}]] [ps [lindex $earliest 1]] [lindex $earliest 0] [ps [lindex $latest 1]] \
    [lindex $latest 0]]
}

# CLOCK TO OUTPUT
# The earliest and latest arrival at each packet output after the rising edge of pkt_clk at its port, with the
# derates and the output loads of the SDC.
set outputs [get_ports {pkt_out_* pkt_in_ready} -filter "direction == output"]
if {[llength $outputs] != 76} {
  error "$label: [llength $outputs] packet outputs found, 76 expected"
}
set edge_time [[sta::find_clock pkt_clk] time rise]
set output_times {}
foreach port $outputs {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  set early {}
  set late {}
  set others {}
  foreach rf {rise fall} {
    foreach side {min max} {
      foreach found [arrival_tags [sta::get_port_pin $port] $rf $side] {
        lassign $found clock mark kind arrival
        if {$clock ne "pkt_clk" || $mark ne "rise" || $kind ne "data"} {
          dict set others "$clock $mark $kind" 1
          continue
        }
        set time [expr {$arrival - $edge_time}]
        if {$side eq "min"} {
          set early [expr {$early eq "" ? $time : min($early, $time)}]
        } else {
          set late [expr {$late eq "" ? $time : max($late, $time)}]
        }
      }
    }
  }
  if {$early eq "" || $late eq ""} {
    error "$label: no arrival at $name after the rising edge of pkt_clk"
  }
  if {[dict size $others]} {
    puts "$label output $name: also reached by [join [dict keys $others] {, }]"
  }
  puts [format "%s output %s: earliest %s ps, latest %s ps, load %.1f fF" $label $name [ps $early] [ps $late] $load]
  lappend output_times [list $name $early $late]
}
foreach {index kind} {1 earliest 2 latest} {
  set sorted [lsort -real -index $index $output_times]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  puts [format "%s clock_to_output %s: %s ps (%s) to %s ps (%s) over %d outputs" $label $kind \
    [ps [lindex $first $index]] [lindex $first 0] [ps [lindex $last $index]] [lindex $last 0] [llength $sorted]]
}

if {$corner ne "TT"} {
  exit
}

# POWER BY CLOCK DOMAIN
# Each cell is given the clocks whose data arrive at its outputs, because a cell switches when the registers that
# launch its inputs do. A register thus takes its own clock, and a cell that mixes data of several clocks (a crossing
# mux, say) is counted apart. Cells of the clock network (tree buffers and clock gates) form their own part, split by
# the clocks that they carry. A register's clock pin power stays in its own domain, since the report gives one figure
# per instance.
set parts {}
set clock_cells {}
set clock_split {}
set mixed {}
set clock_masters {}
set unclocked_masters {}
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  if {![dict exists $power $name]} {
    error "$label: $name is not in $::env(FIGURES_POWER_TSV)"
  }
  lassign [dict get $power $name] cell total
  if {$cell ne [[$instance cell] name]} {
    error "$label: $name is a $cell in the power report and a [[$instance cell] name] in the database"
  }
  dict set power $name [list $cell $total 1]

  set clocks {}
  set carried {}
  set drivers 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_driver]} {
      continue
    }
    incr drivers
    if {[sta::is_clock $pin]} {
      foreach clock [get_property $pin clocks] {
        dict set carried [get_name $clock] 1
      }
      continue
    }
    foreach rf {rise fall} {
      foreach found [arrival_tags $pin $rf max] {
        lassign $found clock mark kind
        if {$kind ne "unclocked"} {
          dict set clocks $clock 1
        }
      }
    }
  }
  $pins finish

  if {[dict exists $macro_masters $cell]} {
    set part "SRAM macros"
    dict incr macro_masters $cell
  } elseif {[dict size $carried]} {
    set part "clock network"
    dict set clock_cells $name 1
    dict incr clock_masters $cell
    set key [join [lsort [dict keys $carried]] +]
    dict set clock_split $key [expr {([dict exists $clock_split $key] ? [dict get $clock_split $key] : 0.0) + $total}]
  } elseif {!$drivers} {
    set part "no output (tap, fill, decap)"
  } elseif {![dict size $clocks]} {
    set part "no clock"
    dict incr unclocked_masters $cell
  } elseif {[dict size $clocks] > 1} {
    set part "more than one clock"
    set key [join [lsort [dict keys $clocks]] +]
    if {![dict exists $mixed $key]} {
      dict set mixed $key {count 0 power 0.0}
    }
    dict set mixed $key count [expr {[dict get $mixed $key count] + 1}]
    dict set mixed $key power [expr {[dict get $mixed $key power] + $total}]
  } else {
    set part [lindex [dict keys $clocks] 0]
  }
  if {![dict exists $parts $part]} {
    dict set parts $part {count 0 power 0.0}
  }
  dict set parts $part count [expr {[dict get $parts $part count] + 1}]
  dict set parts $part power [expr {[dict get $parts $part power] + $total}]
}
dict for {name entry} $power {
  if {[llength $entry] != 3} {
    error "$label: $name of $::env(FIGURES_POWER_TSV) is not in the database"
  }
}

# The clock network found here must be the one that the power check grouped.
foreach {here there source} [list $clock_cells $listed_clock_cells "this session" \
                               $listed_clock_cells $clock_cells $::env(FIGURES_CLOCK_LIST)] {
  set missing [lmap name [dict keys $here] {expr {[dict exists $there $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    error "$label: [llength $missing] clock network cells found by $source only, first [lindex $missing 0]"
  }
}

set sum 0.0
foreach part {core_clk clk_h clk_q cpri_clk pkt_clk "clock network" "SRAM macros" "more than one clock" "no clock"
              "no output (tap, fill, decap)"} {
  if {![dict exists $parts $part]} {
    dict set parts $part {count 0 power 0.0}
  }
  set value [dict get $parts $part power]
  set sum [expr {$sum + $value}]
  puts [format "%s power %s: %d instances, %.4f mW, %.2f%%" $label $part [dict get $parts $part count] \
    [expr {$value * 1e3}] [expr {100 * $value / $report_total}]]
}
if {[dict size $parts] != 10} {
  error "$label: parts outside the list: [dict keys $parts]"
}
dict for {key value} $clock_split {
  puts [format "%s power clock network of %s: %.4f mW" $label $key [expr {$value * 1e3}]]
}
dict for {key entry} $mixed {
  puts [format "%s power more than one clock, %s: %d instances, %.4f mW" $label $key [dict get $entry count] \
    [expr {[dict get $entry power] * 1e3}]]
}
foreach {part masters} [list "clock network" $clock_masters "no clock" $unclocked_masters] {
  set masters [lsort -integer -decreasing -stride 2 -index 1 $masters]
  puts "$label power $part by master: [join [lmap {master count} $masters {list $count $master}] {, }]"
}
puts "$label power SRAM macros by master: [join [lmap {master count} $macro_masters {list $count $master}] {, }]"
puts [format "%s power sum of the parts %.6f mW, total of the report %.6f mW" $label [expr {$sum * 1e3}] \
  [expr {$report_total * 1e3}]]
if {abs($sum - $report_total) > 1e-9 * $report_total} {
  error "$label: the parts do not add up to the total of the report"
}
set network [dict get $parts "clock network" power]
set cells [expr {$report_total - [dict get $parts "SRAM macros" power]}]
puts [format "%s power clock network share: %.2f%% of the report total, %.2f%% of the cells outside the SRAM macros" \
  $label [expr {100 * $network / $report_total}] [expr {100 * $network / $cells}]]
