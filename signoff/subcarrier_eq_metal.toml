include = "signoff/subcarrier_eq.limits.toml"
design = "build/metal/designs/subcarrier_eq.json"

# RELEASE 1.3
# Release 1.2's partition with STATUS.lock_lost made in metal and vias alone, from the spare cells of one cluster
# (specification, status register). The RTL, bench and model are the twice-patched copy (make metal-tree); the
# synthesized netlist is that copy's, with the frozen settings; the layout is the metal-only stage's on the routed
# 1.2 database.

[files]
synth = "build/metal/subcarrier_eq/synth/subcarrier_eq.v"
def = "build/metal/subcarrier_eq/final/subcarrier_eq.def"
gds = "build/metal/subcarrier_eq/final/subcarrier_eq.gds"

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

# Against the routed 1.2 partition: no cell is added, moved, removed or resized, the base layers (fill too) and the
# clock tree are 1.2's, and the layers that no changed net's old or new shapes touch stay as they were, wires, vias
# and fill (make metal lists the layers that changed). The new flop is a spare that comes onto the clock, and the
# spare clock buffer now drives it; the leaf driver beside them keeps its sinks.

[frozen]
start = "build/spare/subcarrier_eq/final/subcarrier_eq.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V5", "M6"]
except = ["spare_c10_dff0", "spare_c10_clkbuf"]
reason = "spare_c10_dff0 is the spare flop that holds STATUS.lock_lost, which the change takes onto the ungated core clock; spare_c10_clkbuf is the cluster's spare clock buffer, which now drives that flop from the input net of the nearest leaf driver. Sign-off counts both as clock tree changes; no other sink, buffer or trunk of the tree changes (make metal compares every net's wiring, and spare-check holds the used spares to the mapping)"

# METAL-ONLY TARGETS
# Nothing of release 1.2 is added, moved, removed or resized (specification, release 1.3). Sign-off counts a net as
# rerouted when its wiring is not the start's: the count is exactly the stage's changed nets, new nets, branches and
# stubs, and the stage stops if any other net's wiring changes.

[[goal]]
figure = "cells_added"
max = 0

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
min = 25
max = 25
