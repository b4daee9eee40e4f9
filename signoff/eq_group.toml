include = ["signoff/eq_group.limits.toml", "build/eq_group/bump_sources.toml"]
design = "design.json"
patience = 4

# The bump stage writes the power sources (make bumps-eq_group): three feed points on each M9 strap under each bump.

# RELEASE 1.4
# The group routed from the RTL on the views of the routed partition, with 22 spare-cell clusters placed into free
# sites of its routed database by the spare stage, and the partition with its spares under each placement
# (specification, spare cells).

[files]
synth = "build/eq_group/synth/eq_group.v"
def = "build/spare/eq_group/final/eq_group.def"
gds = "build/spare/eq_group/final/eq_group.gds"

# Against the routed group before the spare stage: nothing of it moves, and the layers that no tie net uses stay as
# they were, the partitions' pins and the straps above them included.

[frozen]
start = "build/eq_group/final/eq_group.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
    "spare_c00_dff0", "spare_c00_dff1", "spare_c01_dff0", "spare_c01_dff1", "spare_c02_dff0", "spare_c02_dff1",
    "spare_c03_dff0", "spare_c03_dff1", "spare_c04_dff0", "spare_c04_dff1", "spare_c05_dff0", "spare_c05_dff1",
    "spare_c06_dff0", "spare_c06_dff1", "spare_c07_dff0", "spare_c07_dff1", "spare_c08_dff0", "spare_c08_dff1",
    "spare_c09_dff0", "spare_c09_dff1", "spare_c10_dff0", "spare_c10_dff1", "spare_c11_dff0", "spare_c11_dff1",
    "spare_c12_dff0", "spare_c12_dff1", "spare_c13_dff0", "spare_c13_dff1", "spare_c14_dff0", "spare_c14_dff1",
    "spare_c15_dff0", "spare_c15_dff1", "spare_c16_dff0", "spare_c16_dff1", "spare_c17_dff0", "spare_c17_dff1",
    "spare_c18_dff0", "spare_c18_dff1", "spare_c19_dff0", "spare_c19_dff1", "spare_c20_dff0", "spare_c20_dff1",
    "spare_c21_dff0", "spare_c21_dff1",
]
reason = "spare cells go into free sites with every start cell and wire kept; their tie nets are routed on M2 and M3 alone. Sign-off counts every added flop as a change of the clock tree; the spare flops are listed, each with its clock pin tied low, so that they are on no clock net (make spare-check holds the list to the spare flops of the final database and shows them off every clock net)"

[[mode]]
name = "func"
sdc = ["constraints/eq_group.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/eq_group.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
# The top's flops become scan flops after the floorplan and its chains are stitched after placement, so the
# synthesized netlist has neither. Functional mode holds both test pins low.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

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

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits select nothing"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_host.request", "u_reg_port_core.acknowledge"]
reason = "four-phase handshake: the request crosses into clk and the acknowledge into clk_reg, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_host.access_addr", "u_reg_port_host.access_write", "u_reg_port_host.access_wdata"]
to = ["u_reg_port_core.cmd_addr", "u_reg_port_core.cmd_write", "u_reg_port_core.cmd_wdata"]
reason = "held by the handshake while the request is high, and taken when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_core.response_rdata"]
to = ["u_reg_port_host.reg_rdata"]
reason = "held from before the acknowledge rises until the request falls, and taken when the synchronized acknowledge completes the access"

[[macro]]
name = "subcarrier_eq"
lef = "build/spare/subcarrier_eq/views/subcarrier_eq.lef"
gds = "build/spare/subcarrier_eq/final/subcarrier_eq.gds"
lib = { slow = "build/spare/subcarrier_eq/views/subcarrier_eq_SS.lib", typical = "build/spare/subcarrier_eq/views/subcarrier_eq_TT.lib", fast = "build/spare/subcarrier_eq/views/subcarrier_eq_FF.lib" }
report = "build/signoff/subcarrier_eq/report.json"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# POWER
# Activity is counted over the workload run's sustained window, in which every partition takes a sample each cycle.
# Averaged over the whole run, which includes reset, acquisition and the restart, power read 8% lower.

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SPARE TARGETS
# Nothing of the routed group moves, goes or changes size, and exactly the specification's 22 clusters of 17 cells are
# added (specification, spare cells). Sign-off counts a net as rerouted when its wiring is not the start's, which a
# new net's never is: the count is exactly the 44 tie nets, two a cluster, and any other net whose wiring changed
# would raise it. The spare stage's splice stops if any net but a tie net changes.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 44
max = 44

[[goal]]
figure = "cells_added"
min = 374
max = 374
