include = "signoff/aic.limits.toml"
design = "designs/aic.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
