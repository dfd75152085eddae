# ============================================================================
# top_bumps.tcl : supply bump feed points on the M9 straps
# ============================================================================
# Each rail has a bump every 50 um in both directions. The two rails sit a
# quarter pitch either side of the die centre, so that a column of each
# stands over the hold SRAMs. A bump feeds every strap of its rail under its
# 16 um pad along the pad's whole length, and every pad lies inside the die.
# The points are printed as sign-off's power sources.
read_db $::env(AIC_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch 50.0
set pad   16.0
# The pad lands on each strap of its rail along the whole 16 um that it
# covers: the strap is fed at points one strap width apart over that length
set strap_width 1.6
set feeds [expr {int(round($pad / $strap_width))}]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc strap_centres {net layer} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -unique -integer $centres]
}

foreach net_name {VDD VSS} offset {-0.25 0.25} {
  set straps [strap_centres [$block findNet $net_name] M9]
  set rows   {}
  set count  0
  set bumps  0
  set first_x [expr {fmod($width / 2.0 + $offset * $pitch, $pitch)}]
  set first_y [expr {fmod($height / 2.0 + $offset * $pitch, $pitch)}]
  for {set y $first_y} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $first_x} {$x < $width} {set x [expr {$x + $pitch}]} {
      if {min($x, $y, $width - $x, $height - $y) < $pad / 2} continue
      set points {}
      set fed 0
      foreach strap $straps {
        if {abs($strap / double($dbu) - $x) <= $pad / 2} {
          for {set i 0} {$i < $feeds} {incr i} {
            set py [expr {$y - $pad / 2 + $strap_width / 2 + $i * $strap_width}]
            lappend points [format {["M9", %.3f, %.3f]} [expr {$strap / double($dbu)}] $py]
          }
          incr fed
        }
      }
      if {$fed} {
        incr bumps
        lappend rows "  [join $points {, }],"
        incr count [llength $points]
      }
    }
  }
  # One line a bump: OpenROAD's console broke lines of some 3,000
  # characters (one row of bumps) in the middle of a point
  puts "# $net_name: $bumps bumps, $count feed points"
  puts "sources.$net_name = \["
  foreach row $rows {
    puts $row
  }
  puts "\]"
}
