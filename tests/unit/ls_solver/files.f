../../../rtl/sc_ls_solver.sv
../../../rtl/sc_ls_lane.sv
../../../rtl/sc_ls_reciprocal.sv
../../../rtl/clock_gate.sv
../../../models/ICGx1_ASAP7_75t_R.v
tb_ls_solver.sv
