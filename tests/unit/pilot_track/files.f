../../../rtl/sc_pilot_track.sv
tb_pilot_track.sv
