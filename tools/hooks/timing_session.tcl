# laypnr, stand-alone timing sessions of the hand-off views
# A timing session reads Liberty, netlist, SPEF and constraints, and no LEF, since it places nothing. laypnr warns of
# that once (LPN-0068, "the design is linked from Liberty alone, and can only be timed"), which is what the session
# wants. Every other warning still fails the session's check.
suppress_message LPN 68
