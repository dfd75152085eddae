# ============================================================================
# top_floorplan.tcl : lanes, hold SRAMs and scan flops of the top
# ============================================================================
source [file join [file dirname [info script]] scan_swap.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lane 0 northwest in R0, lane 1 northeast in MY, lane 2 southwest in MX and
# lane 3 southeast in R180, so every port edge faces the vertical arm.
set lanes [instances_of $block aic_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 905 "Expected 4 lanes, found [llength $lanes]"
}
set ring        5.0
set lane_width  [expr {[[[lindex $lanes 0] getMaster] getWidth] / double($dbu)}]
set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] / double($dbu)}]
set east_x      [expr {$width - $ring - $lane_width}]
set north_y     [expr {$height - $ring - $lane_height}]
set arm_width   [expr {$east_x - $ring - $lane_width}]
set channel     [expr {$north_y - $ring - $lane_height}]
if {$channel > 12.0 || $arm_width < 40.0} {
  utl::error FLW 906 "Die leaves a channel of $channel um and an arm of $arm_width um"
}

foreach inst $lanes x [list $ring $east_x $ring $east_x] \
    y [list $north_y $north_y $ring $ring] orient {R0 MY MX R180} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Hold SRAMs
# ----------------------------------------------------------------------------
# Two columns at the centre of the arm, beside the lanes' southern halves,
# which carry no pins. The west column is mirrored so that both columns'
# pins face the middle of the arm, where their registers stand.
set srams [instances_of $block fakeram_256x128]
if {[llength $srams] != 4} {
  utl::error FLW 907 "Expected 4 hold SRAMs, found [llength $srams]"
}
set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set clearance   1.0
set west_x      [expr {$ring + $lane_width + $clearance}]
set east_sram_x [expr {$east_x - $clearance - $sram_width}]
set upper_y     [expr {$height / 2.0 + $channel / 2.0}]
set lower_y     [expr {$height / 2.0 - $channel / 2.0 - $sram_height}]

foreach inst $srams x [list $west_x $east_sram_x $west_x $east_sram_x] \
    y [list $upper_y $upper_y $lower_y $lower_y] orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

utl::info FLW 908 [format "Top floorplan: arm %.2f um, channel %.2f um" $arm_width $channel]
