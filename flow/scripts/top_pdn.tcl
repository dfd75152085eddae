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
add_pdn_stripe -grid top -layer M8 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 2.0 \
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
