# ============================================================================
# aic.sdc : top flow constraints, scan enable left free
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable only changes around shift, whose clock runs at 10 ns, so its
# paths get ten cycles for setup in the flow and keep the same-edge hold
# check. The shift mode times them at their own period.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set soc_clock [at_mean_arrival clk]

# RE stream from the equalizer, north edge
set re_inputs [get_ports {re_tdata[*] re_tuser re_tlast re_tvalid}]
set_input_delay  {*}$soc_clock -max 400 $re_inputs
set_input_delay  {*}$soc_clock -min 0   $re_inputs
set_output_delay {*}$soc_clock -max 400 [get_ports re_tready]
set_output_delay {*}$soc_clock -min 0   [get_ports re_tready]

# ACK decoder, south edge
set ack_inputs [get_ports {ack_data[*] ack_valid}]
set_input_delay  {*}$soc_clock -max 500 $ack_inputs
set_input_delay  {*}$soc_clock -min 0   $ack_inputs
set_output_delay {*}$soc_clock -max 500 [get_ports ack_ready]
set_output_delay {*}$soc_clock -min 0   [get_ports ack_ready]

# Residual power stream, south edge
set res_outputs [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_output_delay {*}$soc_clock -max 500 $res_outputs
set_output_delay {*}$soc_clock -min 0   $res_outputs
set_input_delay  {*}$soc_clock -max 500 [get_ports res_tready]
set_input_delay  {*}$soc_clock -min 0   [get_ports res_tready]

# LLR links to the LDPC decoder, east edge
set llr_inputs  [get_ports {llr*_start llr*_credit}]
set llr_outputs [get_ports {llr*_avail llr*_valid llr*_last llr*_data[*]}]
set_input_delay  {*}$soc_clock -max 400 $llr_inputs
set_input_delay  {*}$soc_clock -min 0   $llr_inputs
set_output_delay {*}$soc_clock -max 400 $llr_outputs
set_output_delay {*}$soc_clock -min 0   $llr_outputs

# Reset and scan, south edge
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$soc_clock -max 500 $test_inputs
set_input_delay  {*}$soc_clock -min 0   $test_inputs
set_output_delay {*}$soc_clock -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$soc_clock -min 0   [get_ports {scan_out[*]}]
