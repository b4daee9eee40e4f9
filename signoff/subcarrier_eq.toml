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

# PORT BUDGETS
# Derived from the group floorplan in the specification (partition floorplan section). The register and BIST
# buses leave the spine one cycle early, so they get more of the period.

[[timing.port]]
name = "bist_*"
input_ns = [-0.010, 0.400]
output_ns = [-0.015, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [-0.010, 0.400]
output_ns = [-0.015, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [-0.010, 0.170]
output_ns = [-0.015, 0.090]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
