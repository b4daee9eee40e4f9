# Specification limits for the subcarrier group top level.
kind = "block"
kit = "asap7"
cells = 24000                     # ceiling, twice the top's own 12,000-cell estimate

[limits]
ir_drop_pct = 1.8                 # top share of 3% at 1.25 x power-virus power (2.4% at 1.0 x)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                     # 0.63 V, so 3% is 19 mV

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "group_gbaud"            # 8 subcarriers at one dual-polarization symbol a cycle each
value = "bench_symbols_per_cycle / period_clk_ns"
min = 8.5

[[goal]]
figure = "bench_latency_cycles"
max = 15

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze: 472.93 x 236.52 um, 2:1
min = 111800
max = 111900
