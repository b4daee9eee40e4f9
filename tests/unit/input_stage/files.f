../../../rtl/sc_input_stage.sv
tb_input_stage.sv
