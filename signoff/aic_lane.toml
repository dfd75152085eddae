include = "signoff/aic_lane.limits.toml"
design = "designs/aic_lane.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
