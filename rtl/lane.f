rtl/aic_lane_port.sv
rtl/aic_lane_control.sv
rtl/aic_lane_demapper.sv
rtl/aic_lane_position.sv
rtl/aic_lane_coalescer.sv
rtl/aic_lane_queue.sv
rtl/aic_lane_bank.sv
rtl/aic_lane_readout.sv
rtl/aic_lane.sv
