../../../rtl/sc_cma_error.sv
tb_cma_error.sv
