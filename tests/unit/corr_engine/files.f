../../../rtl/sc_corr_engine.sv
../../../rtl/clock_gate.sv
../../../models/ICGx1_ASAP7_75t_R.v
tb_window_memory.sv
tb_correlation_memory.sv
tb_corr_engine.sv
