rtl/aic_spine_gold_warmup.sv
rtl/aic_spine_input.sv
rtl/aic_spine_matcher.sv
rtl/aic_spine_scrambler.sv
rtl/aic_spine_hold.sv
rtl/aic_spine_ack.sv
rtl/aic_spine_rerun.sv
rtl/aic_spine_canceller.sv
rtl/aic_spine_residual.sv
rtl/aic_spine_lane_mux.sv
rtl/aic_spine_llr_link.sv
rtl/aic.sv
