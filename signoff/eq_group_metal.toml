include = ["signoff/eq_group.limits.toml", "build/eq_group/bump_sources.toml"]
design = "build/metal/design.json"
patience = 4

# The bump stage writes the power sources (make bumps-eq_group): three feed points on each M9 strap under each bump.

# RELEASE 1.3
# Release 1.2's group, its own netlist, placement and wiring unchanged, streamed and timed again with the 1.3
# partition under each placement (specification, status register). The RTL and bench are the twice-patched copy; the
# synthesized netlist is the group's own, unchanged since 1.0.1.

[files]
synth = "build/eq_group/synth/eq_group.v"
def = "build/metal/eq_group/final/eq_group.def"
gds = "build/metal/eq_group/final/eq_group.gds"

# Against the routed 1.1 group, whose DEF is 1.0.1's: nothing of it moves, and the layers that no tie net uses stay as
# they were, the partitions' pins and the straps above them included.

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
lef = "build/metal/subcarrier_eq/views/subcarrier_eq.lef"
gds = "build/metal/subcarrier_eq/final/subcarrier_eq.gds"
lib = { slow = "build/metal/subcarrier_eq/views/subcarrier_eq_SS.lib", typical = "build/metal/subcarrier_eq/views/subcarrier_eq_TT.lib", fast = "build/metal/subcarrier_eq/views/subcarrier_eq_FF.lib" }
report = "build/signoff/subcarrier_eq_metal/report.json"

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

# Against the routed 1.2 group's netlist: the group's own netlist, ports and clock tree are 1.2's. The group's base
# layers are compared by make metal-gds-layers, since sign-off reads no layout from a netlist start.

[frozen]
start = "build/spare/eq_group/handoff/eq_group.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "a metal-only change of the partition changes nothing of the group's own netlist and clock tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
