# ============================================================================
# aic_lane_func.sdc : lane functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is held low in functional mode, so only capture paths count.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The banks have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]

# Timing views are written with ::aic_views set, so that write_timing_model
# does not add the clock driver's delay to every arc of the view.
if {![info exists ::aic_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Spine interface
# ----------------------------------------------------------------------------
# Every lane port meets a spine register in the vertical arm. The top spends
# about 60 ps of clock to output or setup, 40 ps of wire and one buffer, and
# up to 100 ps of offset between the spine and lane trees, so 400 ps leaves
# it twice that. The minimum covers 36 ps of early and late derate on the
# 360 ps branches below the H-tree centre plus the 8 ps hold uncertainty.
source /opt/signoff/sdc.tcl
set spine_clock [at_mean_arrival clk]
set spine_max   400
set spine_min   -45

# Beats from the spine and reset
set beat_inputs [get_ports {in_valid in_kind[*] in_data[*] rst_n}]
set_input_delay  {*}$spine_clock -max $spine_max $beat_inputs
set_input_delay  {*}$spine_clock -min $spine_min $beat_inputs
set_output_delay {*}$spine_clock -max $spine_max [get_ports in_ready]
set_output_delay {*}$spine_clock -min $spine_min [get_ports in_ready]

# LLR link
set link_inputs  [get_ports {llr_start llr_credit}]
set link_outputs [get_ports {llr_avail llr_valid llr_last llr_data[*]}]
set_input_delay  {*}$spine_clock -max $spine_max $link_inputs
set_input_delay  {*}$spine_clock -min $spine_min $link_inputs
set_output_delay {*}$spine_clock -max $spine_max $link_outputs
set_output_delay {*}$spine_clock -min $spine_min $link_outputs

# Scan
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$spine_clock -max $spine_max $scan_inputs
set_input_delay  {*}$spine_clock -min $spine_min $scan_inputs
set_output_delay {*}$spine_clock -max $spine_max [get_ports {scan_out[*]}]
set_output_delay {*}$spine_clock -min $spine_min [get_ports {scan_out[*]}]
