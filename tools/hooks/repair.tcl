# laypnr, repair in the group's stages
# Without set_signoff_aim, repair_design still cures nets that neighbours may throw (resets, inputs of blocks, wires
# over hardened blocks, long wires). Sign-off's timing has no crosstalk term and no limit asks for these cures. At
# global route they took 6,941 of the 6,959 buffers of repair_design, and their delay took the worst setup slack
# from -53 to -262 ps. Placement and the tree stage cured 26 and 5 nets. The setting is kept in the database.
set_signoff_parts -noise_cures 0
