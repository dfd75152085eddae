include = "signoff/aic.limits.toml"
design = "designs/aic.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[files]
synth = "build/aic/base/results/1_2_yosys.v"
odb = "build/aic/base/results/6_final.odb"
gds = "build/aic/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/aic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/aic_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the top's own chains are stitched by location after global placement; the lane chains pass through RTL boundary registers"

# The lane is a hardened block. Its LEF, Liberty and GDS come from the lane's
# own run, which CI does not reach, so the early run judges its ports alone.
[[macro]]
name = "aic_lane"
