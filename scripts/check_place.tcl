source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/scripts/read_check_database.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# An exception's arguments with its objects by name.
proc describe {arguments} {
  lmap word $arguments {
    if {[catch {lmap object $word {sta::get_full_name $object}} names]} {
      if {[catch {lmap object $word {get_name $object}} names]} {
        set names $word
      }
    }
    expr {[llength $names] > 3 ? "{[lrange $names 0 2] ...}" : $names}
  }
}

# QUERIES AND EXCEPTIONS OF THE SDC
# While the mode's SDC is read, every object query must find something and
# every exception is kept, to be matched against paths afterwards. The
# wrappers avoid {*} because OpenSTA reads the calling command back as a
# list to report the SDC line.
set exceptions {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set call [linsert $args 0 ::checked_COMMAND]
    set found [uplevel 1 $call]
    if {![llength $found]} {
      fail "[info script]: COMMAND $args matches nothing"
    }
    return $found
  }]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    global exceptions
    lappend exceptions [list COMMAND $args]
    set call [linsert $args 0 ::checked_COMMAND]
    uplevel 1 $call
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                 set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::$command ""
  rename ::checked_$command ::$command
}

# CLOCK GATES HELD OPEN
# OpenSTA passes no clock edge through an integrated clock gate whose test
# enable is constant 1, which leaves the registers behind it untimed, while
# sign-off times them. The shift SDC takes the gates' SE as 0 for this, and a
# gate that the mode's SDC leaves disabled fails.
set report [file join $::env(REPORTS_DIR) disabled_edges_[file rootname [file tail $::env(CHECK_SDC)]].txt]
report_disabled_edges > $report
set stream [open $report]
set disabled [read $stream]
close $stream
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  if {[string first "$name CLK GCLK constant" $disabled] >= 0} {
    fail "clock gate $name passes no clock edge in [file tail $::env(CHECK_SDC)]"
  }
}

# An exception matches when the timer finds a path between its ends. A
# false path for hold alone leaves the setup path, which is looked up.
estimate_parasitics -placement
foreach exception $exceptions {
  lassign $exception command arguments
  set ends {}
  set delay max
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
      lappend ends $word [lindex $arguments [incr i]]
    } elseif {$word eq "-hold" && $command ne "set_false_path"} {
      set delay min
    }
  }
  if {![llength $ends]} {
    fail "$command [describe $arguments] names no end: a blanket exception"
    continue
  }
  if {[catch {find_timing_paths -path_delay $delay {*}$ends -group_path_count 1 -unique_paths_to_endpoint} paths] ||
      ![llength $paths]} {
    fail "$command [describe $arguments] matches no path"
  }
}

# UNRELATED CLOCKS
# Clocks from different pins, with their generated clocks, are unrelated.
# Every path between two of them must be bounded by an exception, which puts
# it in the path delay group, and never be timed as a clock-to-clock path.
set written [file join $::env(REPORTS_DIR) written_[file rootname [file tail $::env(CHECK_SDC)]].sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set family {}
set port_clock {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports \{?([^\]\}]+)\}?\]} $line -> name port]} {
    dict set family $name $name
    dict set port_clock $port $name
  } elseif {[regexp {^create_generated_clock -name (\S+) .*-source \[get_ports \{?([^\]\}]+)\}?\]} $line -> name port]} {
    dict set family $name $port
  }
}
close $stream
if {![dict size $family]} {
  fail "no clock read back from $written"
}
dict for {name source} $family {
  if {[dict exists $port_clock $source]} {
    dict set family $name [dict get $port_clock $source]
  }
}
dict for {from from_family} $family {
  dict for {to to_family} $family {
    if {$from_family eq $to_family} {
      continue
    }
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1 -format end
    set report [sta::redirect_string_end]
    foreach {whole group} [regexp -all -inline {max_delay/setup group ([^\n]+)} $report] {
      if {[string trim $group] ne "path delay"} {
        fail "paths from $from to $to are timed as clock paths (group $group), not bounded"
      }
    }
  }
}

# UNCONSTRAINED ENDPOINTS
set report [file join $::env(REPORTS_DIR) check_setup_[file rootname [file tail $::env(CHECK_SDC)]].txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set stream [open $report]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {[llength $lines] && [lindex $lines 0] ne ""} {
  fail "check_setup: [llength $lines] lines in $report, first: [lindex $lines 0]"
}

# MACROS
# Each macro is placed and fixed inside the core, R0 or MY, on the row and
# site grid, and clear of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  fail "no macro in the design"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, each
# supply net has block pins, and its grid is in one piece. Cells are not on
# the rails before detailed placement, so the grid is checked with its
# macros, taps and pins alone.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getBTerms]]} {
    fail "supply net [$net getName] has no block pin"
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "check_power_grid [$net getName]: $message"
  }
}

# SLACK BY PATH GROUP
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "check_place: passed with [file tail $::env(CHECK_SDC)]"
