# For each cell named in PROBE_CELLS (database names, brackets escaped as the
# router prints them), the nearest cell whose name matches PROBE_NEW (default
# eco_hold_*) in PROBE_ODB, and the preferred access points and wire of each of
# the cell's signal pins. Run with `openroad -no_init -exit` (record flow-7).
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern [expr {[info exists ::env(PROBE_NEW)] ? $::env(PROBE_NEW) : "eco_hold_*"}]
set new {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    lappend new $inst
  }
}
puts "pin_access_probe: [llength $new] cells match $pattern"
foreach name $::env(PROBE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pin_access_probe: no cell $name"
  }
  set box [$inst getBBox]
  set best ""
  set nearest ""
  foreach cell $new {
    set other [$cell getBBox]
    set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
    set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
    set distance [expr {($dx + $dy) / double($dbu)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [$cell getName]
    }
  }
  puts [format "pin_access_probe: %s at (%.3f %.3f) um, nearest %s at %s um" $name \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $nearest $best]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts [format "pin_access_probe:   %s net %s wire %d access points %d" [[$iterm getMTerm] getName] [$net getName] \
        [expr {[$net getWire] ne "NULL"}] [llength [$iterm getPrefAccessPoints]]]
    }
  }
}
exit
