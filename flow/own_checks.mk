# OWN SIGN-OFF CHECKS
# The targets that the sign-off command does not measure: IR drop at each placement, flat timing across both levels
# with clock insertion and skew, utilization, channel widths and the SLVT share. They read the sign-off runs' outputs
# under build/signoff, so both levels must have had a whole run first.

SIGNOFF_OUT ?= build/signoff
OWN_BUILD ?= build/own
SC_SIGNOFF := $(SIGNOFF_OUT)/subcarrier_eq
EQ_SIGNOFF := $(SIGNOFF_OUT)/eq_group
PLATFORM_LEF := $(PLATFORM_DIR)/lef

# The locked limits take power and IR at SS, whose supply is 0.63 V.
IR_CORNER := SS
IR_SUPPLY := 0.63

.PHONY: own-checks own-ir ir-report own-flat own-skew own-layout own-checks-test macro-power-views worst-paths

own-checks: own-ir own-flat own-layout own-skew

# SRAM POWER VIEWS
# The partition's sign-off reads these copies of the SRAMs' views, without the kit's placeholder energies, so that
# each SRAM counts with the specification's power alone.

SC_MACRO_VIEWS := $(SC_BUILD)/macro_views
SC_FLOORPLAN_DEF ?= $(SC_BUILD)/floorplan.def

macro-power-views: $(foreach macro,$(SC_MACROS),$(SC_MACRO_VIEWS)/$(macro).lib)

$(SC_MACRO_VIEWS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/macro_power_views.py
	@mkdir -p $(SC_MACRO_VIEWS)
	python3 flow/macro_power_views.py $< $@

# IR DROP AT EACH PLACEMENT

own-ir:
	@mkdir -p $(OWN_BUILD)
	python3 signoff/ir_placements.py --top $(EQ_SIGNOFF) --partition $(SC_SIGNOFF) \
	    --top-def $(EQ_SIGNOFF)/layout/final.def --partition-def $(SC_SIGNOFF)/layout/final.def \
	    --corner $(IR_CORNER) --supply $(IR_SUPPLY) --report $(OWN_BUILD)/ir_placements.rpt

# IR REPORT
# The hand-off's IR report and its two maps, from the same sign-off runs as own-ir. It names the runs from the run
# table, so both runs must have been recorded.

ir-report:
	$(PYTHON_EXE) signoff/ir_report.py --top $(EQ_SIGNOFF) --partition $(SC_SIGNOFF) \
	    --top-def $(EQ_BUILD)/final/eq_group.def --partition-def $(SC_BUILD)/final/subcarrier_eq.def \
	    --bumps $(EQ_BUILD)/bumps.tsv --top-limits signoff/eq_group.limits.toml \
	    --partition-limits signoff/subcarrier_eq.limits.toml --runs runs/runs.csv --recorded runs/signoff.csv \
	    --corner $(IR_CORNER) --supply $(IR_SUPPLY) --report doc/ir_report.rst --pictures doc/ir_worst

# FLAT TIMING
# One session for each mode and corner. Clock insertion and skew are judged in the functional sessions.

FLAT_SESSIONS := func.SS func.FF shift.SS shift.FF

own-flat: $(addprefix own-flat-,$(FLAT_SESSIONS))

own-flat-%:
	@mkdir -p $(OWN_BUILD)/flat
	FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	FLAT_PARTITION_NETLIST=$(SC_SIGNOFF)/layout/final.v FLAT_TOP_NETLIST=$(EQ_SIGNOFF)/layout/final.v \
	FLAT_PARTITION_SPEF=$(SC_SIGNOFF)/parasitics/$(word 2,$(subst ., ,$*)).spef \
	FLAT_TOP_SPEF=$(EQ_SIGNOFF)/parasitics/$(word 2,$(subst ., ,$*)).spef \
	FLAT_SDC=$(EQ_SDC) FLAT_OUT=$(OWN_BUILD)/flat FLAT_INSERTION_LIMIT=600 FLAT_SKEW_LIMIT=100 \
	$(call layout,flow/flat_timing.tcl,$(OWN_BUILD)/flat/$*.log)
	@tail -1 $(OWN_BUILD)/flat/$*.log

# SKEW BY PART OF THE TREE
# Where the spread of clk arrivals comes from at SS in the functional mode: the top's trunk and registers, the
# partitions' trees and the SRAM clock pins, with the derates and without them.

own-skew:
	@mkdir -p $(OWN_BUILD)
	SKEW_CORNER=SS SKEW_PARTITION_NETLIST=$(SC_SIGNOFF)/layout/final.v SKEW_TOP_NETLIST=$(EQ_SIGNOFF)/layout/final.v \
	SKEW_PARTITION_SPEF=$(SC_SIGNOFF)/parasitics/SS.spef SKEW_TOP_SPEF=$(EQ_SIGNOFF)/parasitics/SS.spef \
	SKEW_SDC=$(EQ_SDC) SKEW_REPORT=$(OWN_BUILD)/skew_parts_SS.rpt \
	$(call layout,flow/skew_parts.tcl,$(OWN_BUILD)/skew_parts_SS.log)
	@tail -1 $(OWN_BUILD)/skew_parts_SS.log

# UTILIZATION, CHANNELS AND THRESHOLD VOLTAGES

own-layout:
	@mkdir -p $(OWN_BUILD)
	python3 signoff/layout_figures.py \
	    --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	        $(foreach vt,L SL R,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(foreach macro,$(SC_MACROS),$(PLATFORM_LEF)/$(macro).lef) $(SC_VIEWS)/subcarrier_eq.lef \
	    --partition-start $(SC_FLOORPLAN_DEF) --partition-final $(SC_SIGNOFF)/layout/final.def \
	    --top-final $(EQ_SIGNOFF)/layout/final.def \
	    --partition-netlist $(SC_SIGNOFF)/layout/final.v --top-netlist $(EQ_SIGNOFF)/layout/final.v \
	    --report $(OWN_BUILD)/layout_figures.rpt

# WORST PATHS
# The worst setup and hold paths of each level's sign-off run, as excerpts for the run records.

EXCERPTS := runs/excerpts

worst-paths:
	python3 signoff/worst_paths.py --run $(SC_SIGNOFF) --excerpt $(EXCERPTS)/subcarrier_eq_worst_paths.txt
	python3 signoff/worst_paths.py --run $(EQ_SIGNOFF) --excerpt $(EXCERPTS)/eq_group_worst_paths.txt

# Each check above, on inputs made for it, passes on a good one and fails on each kind of bad one.
own-checks-test:
	python3 tests/own/run_tests.py $(OWN_BUILD)/test
