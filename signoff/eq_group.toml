include = "signoff/eq_group.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/eq_group/synth/eq_group.v"
def = "build/eq_group/final/eq_group.def"
gds = "build/eq_group/final/eq_group.gds"

[[mode]]
name = "func"
sdc = ["constraints/eq_group.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/eq_group.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# PORTS BEYOND THE SPECIFICATION'S LIST
# Scan pins take the sample budgets in both modes; in shift every other port keeps its functional budget.

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
reason = "asynchronous reset pins, synchronized in each domain"

[[macro]]
name = "subcarrier_eq"
lef = "build/subcarrier_eq/views/subcarrier_eq.lef"
gds = "build/subcarrier_eq/final/subcarrier_eq.gds"
lib = { slow = "build/subcarrier_eq/views/subcarrier_eq_SS.lib", typical = "build/subcarrier_eq/views/subcarrier_eq_TT.lib", fast = "build/subcarrier_eq/views/subcarrier_eq_FF.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
