# ============================================================================
# lane_pdn.tcl : lane power grid with M5 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M5 straps run over the whole lane, banks included, and are the lane's
# supply pins, which the top reaches with stacked vias from M8.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# ----------------------------------------------------------------------------
# Rows that start at a bank's back
# ----------------------------------------------------------------------------
# A row that starts beside a bank takes its supply from the straps on one
# side only. At the back of the east banks (x = 153.5 um) the nearest strap
# was 4.7 um into the rows, and the tree buffers placed there gave the
# rebuilt lane's worst static drop, 0.68% against the limit of 0.5% (lane
# rebuild record). One more strap pair runs over the first sites of each
# such row; on the rebuilt lane's routed database, with its grid rebuilt
# this way and the same power, the worst drop was 0.42% (power grid record).
# The pin sides are not given one: their rows start behind the pin
# clearance, and the cells there did not show a drop over the limit.
set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDbUnitsPerMicron]
set back_ends {}
foreach inst [$pdn_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # Banks face their pair's gap: MY ones east, R0 ones west.
  set back [expr {[$inst getOrient] eq "MY" ? "west" : "east"}]
  foreach row [$pdn_block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {$back eq "east" && [$row_box xMin] >= [$box xMax]
        && [$row_box xMin] - [$box xMax] < 2 * $pdn_dbu} {
      lappend back_ends [list east [$row_box xMin]]
    }
    if {$back eq "west" && [$row_box xMax] <= [$box xMin]
        && [$box xMin] - [$row_box xMax] < 2 * $pdn_dbu} {
      lappend back_ends [list west [$row_box xMax]]
    }
  }
}
set core_west [[$pdn_block getCoreArea] xMin]
foreach end [lsort -unique $back_ends] {
  lassign $end side x
  # The pair is 0.312 um wide and stands 0.1 um inside the row's end.
  if {$side eq "east"} {
    set left [expr {$x + round(0.1 * $pdn_dbu)}]
  } else {
    set left [expr {$x - round(0.412 * $pdn_dbu)}]
  }
  set offset [expr {($left - $core_west) / double($pdn_dbu)}]
  utl::info FLW 960 [format "Strap pair at x = %.3f um for rows at a bank's %s back." \
    [expr {$left / double($pdn_dbu)}] $side]
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset $offset -number_of_straps 1
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank's M4 supply stripes take vias up to the M5 straps that cross them.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
