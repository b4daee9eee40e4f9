# Specification limits for the subcarrier partition. Port budgets are derived from the group floorplan.
kind = "block"
kit = "asap7"
cells = 52000                     # ceiling, twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.6                 # partition share of 3% at 1.25 x power-virus power (2.4% at 1.0 x)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                     # 0.63 V, so 3% is 19 mV
macro_mw.fakeram7_128x64 = 1.2    # pilot window, full access rate
macro_mw.fakeregfile_64x64 = 1.0  # correlation accumulators, full access rate
macro_mw.fakeregfile_32x46 = 0.6  # taps, full access rate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze: 103.14 x 103.14 um, 54% starting utilization
min = 10630
max = 10645
