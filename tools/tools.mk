SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

# The machine is shared, so no run takes more than four threads.
TOOL_THREADS ?= 4

# SYNTHESIS
# $(call synthesize,LOG): tools/synth.tcl takes its settings from the SYNTH_* variables of the environment.

synthesize = $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# LAYOUT
# $(call layout,SCRIPT,LOG): one stage script of OpenROAD commands.

layout = $(PNR) -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,LOG)

simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# EQUIVALENCE
# $(call equivalence_reference,TOP,LIBERTY_FILES,OUTPUT,RTL_FILES) writes the flat reference of the RTL.
# $(call equivalence,JOB_FILE,LOG) proves a netlist against it. Only exit 0 is a proof.

equivalence_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(2)) -o $(3) $(4)
equivalence = $(EQCHECK) --config $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# UNIT TESTS
# $(call simulate_unit,FILE_LIST,TOP,PLUSARGS,LOG): the list's paths are relative to its own folder.

simulate_unit = $(SIM) sim -F $(1) --top $(2) $(3) > $(4) 2>&1
