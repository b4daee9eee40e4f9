include = "signoff/subcarrier_eq.limits.toml"
design = "designs/subcarrier_eq.json"

[files]
synth = "build/subcarrier_eq/synth/subcarrier_eq.v"
def = "build/subcarrier_eq/final/subcarrier_eq.def"
gds = "build/subcarrier_eq/final/subcarrier_eq.gds"

[[mode]]
name = "func"
sdc = ["constraints/subcarrier_eq.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/subcarrier_eq.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
