# Sourced by flow/eco.tcl and flow/eco_hold.tcl after their repair: the new
# and resized cells legalized, and the wires of the nets they touch taken out,
# listed in `touched`. The opening set `before`.
# Cells that the repair left alone are locked while the new and resized ones
# are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(REPAIR_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# A net is routed again when one of its cells was added, moved or resized.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that an earlier session of the ECO touched, whose wires it took out.
if {[info exists ::eco_handed_nets]} {
  foreach name $::eco_handed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"

eco_take_out_wires [dict values $touched]

