../../../rtl/grp_pilot_timing.sv
tb_pilot_timing.sv
