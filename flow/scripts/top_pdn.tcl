# ============================================================================
# top_pdn.tcl : top power grid, M8 and M9 over the die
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
# Rails and M5 straps serve the spine, channel and ring. M6 and M7 stay free
# for the H-tree and the LLR links, so the M5 straps meet M8 by stacked vias.
# The vias above M5 take a 114 nm cut pitch because pdngen's default arrays
# break the deck's cut spacing there. Each stack keeps at most six cuts in a
# column, because a full column under a 1.6 um M8 strap leaves an M6 landing
# 1.536 um tall, against the deck's 640 nm maximum vertical width of M6
# (M6.W.2). Six cuts give 624 nm.
set stack_rows 6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 0.3
# M8 and M9 carry the four lanes' 243 mW and the spine's 41 mW from the
# bumps. At a 10.8 um pitch for each rail the top dropped 4.44% on VDD
# against its 2.5% share, and the strip between the south lanes and the die
# edge (y 0.54 to 5.05 um) had no VDD strap of M8 that its M5 straps could
# reach: the nearest one (4.94 to 6.54 um) lay over the lanes' edge, and the
# strip's cells were fed along their rails from the west. A pitch of 5.4 um
# puts a strap of each rail over every strip and channel and halves the
# mesh's resistance; the 1.1 um space keeps the deck's 1 um between long
# M8 and M9 edges (M8.S.8, M9.S.8). In a probe on the top routed on the
# rebuilt lane's views, with the grid rebuilt this way and the bumps fed
# along the straps under their pads (top_bumps.tcl), the drop was 1.19% on
# VDD and 1.63% on VSS (top power grid record).
add_pdn_stripe -grid top -layer M8 -width 1.6  -spacing 1.1   -pitch 5.4  -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6  -spacing 1.1   -pitch 5.4  -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Each lane's M5 supply pins take stacked vias up to the M8 straps.
define_pdn_grid -name lanes -macro -cells aic_lane -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows

# ----------------------------------------------------------------------------
# Hold SRAMs
# ----------------------------------------------------------------------------
# M5 straps cross each SRAM's M4 supply stripes and rise to M8.
define_pdn_grid -name hold_srams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_stripe -grid hold_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid hold_srams -layers {M4 M5}
add_pdn_connect -grid hold_srams -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
