include = "signoff/subcarrier_eq.limits.toml"
design = "designs/subcarrier_eq.json"

# RELEASE 1.4
# The partition routed from the RTL, with 16 spare-cell clusters placed into free sites of its routed database by the
# spare stage (specification, spare cells). The layout is the spare stage's.

[files]
synth = "build/subcarrier_eq/synth/subcarrier_eq.v"
def = "build/spare/subcarrier_eq/final/subcarrier_eq.def"
gds = "build/spare/subcarrier_eq/final/subcarrier_eq.gds"

# Against the routed partition before the spare stage: nothing of it moves, and the layers that no tie net uses (the tie nets keep to M2
# and M3) stay as they were, wires, vias and fill.

[frozen]
start = "build/subcarrier_eq/final/subcarrier_eq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]
except = [
    "spare_c00_dff0", "spare_c00_dff1", "spare_c01_dff0", "spare_c01_dff1", "spare_c02_dff0", "spare_c02_dff1",
    "spare_c03_dff0", "spare_c03_dff1", "spare_c04_dff0", "spare_c04_dff1", "spare_c05_dff0", "spare_c05_dff1",
    "spare_c06_dff0", "spare_c06_dff1", "spare_c07_dff0", "spare_c07_dff1", "spare_c08_dff0", "spare_c08_dff1",
    "spare_c09_dff0", "spare_c09_dff1", "spare_c10_dff0", "spare_c10_dff1", "spare_c11_dff0", "spare_c11_dff1",
    "spare_c12_dff0", "spare_c12_dff1", "spare_c13_dff0", "spare_c13_dff1", "spare_c14_dff0", "spare_c14_dff1",
    "spare_c15_dff0", "spare_c15_dff1",
]
reason = "spare cells go into free sites with every start cell and wire kept; their tie nets are routed on M2 and M3 alone. Sign-off counts every added flop as a change of the clock tree; the spare flops are listed, each with its clock pin tied low, so that they are on no clock net (make spare-check holds the list to the spare flops of the final database and shows them off every clock net)"

# SCAN
# The flops become scan flops after the floorplan and the chains are stitched after placement, so the synthesized
# netlist has neither. Functional mode holds both test pins low.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

# UNREAD INPUTS
# The register bus is 32 bits wide at every partition, but no partition register has a field above bit 27
# (specification, partition registers), so synthesis keeps no flop for bits 31 to 28 of a write.

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no partition register has a field above bit 27, so the top four bits of a register write are ignored"

[[mode]]
name = "func"
sdc = ["constraints/subcarrier_eq.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/subcarrier_eq.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SRAMS
# Power takes the specification's figure for each SRAM (macro_mw in the limits), which is added to what the SRAM's
# Liberty view gives. The kit's views carry placeholder clock energies of 3 to 6 mW a macro at 941 ps, so power reads
# copies of them without energy or leakage (make macro-power-views). Their timing is the kit's, a typical view alone.

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = { typical = "build/subcarrier_eq/macro_views/fakeram7_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { typical = "build/subcarrier_eq/macro_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
lib = { typical = "build/subcarrier_eq/macro_views/fakeregfile_32x46.lib" }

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

# POWER
# Activity is counted over the workload run's sustained window, in which every partition takes a sample each cycle.
# Averaged over the whole run, which includes reset, acquisition and the restart, power read 8% lower.

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SPARE TARGETS
# Nothing of the routed partition moves, goes or changes size, and exactly the specification's 16 clusters of 17
# cells are added (specification, spare cells). Sign-off counts a net as rerouted when its wiring is not the start's,
# which a new net's never is: the count is exactly the 32 tie nets, two a cluster, and any other net whose wiring
# changed would raise it. The spare stage's splice stops if any net but a tie net changes.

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
min = 32
max = 32

[[goal]]
figure = "cells_added"
min = 272
max = 272
