# ============================================================================
# lane_floorplan.tcl : lane banks, keep-outs and scan flops
# ============================================================================
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Two rows of four along the north and south edges, from the west edge
# (away from the ports), in pairs. The first bank of a pair is mirrored (MY)
# and the second is not (R0), so their pins face a shared gap of 40.5 um
# that holds both banks' combine logic, and their backs stand 3 um from the
# next pair. The rows end at x = 152 um and leave 40 um for the front end.
# With every bank's pins facing east, each gap was closed by the back of the
# next bank, whose combine registers were then placed there, and nets
# routed across that bank overflowed global route (lane bank pitch run
# record).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
set banks [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 8} {
  utl::error FLW 903 "Expected 8 banks of fakeram_256x64, found [llength $banks]"
}

set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set pair_gap    40.5
set back_gap    3.0
set core_west   [expr {[$core xMin] / double($dbu)}]
set core_south  [expr {[$core yMin] / double($dbu)}]
set core_north  [expr {[$core yMax] / double($dbu)}]

set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set north_rows  [expr {floor(($core_north - $core_south - $bank_height) / $row_height)}]

foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$core_west + ($column / 2) * (2 * $bank_width + $pair_gap + $back_gap)}]
  set orient MY
  if {$column % 2} {
    set x [expr {$x + $bank_width + $pair_gap}]
    set orient R0
  }
  if {$index < 4} {
    set y [expr {$core_south + $north_rows * $row_height}]
  } else {
    set y $core_south
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # place_macro puts the pins on track, which can lift a bank past the core.
  if {[[$inst getBBox] yMax] > [$core yMax]} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $row_height}]] -orientation $orient
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pin-side keep-outs
# ----------------------------------------------------------------------------
# A strip along each bank's pin edge stays free of cells, so the router can
# reach 141 pins on one M4 edge.
set pin_clearance 1.5
foreach inst $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + round($pin_clearance * $dbu)}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - round($pin_clearance * $dbu)}] [$box yMin] \
      [$box xMin] [$box yMax]
  }
}
