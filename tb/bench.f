tb/aic_tb.sv
