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
# Banks
# ----------------------------------------------------------------------------
# Each bank's M4 supply stripes take vias up to the M5 straps that cross them.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid banks -layers {M4 M5}
