set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

foreach library $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The kit has one set of extraction rules, so the final stage's extraction serves every corner.
read_spef $::env(VIEWS_SPEF)
file copy -force $::env(VIEWS_SPEF) $views/uplink_converter_$corner.spef

# FUNCTIONAL CONSTRAINTS
# The model is written from the SDC without driving cells, since write_timing_model would count the port driver into
# every arc.
set sdc [open $::env(VIEWS_SDC_FUNC)]
set text [read $sdc]
close $sdc
regsub -all -line {^set_driving_cell .*$} $text {} text
set derates [regexp -all -line -inline {^set_timing_derate .*$} $text]
if {![llength $derates]} {
  error "write_views: the functional constraints set no timing derate"
}
set stripped $views/func_no_drivers_$corner.sdc
set sdc [open $stripped w]
puts $sdc $text
close $sdc
set ::clock_tree_built 1
read_sdc $stripped
file delete $stripped
set_operating_conditions -analysis_type on_chip_variation

# TIMING MODEL
# write_timing_model sets the derates aside and keeps only the longest path to each output. Its arcs are therefore
# written again below from this session's own timing, and a second view takes the shortest path to each output.
set raw $views/uplink_converter_${corner}_raw.lib
write_timing_model -library_name uplink_converter_$corner $raw
set library [open $raw]
set model [read $library]
close $library
file delete $raw
if {![regexp {capacitive_load_unit \(1,fF\);} $model] || ![regexp {time_unit\s*: "1ps";} $model]} {
  error "write_views: the model is not in ps and fF"
}

# ARCS OF THE MODEL
# Each timing group becomes {pin related type {table {first last index values}}}, where first and last delimit the
# text of its values.
set arcs {}
set pin_capacitances {}
set starts [regexp -all -indices -inline {\n    pin\("[^"]+"\)} $model]
lappend starts [list [string length $model] {}]
foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
  set offset [lindex $start 0]
  set body [string range $model $offset [expr {[lindex $next 0] - 1}]]
  regexp {pin\("([^"]+)"\)} $body -> pin
  if {![regexp {\n      capacitance : ([0-9.]+);} $body -> capacitance]} {
    error "write_views: pin $pin has no capacitance in the model"
  }
  dict set pin_capacitances $pin $capacitance
  foreach group [regexp -all -indices -inline {\n      timing\(\) \{\n.*?\n      \}} $body] {
    set group_offset [expr {$offset + [lindex $group 0]}]
    set group_text [string range $body {*}$group]
    set related ""
    regexp {\n        related_pin : "([^"]+)";} $group_text -> related
    if {![regexp {\n        timing_type : (\S+);} $group_text -> type]} {
      error "write_views: a timing group of $pin has no timing_type"
    }
    set tables {}
    foreach table [regexp -all -indices -inline {\n        [a-z_]+\([^)]*\) \{\n[^\}]*\n        \}} $group_text] {
      set table_text [string range $group_text {*}$table]
      regexp {\n        ([a-z_]+)\(} $table_text -> name
      set index {}
      if {[regexp {index_1\("([^"]*)"\)} $table_text -> axis]} {
        set index [split [string map {" " ""} $axis] ,]
      }
      if {![regexp -indices {values\("([^"]*)"\)} $table_text -> span]} {
        error "write_views: table $name of $pin ($type) has no values"
      }
      lassign $span first last
      set first [expr {$group_offset + [lindex $table 0] + $first}]
      set last [expr {$group_offset + [lindex $table 0] + $last}]
      dict set tables $name [list $first $last $index [split [string range $model $first $last] ,]]
    }
    lappend arcs [list $pin $related $type $tables]
  }
}

# Clock pin of each clock that enters at a port, for the related pins of the arcs. The divided clocks stay inside.
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

# Worst margin of the arcs from one input, in the model's own terms: for setup the data delay less the clock latency
# plus the setup time, for hold the clock latency less the data delay plus the hold time. The data delay counts from
# the port, so the input delay that launches the path drops out.
proc input_margins {port} {
  global clock_ports
  set margins {}
  foreach rf {rise fall} {
    foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      set clock [$path_end target_clk]
      if {$clock eq "NULL" || ![dict exists $clock_ports [get_name $clock]]} {
        continue
      }
      set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
      set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set latency [$path_end target_clk_delay]
      if {[$path_end min_max] eq "max"} {
        set key [list [dict get $clock_ports [get_name $clock]] setup_$edge $rf]
        set margin [expr {($delay - $latency + [$path_end margin]) * 1e12}]
      } else {
        set key [list [dict get $clock_ports [get_name $clock]] hold_$edge $rf]
        set margin [expr {($latency - $delay + [$path_end margin]) * 1e12}]
      }
      if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
        dict set margins $key $margin
      }
    }
  }
  return $margins
}

# Margins of every input that the model has check arcs for. An input without an input delay on the arc's clock (a
# reset) gets one of 0 for the purpose, as write_timing_model gives it.
proc all_input_margins {} {
  global arcs clock_ports
  set found {}
  foreach arc $arcs {
    lassign $arc pin related type
    if {[string match {setup_*} $type] || [string match {hold_*} $type]} {
      dict lappend found $pin $related
    }
  }
  set result {}
  dict for {pin relateds} $found {
    set margins [input_margins $pin]
    foreach related [lsort -unique $relateds] {
      if {[llength [dict filter $margins key [list $related *]]]} {
        continue
      }
      dict for {clock port} $clock_ports {
        if {$port eq $related} {
          set_input_delay 0 -clock $clock -add_delay [get_ports $pin]
        }
      }
      set margins [input_margins $pin]
    }
    dict set result $pin $margins
  }
  return $result
}

# Earliest and latest arrival at an output after an edge of a clock at a port, in ps, as
# {related edge rf min|max} -> arrival.
proc output_arrivals {port} {
  global clock_ports
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set arrivals {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "write_views: path tag [$path tag] at $port not understood"
        }
        if {![dict exists $clock_ports $clock]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set key [list [dict get $clock_ports $clock] [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}] $rf $side]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        if {![dict exists $arrivals $key]} {
          dict set arrivals $key $time
        } else {
          dict set arrivals $key [tcl::mathfunc::$side $time [dict get $arrivals $key]]
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

# A table's value at a load, by straight lines between its points and past its ends, as OpenSTA reads it.
proc table_value {index values load} {
  if {![llength $index]} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# DERATED ARCS
# Setup and hold arcs take the worst margin with the SDC's derates, late data against the early clock for setup and
# the reverse for hold. Clock-to-output arcs are moved by one offset per table, so that at the port's load from the
# SDC they give the latest derated arrival (normal view) or the earliest (minimum view). The slope over the load is
# the model's own. OpenSTA adds the capacitance of the view's output pin, which is the wire inside the block, to the
# load that the top puts on it, so the table is read at the sum.
set margins [all_input_margins]
set edits {max {} min {}}
set changes {}
foreach arc $arcs {
  lassign $arc pin related type tables
  if {[regexp {^(setup|hold)_} $type -> check]} {
    foreach {name rf} {rise_constraint rise fall_constraint fall} {
      if {![dict exists $tables $name]} {
        continue
      }
      lassign [dict get $tables $name] first last index values
      set key [list $related $type $rf]
      if {![dict exists $margins $pin $key]} {
        error "write_views: no $check path from $pin ($rf) to $related, where the model has a $type arc"
      }
      set margin [dict get $margins $pin $key]
      foreach view {max min} {
        dict lappend edits $view [list $first $last [format %.5f $margin]]
      }
      dict lappend changes "$check margin" [list [expr {$margin - [lindex $values 0]}] $pin]
    }
  } elseif {$type in {rising_edge falling_edge}} {
    set port [get_ports $pin]
    set load [expr {[dict get $pin_capacitances $pin] + ([sta::port_ext_pin_cap $port max] + \
      [sta::port_ext_wire_cap $port max]) * 1e15}]
    set arrivals [output_arrivals $pin]
    foreach {name rf} {cell_rise rise cell_fall fall} {
      if {![dict exists $tables $name]} {
        continue
      }
      lassign [dict get $tables $name] first last index values
      set modelled [table_value $index $values $load]
      foreach view {max min} {
        set key [list $related $type $rf $view]
        if {![dict exists $arrivals $key]} {
          error "write_views: no $view arrival at $pin ($rf) after $related, where the model has a $type arc"
        }
        set offset [expr {[dict get $arrivals $key] - $modelled}]
        dict lappend edits $view [list $first $last [join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]]
        dict lappend changes "clock-to-output, [dict get {max normal min minimum} $view] view," [list $offset $pin]
      }
    }
  } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
    error "write_views: arc type $type at $pin is not handled"
  }
}

# The same margins with every derate at 1.0 must give back the model's own values, which shows that the margins
# above are the model's arcs with the derates added and nothing else.
foreach command $derates {
  regsub -all {(-early|-late)\s+[0-9.]+} $command {\1 1.0} command
  eval $command
}
set nominal [all_input_margins]
set worst 0.0
foreach arc $arcs {
  lassign $arc pin related type tables
  if {![regexp {^(setup|hold)_} $type]} {
    continue
  }
  foreach {name rf} {rise_constraint rise fall_constraint fall} {
    if {![dict exists $tables $name]} {
      continue
    }
    set key [list $related $type $rf]
    if {![dict exists $nominal $pin $key]} {
      error "write_views: no path from $pin ($rf) to $related without derates, where the model has a $type arc"
    }
    set deviation [expr {abs([dict get $nominal $pin $key] - [lindex [dict get $tables $name] 3 0])}]
    set worst [expr {max($worst, $deviation)}]
    if {$deviation > 0.01} {
      error [format "write_views: the %s margin of %s (%s) is %.3f ps without derates, %s ps in the model" $type $pin \
        $rf [dict get $nominal $pin $key] [lindex [dict get $tables $name] 3 0]]
    }
  }
}

foreach {view suffix} {max "" min _min} {
  set text $model
  foreach edit [lsort -integer -decreasing -index 0 [dict get $edits $view]] {
    set text [string replace $text [lindex $edit 0] [lindex $edit 1] [lindex $edit 2]]
  }
  if {![regsub {^library \(\S+\)} $text "library (uplink_converter_$corner$suffix)" text]} {
    error "write_views: the model does not start with its library name"
  }
  set library [open $views/uplink_converter_$corner$suffix.lib w]
  puts -nonewline $library $text
  close $library
}
foreach class [dict keys $changes] {
  set largest [lindex [lsort -real -decreasing -index 0 [lmap change [dict get $changes $class] {
    list [expr {abs([lindex $change 0])}] {*}$change}]] 0]
  puts [format "write_views %s: %d %s values written, largest change %+.1f ps at %s" $corner \
    [llength [dict get $changes $class]] $class [lindex $largest 1] [lindex $largest 2]]
}
puts [format "write_views %s: check arcs recomputed without derates within %.4f ps of write_timing_model" $corner $worst]

if {$corner ne "SS"} {
  exit
}

# ABSTRACT
# write_abstract_lef gives the outline and every pin as placed, and covers each occupied layer whole. Its cover is
# replaced: M1 to M8 are covered except the kept M7 stripes, which are the M7 routing obstructions of the power grid
# script and stay open for the top's buses. M9 holds only the supply pins, so the top can join its straps over them.
set abstract $views/uplink_converter_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set lef [open $abstract]
set text [read $lef]
close $lef
file delete $abstract
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text cover]} {
  error "write_views: no OBS section in the abstract from write_abstract_lef"
}

set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    error "write_views: M7 obstruction at x [expr {double([$box xMin]) / $dbu}] is not full height"
  }
  lappend stripes [list [$box xMin] [$box xMax]]
}
if {![llength $stripes]} {
  error "write_views: the database holds no M7 routing obstruction, so no kept stripe is known"
}

# The block's M7 wires keep the layer's spacing from each stripe, so the cover stops one spacing short of it. Drawn
# up to the stripe, it would cost the top the outer track on each side.
set spacing [[[ord::get_db_tech] findLayer M7] getSpacing]
set m7_rects {}
set x [$die xMin]
foreach stripe [lsort -integer -index 0 $stripes] {
  lassign $stripe low high
  set low [expr {$low - $spacing}]
  set high [expr {$high + $spacing}]
  if {$low > $x} {
    lappend m7_rects [format "%.3f %.3f %.3f %.3f" [expr {double($x - [$die xMin]) / $dbu}] 0 \
      [expr {double($low - [$die xMin]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
  set x [expr {max($x, $high)}]
}
if {$x < [$die xMax]} {
  lappend m7_rects [format "%.3f %.3f %.3f %.3f" [expr {double($x - [$die xMin]) / $dbu}] 0 \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

set obs "\n  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append obs "    LAYER $layer ;\n      RECT $die_rect ;\n"
}
append obs "    LAYER M7 ;\n"
foreach rect $m7_rects {
  append obs "      RECT $rect ;\n"
}
append obs "    LAYER M8 ;\n      RECT $die_rect ;\n  END\n"
set lef [open $views/uplink_converter.lef w]
puts -nonewline $lef [string replace $text {*}$cover $obs]
close $lef
puts "write_views: [llength $stripes] kept M7 stripes left open in the abstract"

# NETLIST AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $views/uplink_converter.v

# The scan port constraints are written into each mode's file, so that the file stands alone beside the netlist.
foreach mode {func shift} {
  set sdc [open $::env(VIEWS_SDC_[string toupper $mode])]
  set text [read $sdc]
  close $sdc
  set sdc [open $::env(VIEWS_SDC_SCAN)]
  set scan [read $sdc]
  close $sdc
  if {![regsub -line {^source .*scan_ports\.sdc.*$} $text [string map {\\ \\\\ & \\&} $scan] text]} {
    error "write_views: the $mode constraints do not source the scan port constraints"
  }
  set sdc [open $views/uplink_converter_$mode.sdc w]
  puts -nonewline $sdc $text
  close $sdc
}
