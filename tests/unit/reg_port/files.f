../../../rtl/sync_cell.sv
../../../rtl/grp_reset.sv
../../../rtl/grp_reg_port_host.sv
../../../rtl/grp_reg_port_core.sv
../../../rtl/grp_cfg_bus.sv
../../../rtl/grp_regs.sv
cfg_target_model.sv
reg_port_tb.sv
