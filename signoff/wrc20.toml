include = "signoff/wrc20.limits.toml"
design = "designs/wrc20.json"
name = "wrc20"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
