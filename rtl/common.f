rtl/aic_pkg.sv
rtl/aic_clock_gate.sv
rtl/aic_sram_256x64.sv
rtl/aic_sram_256x128.sv
