../../../rtl/sc_sram_window.sv
../../../rtl/sc_sram_corr.sv
../../../rtl/sc_sram_taps.sv
../../../rtl/grp_bist_ctrl.sv
../../../models/fakeram7_128x64.sv
../../../models/fakeregfile_64x64.sv
../../../models/fakeregfile_32x46.sv
bist_slice.sv
sram_bist_tb.sv
