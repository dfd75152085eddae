# ============================================================================
# aic_shift.sdc : top scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is held high in shift mode, so every register shifts.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The hold SRAMs have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port has 40% of the 10 ns shift period outside the block.
source /opt/signoff/sdc.tcl
set soc_clock [at_mean_arrival clk]

set_input_delay  {*}$soc_clock -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$soc_clock -min 0    [all_inputs -no_clocks]
set_output_delay {*}$soc_clock -max 4000 [all_outputs]
set_output_delay {*}$soc_clock -min 0    [all_outputs]
