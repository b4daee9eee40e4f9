../../../rtl/sc_tap_blind_update.sv
../../../rtl/sc_tap_control.sv
clock_gate_model.sv
tb_tap_memory.sv
tb_tap_control.sv
