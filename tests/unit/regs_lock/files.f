../../../rtl/sc_regs.sv
regs_lock_tb.sv
