../../../rtl/sc_regs.sv
regs_peak_tb.sv
