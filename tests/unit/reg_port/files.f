../../../rtl/sync_cell.sv
../../../models/INVx1_ASAP7_75t_R.v
../../../models/AO22x2_ASAP7_75t_R.v
../../../rtl/reset_bypass.sv
../../../rtl/grp_reset.sv
../../../rtl/grp_reg_port_host.sv
../../../rtl/grp_reg_port_core.sv
../../../rtl/grp_cfg_bus.sv
../../../rtl/grp_regs.sv
cfg_target_model.sv
reg_port_tb.sv
