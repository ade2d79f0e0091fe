set corner $::env(CHECK_CORNER)
set check $::env(CHECK_DIR)
set views $::env(VIEWS_DIR)
set tolerance 25.0 ;# ps, port slack of the view against the flat block
file mkdir $check

foreach library $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]) {
  read_liberty $library
}
set_operating_conditions -analysis_type on_chip_variation

# Worst setup and hold slack of the paths that start or end at a port, or "none".
proc port_slacks {port direction} {
  set slacks {}
  foreach {check side} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    }
    set worst none
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks $check $worst
  }
  return $slacks
}

if {$::env(CHECK_ROLE) eq "flat"} {
  # FLAT BLOCK
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC_FUNC)

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] \
          [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
  }
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}]]
    }
  }

  # Budgets as the SDC set them, each moved from its reference register to the clock port by that register's clock
  # arrival, late for a max delay and early for a min delay, as the flat block times them. The top applies the budgets
  # from the mean arrival, of which the reference register is the nearest one.
  set port_clocks {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      dict set port_clocks [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }
  }
  set written $check/flat_$corner.sdc
  write_sdc -no_timestamp $written
  set sdc [open $written]
  set lines [split [read $sdc] "\n"]
  close $sdc
  # The wrapper's own drivers take the block's derates. The view is left at 1.0, because its arcs already carry them.
  set wrapper_sdc ""
  foreach line $lines {
    if {[regexp {^set_timing_derate -(early|late) \S+$} $line]} {
      append wrapper_sdc "$line\n"
    }
  }
  append wrapper_sdc "set_timing_derate -cell_delay -early 1.0 \[get_lib_cells */uplink_converter\]\n"
  append wrapper_sdc "set_timing_derate -cell_delay -late 1.0 \[get_lib_cells */uplink_converter\]\n"
  set budgets {}
  set internal {}
  foreach line $lines {
    if {[regexp {^create_clock .*-name (\S+) } $line -> clock] && [dict exists $port_clocks $clock]} {
      append wrapper_sdc "$line\n"
    } elseif {[regexp {^set_clock_uncertainty \S+ \S+ (\S+)$} $line -> clock] && [dict exists $port_clocks $clock]} {
      append wrapper_sdc "$line\n"
    } elseif {[regexp {^(set_load|set_driving_cell) .*\[get_ports } $line]} {
      append wrapper_sdc "$line\n"
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$} \
                 $line -> kind value clock flags port]} {
      if {![dict exists $port_clocks $clock]} {
        dict set internal $port $clock
        continue
      }
      set reference ""
      regexp {\-reference_pin \[get_pins \{([^\}]*)\}\] } $flags -> reference
      regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $flags {} flags
      set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
      if {![llength $sides]} {
        set sides {-max -min}
      }
      regsub -all {\-(min|max) } $flags {} flags
      foreach side $sides {
        set arrival 0.0
        if {$reference ne ""} {
          set arrival [get_property [get_pins $reference] [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
        }
        set moved [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        append wrapper_sdc [format "set_%s_delay %.3f -clock %s %s %s\[get_ports {%s}\]\n" $kind $moved $clock $side \
          $flags $port]
      }
      dict set budgets $port $kind
    }
  }
  append wrapper_sdc "set_propagated_clock \[all_clocks\]\n"

  set slacks {}
  dict for {port kind} $budgets {
    dict set slacks $port [port_slacks $port $kind]
  }

  set data [open $check/flat_$corner.tcl w]
  puts $data [list set flat_die [list [$die dx] [$die dy]]]
  puts $data [list set flat_pins $pins]
  puts $data [list set flat_stripes $stripes]
  puts $data [list set flat_clocks $port_clocks]
  puts $data [list set flat_internal $internal]
  puts $data [list set flat_slacks $slacks]
  puts $data [list set wrapper_sdc $wrapper_sdc]
  close $data
  puts "check_views $corner: flat block timed, [dict size $slacks] ports with a budget"
  exit
}

# VIEWS IN A WRAPPER
source $check/flat_$corner.tcl
set failures 0
proc fail {message} {
  global failures corner
  puts "FAIL check_views $corner $message"
  incr failures
}

read_lef $::env(TECH_LEF)
read_lef $views/uplink_converter.lef
# The normal view times setup and the minimum view hold, as the top reads them.
read_liberty -max $views/uplink_converter_$corner.lib
read_liberty -min $views/uplink_converter_${corner}_min.lib
set master [[ord::get_db] findMaster uplink_converter]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# OUTLINE AND PINS
if {[$master getWidth] != [lindex $flat_die 0] || [$master getHeight] != [lindex $flat_die 1]} {
  fail "outline: [$master getWidth] x [$master getHeight] in the LEF, $flat_die in the database (dbu)"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict lappend supplies [$mterm getName] $shape
      } else {
        dict lappend lef_pins [$mterm getName] $shape
      }
    }
  }
}
set ports {}
foreach pin $flat_pins {
  lassign $pin name direction layer x0 y0 x1 y1
  dict set ports $name $direction
  if {![dict exists $lef_pins $name]} {
    fail "pin $name: missing from the LEF"
  } elseif {[list $layer $x0 $y0 $x1 $y1] ni [dict get $lef_pins $name]} {
    fail "pin $name: $layer ($x0 $y0 $x1 $y1) in the database, [dict get $lef_pins $name] in the LEF"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $ports $name]} {
    fail "pin $name: in the LEF but not a port of the database"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    fail "supply $supply: no pin in the LEF"
    continue
  }
  foreach shape [dict get $supplies $supply] {
    if {[lindex $shape 0] ne "M9"} {
      fail "supply $supply: a pin shape on [lindex $shape 0]"
    }
  }
}

# OBSTRUCTIONS
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend covered $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $flat_die width height
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
  if {![dict exists $covered $layer] || [list 0 0 $width $height] ni [dict get $covered $layer]} {
    fail "obstruction $layer: the die is not covered whole"
  }
}
if {[dict exists $covered M9]} {
  fail "obstruction M9: covered, where only the supply pins may stand"
}
# Each gap in the M7 cover holds one kept stripe and at most a spacing on either side of it.
set rects [lsort -integer -index 0 [expr {[dict exists $covered M7] ? [dict get $covered M7] : {}}]]
set edges [list 0]
foreach rect $rects {
  lassign $rect x0 y0 x1 y1
  if {$y0 != 0 || $y1 != $height} {
    fail "obstruction M7: a rectangle from x [expr {double($x0) / $dbu}] um is not full height"
  }
  lappend edges $x0 $x1
}
lappend edges $width
set gaps {}
foreach {low high} $edges {
  if {$high > $low} {
    lappend gaps [list $low $high]
  }
}
set spacing [[[ord::get_db_tech] findLayer M7] getSpacing]
if {![llength $flat_stripes] || [llength $gaps] != [llength $flat_stripes]} {
  fail "obstruction M7: [llength $gaps] openings for [llength $flat_stripes] kept stripes"
} else {
  foreach gap $gaps stripe [lsort -integer -index 0 $flat_stripes] {
    lassign $gap low high
    lassign $stripe kept_low kept_high
    if {$low > $kept_low || $high < $kept_high || $kept_low - $low > $spacing || $high - $kept_high > $spacing} {
      fail "obstruction M7: opening [expr {double($low) / $dbu}] to [expr {double($high) / $dbu}] um for the stripe\
        [expr {double($kept_low) / $dbu}] to [expr {double($kept_high) / $dbu}] um"
    }
  }
}

# LIBERTY PINS
# Both views must have the same pins and arcs, or OpenSTA pairs the wrong arcs between them.
set arc_lists {}
foreach file [list uplink_converter_$corner.lib uplink_converter_${corner}_min.lib] {
  set library [open $views/$file]
  set text [read $library]
  close $library
  set lib_pins {}
  set starts [regexp -all -indices -inline {\n    pin\("[^"]+"\)} $text]
  lappend starts [list [string length $text] {}]
  foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set body [string range $text [lindex $start 0] [expr {[lindex $next 0] - 1}]]
    regexp {pin\("([^"]+)"\)} $body -> name
    dict set lib_pins $name $body
  }
  dict for {name direction} $ports {
    if {![dict exists $lib_pins $name]} {
      fail "liberty $file $name: no pin"
    } elseif {![regexp {\n\s*capacitance : [0-9.]+;} [dict get $lib_pins $name]]} {
      fail "liberty $file $name: no capacitance"
    }
  }
  set arcs {}
  dict for {name body} $lib_pins {
    if {![dict exists $ports $name] && $name ni [dict keys $supplies]} {
      fail "liberty $file $name: a pin that the block does not have"
    }
    foreach group [regexp -all -inline {\n      timing\(\) \{\n.*?\n      \}} $body] {
      set related ""
      regexp {related_pin : "([^"]+)";} $group -> related
      if {![regexp {timing_type : (\S+);} $group -> type]} {
        fail "liberty $file $name: a timing group without timing_type"
        continue
      }
      lappend arcs [list $name $related $type]
    }
  }
  if {[regexp {timing_type : combinational} $text]} {
    fail "liberty $file: a combinational arc from port to port"
  }
  foreach clock [dict keys $flat_clocks] {
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![dict exists $lib_pins $clock] || ![string match "*timing_type : $type;*" [dict get $lib_pins $clock]]} {
        fail "liberty $file $clock: no $type"
      }
    }
  }
  lappend arc_lists [lsort $arcs]
}
lassign $arc_lists normal minimum
foreach arc $normal {
  if {$arc ni $minimum} {
    fail "liberty: arc [lindex $arc 2] of [lindex $arc 0] from [lindex $arc 1] in the normal view only"
  }
}
foreach arc $minimum {
  if {$arc ni $normal} {
    fail "liberty: arc [lindex $arc 2] of [lindex $arc 0] from [lindex $arc 1] in the minimum view only"
  }
}

# WRAPPER
set widths {}
dict for {name direction} $ports {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict set widths $base [expr {max($index + 1, [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}])}]
    dict set directions $base $direction
  } else {
    dict set widths $name 0
    dict set directions $name $direction
  }
}
set netlist [open $check/wrapper_$corner.v w]
puts $netlist "module uplink_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  puts $netlist "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $netlist "  uplink_converter u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $check/wrapper_$corner.v
link_design uplink_wrapper
set sdc [open $check/wrapper_$corner.sdc w]
puts $sdc $wrapper_sdc
close $sdc
read_sdc $check/wrapper_$corner.sdc

# PORT SLACK
set compared 0
set largest {setup {0.0 none} hold {0.0 none}}
dict for {port flat} $flat_slacks {
  set view [port_slacks $port [dict get $ports $port]]
  foreach check {setup hold} {
    set expected [dict get $flat $check]
    set found [dict get $view $check]
    if {$expected eq "none" && $found eq "none"} {
      puts "check_views $corner $check $port: no $check path, flat or in the view"
      continue
    }
    if {$expected eq "none" || $found eq "none"} {
      fail "$check $port: [expr {$expected eq "none" ? "no path" : [format "%.1f ps" $expected]}] flat,\
        [expr {$found eq "none" ? "no path" : [format "%.1f ps" $found]}] in the view"
      continue
    }
    set difference [expr {$found - $expected}]
    if {abs($difference) > abs([lindex [dict get $largest $check] 0])} {
      dict set largest $check [list $difference $port]
    }
    incr compared
    puts [format "check_views %s %s %-22s flat %9.1f view %9.1f difference %6.1f ps" $corner $check $port \
      $expected $found $difference]
    if {abs($difference) > $tolerance} {
      fail [format "%s %s: %.1f ps flat, %.1f ps in the view (tolerance %.1f ps)" $check $port $expected $found $tolerance]
    }
  }
}
dict for {port clock} $flat_internal {
  puts "check_views $corner: $port is timed against $clock inside the block, which the view keeps inside; not compared"
}
dict for {clock mean} $flat_clocks {
  puts [format "check_views %s: %s mean register arrival %.1f ps (flat)" $corner $clock $mean]
}
if {$compared == 0} {
  fail "no port slack was compared"
}
set summary [format "%d slacks compared, largest difference %+.1f ps in setup (%s) and %+.1f ps in hold (%s),\
  tolerance %.1f ps" $compared {*}[dict get $largest setup] {*}[dict get $largest hold] $tolerance]
if {$failures} {
  puts "check_views $corner: FAIL, $failures items, $summary"
  exit 1
}
puts "check_views $corner: PASS, $summary"
