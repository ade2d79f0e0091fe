set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : ""}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set label "clock_tree $mode $corner"
set failures 0
set items 0

proc verdict {passed item figure} {
  global failures items label
  incr items
  if {!$passed} {
    incr failures
  }
  puts [format "%s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $label $item $figure]
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Figures that rest on a macro clock pin are marked, since the SRAM timing
# views are typical only.
proc estimate {args} {
  global sink_kind
  foreach pin $args {
    set name [get_full_name $pin]
    if {[dict exists $sink_kind $name] && [dict get $sink_kind $name] eq "macro"} {
      return estimate
    }
  }
  return ""
}

# Any error below, a missing file or setting included, ends the run as a
# failure rather than as a partial report.
if {[catch {

# LIMITS
set insertion_cap [dict create \
  core_clk [expr {[info exists ::env(CHECK_CORE_CAP_PS)] ? $::env(CHECK_CORE_CAP_PS) : 350}] \
  clk_h [expr {[info exists ::env(CHECK_DIVIDED_CAP_PS)] ? $::env(CHECK_DIVIDED_CAP_PS) : 420}] \
  clk_q [expr {[info exists ::env(CHECK_DIVIDED_CAP_PS)] ? $::env(CHECK_DIVIDED_CAP_PS) : 420}]]
set skew_limit [expr {[info exists ::env(CHECK_SKEW_PS)] ? $::env(CHECK_SKEW_PS) : 80}]
set synchronous {core_clk clk_h clk_q}

# DESIGN, CORNER AND MODE
if {$mode eq "" || $corner eq ""} {
  error "CHECK_MODE and CHECK_CORNER must both be set"
}
if {$corner ni $::env(CORNERS)} {
  error "corner $corner is not one of the flow's corners ($::env(CORNERS))"
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(PROJECT_DIR)/constraints/$mode.sdc"}]
foreach file [list $::env(CHECK_ODB) $sdc_file {*}$::env([string toupper $corner]_LIB_FILES)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $sdc_file

# The SPEF is read after the SDC, because a load set after the parasitics is
# not timed until they are read again.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    error "cannot read $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
  # As the tree stage estimates them, clock wires on M5.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

foreach name $synchronous {
  if {![llength [get_clocks -quiet $name]]} {
    error "clock $name is not defined in $sdc_file"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

# CLOCK GATES HELD OPEN
# OpenSTA passes no edge through a clock gate whose enable is held at 1 (by
# scan_en in shift), which leaves every register behind it without a clock.
# The case analysis on the ports that hold a gate open is removed for this
# report, since an open gate's clock delay does not depend on its enable.
set freed {}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_names {}
foreach gate $gates {
  dict set gate_names [get_full_name $gate] 1
}
if {[llength $gates]} {
  foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
      if {[$start is_top_level_port] && [sta::pin_case_logic_value $start] eq "1"} {
        dict set freed [get_full_name $start] 1
      }
    }
  }
}
foreach port [dict keys $freed] {
  unset_case_analysis [get_ports $port]
}

# Arrivals are searched on demand, so the slack search runs once first.
report_worst_slack -max -digits 1

# SINKS
# Register and macro clock pins, each with the edge that its checks and
# outputs use. Output pins and checked data pins are mapped back to their
# clock pin for the crossings. A clock gate's CLK pin is left out: the gate
# is a tree cell, and its enable checks would make a path into the enable
# count as a crossing.
set candidates [sta::all_registers -clock_pins]
set macro_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach master $macro_masters {
  lappend candidates {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"]
}

set sinks {}
set sink_kind {}
set launch_pin {}
set capture_pins {}
set unclocked {}
foreach pin [lsort -unique $candidates] {
  set inst [$pin instance]
  if {[dict exists $gate_names [get_full_name $inst]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edges {}
  set outputs {}
  set checked {}
  set iterator [$vertex out_edge_iterator]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      lappend outputs [$edge to_pin]
    } elseif {$role in {setup hold recovery removal}} {
      lappend checked [$edge to_pin]
    } else {
      continue
    }
    foreach arc [$edge timing_arcs] {
      lappend edges [$arc from_edge_name]
    }
  }
  $iterator finish
  if {![llength $edges]} {
    continue
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "[get_full_name $pin] is clocked on both edges"
  }

  # Late and early latency of the active edge for each clock that reaches
  # the pin, counted from that clock's edge at its source port.
  set latency {}
  foreach side {max min} {
    set paths [$vertex path_iterator [lindex $edges 0] $side]
    while {[$paths has_next]} {
      set path [$paths next]
      # A generated clock's source latency is searched with tags of its
      # own (genclk), which are no arrival at this pin.
      if {[regexp {^\d+ \S+ [v^](?:min|max) (?:unclocked |\S+ [v^] \(genclk\) )} [$path tag]]} {
        continue
      }
      if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
        error "unparsed arrival tag at [get_full_name $pin]: [$path tag]"
      }
      if {$kind ne "prop"} {
        error "clock $name reaches [get_full_name $pin] as an ideal clock"
      }
      set time [expr {[$path arrival] - [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {![dict exists $latency $name $side]} {
        dict set latency $name $side $time
      } else {
        dict set latency $name $side [tcl::mathfunc::$side [dict get $latency $name $side] $time]
      }
    }
    $paths finish
  }
  if {![dict size $latency]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set kind [expr {[get_property $inst ref_name] in $macro_masters ? "macro" : "register"}]
  dict for {name times} $latency {
    dict set sinks $name $pin [list [dict get $times max] [dict get $times min] $kind]
  }
  dict set sink_kind [get_full_name $pin] $kind
  foreach output $outputs {
    dict set launch_pin $output $pin
  }
  foreach data $checked {
    dict lappend capture_pins $data $pin
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] clock pins have no clock, first [lindex $unclocked 0]"
}

# CLOCK SLEW LIMIT
# OpenSTA returns no clock's max_transition by command, so the constraints
# are written out and the -clock_path limits read back from that copy.
set written [file tempfile written_sdc .sdc]
close $written
write_sdc -digits 4 $written_sdc
set channel [open $written_sdc]
set written_lines [split [string map [list "\\\n" " "] [read $channel]] "\n"]
close $channel
file delete $written_sdc
set slew_limit {}
foreach line $written_lines {
  if {![string match "set_max_transition *" $line] || [string first "-clock_path" $line] < 0} {
    continue
  }
  if {![regexp {^set_max_transition\s+(.*?)\s+\[get_clocks\s+(.*)\]\s*$} $line -> options names]} {
    error "unparsed clock slew limit: $line"
  }
  set value [lindex $options end]
  if {![string is double -strict $value]} {
    error "unparsed clock slew limit: $line"
  }
  foreach name [join [string map {"{" "" "}" ""} $names]] {
    set limit [sta::time_ui_sta $value]
    if {[dict exists $slew_limit $name]} {
      set limit [expr {min($limit, [dict get $slew_limit $name])}]
    }
    dict set slew_limit $name $limit
  }
}
set default_slew_limit [expr {([info exists ::env(CHECK_CLOCK_SLEW_PS)] ? $::env(CHECK_CLOCK_SLEW_PS) : 80) * 1e-12}]

# CLOCK NETWORK PINS
# Every leaf pin on OpenSTA's clock network: buffer, inverter and gate
# inputs and outputs, and register and macro clock pins. Each pin counts for
# the clocks that arrive there as clocks; a pin that no clock reaches in this
# mode, such as an unselected mux input, counts for the clocks whose network
# it is on.
set network_pins {}
set network_pin_objects {}
set untimed_pins 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set clocks {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set tag [[$paths next] tag]
        if {[regexp {^\d+ \S+ [v^](?:min|max) (\S+) [v^] \(clock (?:prop|ideal)\)} $tag -> name]} {
          dict set clocks $name 1
        }
      }
      $paths finish
    }
  }
  if {![dict size $clocks]} {
    incr untimed_pins
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_name $clock] 1
    }
  }
  set rise 0.0
  set fall 0.0
  foreach vertex [$pin vertices] {
    set rise [expr {max($rise, [$vertex slew rise max])}]
    set fall [expr {max($fall, [$vertex slew fall max])}]
  }
  if {$rise <= 0.0 || $fall <= 0.0} {
    error "no slew at clock network pin [get_full_name $pin]"
  }
  set name [get_full_name $pin]
  set cell [get_property [$pin instance] ref_name]
  if {[dict exists $sink_kind $name]} {
    set kind [dict get $sink_kind $name]
  } elseif {$cell in $macro_masters} {
    set kind macro
  } elseif {[string match ICG* $cell]} {
    set kind gate
  } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
    set kind buffer
  } elseif {[string match INV* $cell] || [string match CKINV* $cell]} {
    set kind inverter
  } else {
    set kind cell
  }
  foreach clock [dict keys $clocks] {
    dict lappend network_pins $clock [list [expr {max($rise, $fall)}] $rise $fall $kind $cell $name]
  }
  dict set network_pin_objects $name $pin
}

dict for {name pins} $sinks {
  if {![dict exists $network_pins $name]} {
    error "clock $name has sinks but no pin on its clock network"
  }
  set traced {}
  foreach entry [dict get $network_pins $name] {
    dict set traced [lindex $entry 5] 1
  }
  foreach pin [dict keys $pins] {
    if {![dict exists $traced [get_full_name $pin]]} {
      error "clock pin [get_full_name $pin] of $name is missing from the traced clock network"
    }
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![dict exists $network_pins [get_name $clock]]} {
    error "clock [get_name $clock] has no pin on the clock network"
  }
}

# REPORT
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/clock_tree_${mode}_${corner}.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Clock tree report, mode $mode, corner $corner"
puts $report "Database $::env(CHECK_ODB)"
puts $report "Constraints $sdc_file, parasitics $parasitics"
puts $report "Latency is the late arrival of the active edge at the clock pin, with the mode's derates, from the clock's edge at its source port."
puts $report "Case analysis removed to open the clock gates: [expr {[dict size $freed] ? [dict keys $freed] : "none"}]"
puts $report "Clock gates ([llength $gates]) are no sinks, and a path into a gate's enable makes no crossing."
puts $report "Figures marked estimate rest on an SRAM macro clock pin, whose timing view is typical only."
puts $report ""

# INSERTION AND SKEW PER CLOCK
puts $report [format "%-10s %-9s %6s %9s %9s %9s %9s %9s  %s" clock sinks count "min ps" "max ps" "mean ps" "early min" "skew ps" note]
foreach name [lsort [dict keys $sinks]] {
  foreach kind {register macro all} {
    set late {}
    set early {}
    dict for {pin times} [dict get $sinks $name] {
      if {$kind eq "all" || [lindex $times 2] eq $kind} {
        lappend late [list [lindex $times 0] $pin]
        lappend early [list [lindex $times 1] $pin]
      }
    }
    if {![llength $late]} {
      continue
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] low low_pin
    lassign [lindex $late end] high high_pin
    lassign [lindex [lsort -real -index 0 $early] 0] first first_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $late {lindex $entry 0}]] / [llength $late]}]
    set note [expr {$kind eq "macro" ? "estimate" : [estimate $low_pin $high_pin $first_pin]}]
    puts $report [format "%-10s %-9s %6d %9s %9s %9s %9s %9s  %s" $name $kind [llength $late] [ps $low] [ps $high] \
      [ps $mean] [ps $first] [ps [expr {$high - $low}]] $note]
    if {$kind eq "all"} {
      dict set spread $name [list $low $high $low_pin $high_pin]
    }
  }
}
puts $report ""

foreach name $synchronous {
  if {![dict exists $sinks $name]} {
    error "clock $name reaches no register or macro"
  }
}
foreach name [lsort [dict keys $sinks]] {
  lassign [dict get $spread $name] low high low_pin high_pin
  if {$corner eq "slow" && [dict exists $insertion_cap $name]} {
    set cap [dict get $insertion_cap $name]
    set note [expr {[estimate $high_pin] ne "" ? ", estimate: latest sink is macro pin [get_full_name $high_pin]" : ""}]
    verdict [expr {$high * 1e12 <= $cap}] "insertion $name" "[ps $high] ps (cap $cap ps)$note"
  }
  set note [expr {[estimate $low_pin $high_pin] ne "" ? ", estimate: earliest or latest sink is a macro pin" : ""}]
  verdict [expr {($high - $low) * 1e12 <= $skew_limit}] "skew $name" "[ps [expr {$high - $low}]] ps (limit $skew_limit ps)$note"
}

# CROSSINGS
# A crossing from A to B exists where a register or macro of A reaches a
# checked pin of one of B's. Its skew is taken over every sink that takes
# part, launching on A or capturing on B.
puts $report [format "%-8s %-8s %7s %8s %9s %9s %9s  %s" from to launch capture "earliest" "latest" "skew ps" "earliest and latest sink"]
set crossings 0
set crossing_figures {}
foreach from $synchronous {
  set outputs {}
  dict for {output pin} $launch_pin {
    if {[dict exists $sinks $from $pin]} {
      lappend outputs $output
    }
  }
  set endpoints [expr {[llength $outputs] ? [get_fanout -from $outputs -endpoints_only -flat] : {}}]
  foreach to $synchronous {
    if {$to eq $from} {
      continue
    }
    set captures {}
    set reached {}
    foreach endpoint $endpoints {
      if {![dict exists $capture_pins $endpoint]} {
        continue
      }
      foreach pin [dict get $capture_pins $endpoint] {
        if {[dict exists $sinks $to $pin]} {
          dict set captures $pin 1
          lappend reached $endpoint
        }
      }
    }
    if {![llength $reached]} {
      continue
    }
    set launches {}
    foreach start [get_fanin -to [lsort -unique $reached] -startpoints_only -flat] {
      if {[dict exists $sinks $from $start]} {
        dict set launches $start 1
      } elseif {[dict exists $launch_pin $start] && [dict exists $sinks $from [dict get $launch_pin $start]]} {
        dict set launches [dict get $launch_pin $start] 1
      }
    }
    if {![dict size $launches]} {
      error "crossing $from to $to: no launching sink found behind [llength $reached] endpoints"
    }

    set earliest {}
    set latest {}
    foreach {clock set} [list $from $launches $to $captures] {
      foreach pin [dict keys $set] {
        set time [lindex [dict get $sinks $clock $pin] 0]
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
          set earliest [list $time $pin]
        }
        if {$latest eq "" || $time > [lindex $latest 0]} {
          set latest [list $time $pin]
        }
      }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set note [estimate [lindex $earliest 1] [lindex $latest 1]]
    puts $report [format "%-8s %-8s %7d %8d %9s %9s %9s  %s %s %s" $from $to [dict size $launches] [dict size $captures] \
      [ps [lindex $earliest 0]] [ps [lindex $latest 0]] [ps $skew] [get_full_name [lindex $earliest 1]] \
      [get_full_name [lindex $latest 1]] $note]
    lappend crossing_figures "$from $to [ps $skew] [get_full_name [lindex $earliest 1]] [get_full_name [lindex $latest 1]]"
    verdict [expr {$skew * 1e12 <= $skew_limit}] "crossing $from to $to" \
      "[ps $skew] ps over [dict size $launches] + [dict size $captures] sinks (limit $skew_limit ps)[expr {$note ne "" ? ", estimate: earliest or latest sink is a macro pin" : ""}]"
    incr crossings
  }
}
# The divided clocks exchange data with core_clk in the functional mode, so
# finding no crossing there means the graph was not traced.
if {$mode eq "func" && !$crossings} {
  error "no crossing found among $synchronous"
}
puts $report ""

# CLOCK SLEW
# The worst of the rising and falling max slew at each pin, against the
# clock's -clock_path limit at both corners. Top-level clock ports are left
# out, since their slew is the driving cell's that the SDC assumes.
puts $report "Clock slew is the worst of rise and fall (max) at every leaf pin of the clock network; clock source ports are not measured."
puts $report "$untimed_pins of these pins take no clock in this mode and are held to the limit of the clocks whose network they are on."
puts $report [format "%-10s %6s %9s %9s %6s  %-30s %s" clock pins "worst ps" "limit ps" over "limit from" "worst pin"]
set worst_pins {}
set kind_counts {}
foreach name [lsort [dict keys $network_pins]] {
  set pins [lsort -real -decreasing -index 0 [dict get $network_pins $name]]
  if {[dict exists $slew_limit $name]} {
    set limit [dict get $slew_limit $name]
    set source "set_max_transition -clock_path"
  } else {
    set limit $default_slew_limit
    set source "CHECK_CLOCK_SLEW_PS, the SDC sets none"
  }
  set over [llength [lmap entry $pins {expr {[lindex $entry 0] > $limit ? 1 : [continue]}}]]
  lassign [lindex $pins 0] worst rise fall kind cell pin
  set note [expr {$kind eq "macro" ? ", estimate: macro clock pin" : ""}]
  puts $report [format "%-10s %6d %9s %9s %6d  %-30s %s%s" $name [llength $pins] [ps $worst] [ps $limit] $over $source $pin \
    [expr {$kind eq "macro" ? " estimate" : ""}]]
  verdict [expr {$worst <= $limit}] "slew $name" \
    "[ps $worst] ps at $pin ($cell), $over of [llength $pins] pins over (limit [ps $limit] ps from $source)$note"
  dict set worst_pins $name [lrange $pins 0 9]
  set kinds {}
  foreach entry $pins {
    dict incr kinds [lindex $entry 3]
  }
  dict set kind_counts $name $kinds
}
puts $report ""
dict for {name kinds} $kind_counts {
  puts $report "$name pins by kind: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
}
puts $report ""

puts $report [format "%-10s %9s %9s %9s %-8s %-26s %-8s %s" clock "slew ps" "rise ps" "fall ps" kind cell note pin]
foreach name [lsort [dict keys $worst_pins]] {
  foreach entry [dict get $worst_pins $name] {
    lassign $entry worst rise fall kind cell pin
    puts $report [format "%-10s %9s %9s %9s %-8s %-26s %-8s %s" $name [ps $worst] [ps $rise] [ps $fall] $kind $cell \
      [expr {$kind eq "macro" ? "estimate" : ""}] $pin]
  }
}
puts $report ""

# SINK LIST
puts $report [format "%-10s %-8s %9s %9s  %-8s %s" clock kind "late ps" "early ps" note pin]
foreach name [lsort [dict keys $sinks]] {
  dict for {pin times} [dict get $sinks $name] {
    puts $report [format "%-10s %-8s %9s %9s  %-8s %s" $name [lindex $times 2] [ps [lindex $times 0]] [ps [lindex $times 1]] \
      [expr {[lindex $times 2] eq "macro" ? "estimate" : ""}] [get_full_name $pin]]
  }
}
close $report
puts "Report: $report_file"

# FIGURES FOR THE ECO
# With CHECK_FIGURES set, the figures above and every clock network pin with
# its slew, direction and net go to a file of one record a line, which the
# ECO's clock judge (scripts/eco_clock_judge.py) compares across databases.
if {[info exists ::env(CHECK_FIGURES)] && $::env(CHECK_FIGURES) ne ""} {
  set figures [open $::env(CHECK_FIGURES) w]
  puts $figures "mode $mode corner $corner"
  foreach name [lsort [dict keys $spread]] {
    lassign [dict get $spread $name] low high low_pin high_pin
    puts $figures "insertion $name [ps $high] [get_full_name $high_pin]"
    puts $figures "skew $name [ps [expr {$high - $low}]] [get_full_name $low_pin] [get_full_name $high_pin]"
  }
  foreach entry $crossing_figures {
    puts $figures "crossing $entry"
  }
  set written_pins {}
  dict for {name pins} $network_pins {
    foreach entry $pins {
      lassign $entry worst rise fall kind cell pin
      puts $figures "slew $name [ps $worst] $pin"
      if {![dict exists $written_pins $pin]} {
        dict set written_pins $pin 1
        set sta_pin [dict get $network_pin_objects $pin]
        set net [$sta_pin net]
        puts $figures "pin $pin [get_property $sta_pin direction] [expr {$net ne "NULL" ? [get_full_name $net] : "-"}] $kind"
      }
    }
  }
  puts $figures "end"
  close $figures
  puts "Figures: $::env(CHECK_FIGURES)"
}

} message]} {
  puts "FAIL $label: $message"
  exit 1
}

if {!$items} {
  puts "FAIL $label: nothing was measured"
  exit 1
}
if {$failures} {
  puts "clock_tree $mode $corner: FAIL, $failures of $items items missed"
  exit 1
}
puts "clock_tree $mode $corner: PASS, $items items"
