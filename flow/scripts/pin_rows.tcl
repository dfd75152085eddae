# ============================================================================
# pin_rows.tcl : procedures that spread ports along a die edge
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly from one point to another of the edge, in um
# along it. East and west edges take the horizontal layer, north and south
# edges the vertical one.
proc place_port_row {names edge from to {horizontal M4} {vertical M5}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr {($to - $from) / double([llength $names])}]
  set along [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      east  { set layer $horizontal; set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      west  { set layer $horizontal; set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      north { set layer $vertical; set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set layer $vertical; set location [list $along [expr {[$die yMin] / double($dbu)}]] }
    }
    if {$edge eq "east" || $edge eq "west"} {
      set size {0.192 0.024}
    } else {
      set size {0.024 0.192}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}
