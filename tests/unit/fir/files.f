../../../rtl/sc_fir.sv
tb_fir.sv
