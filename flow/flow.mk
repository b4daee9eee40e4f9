FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TAPS ?= 2
SC_BUILD ?= build/subcarrier_eq
SC_MACROS := fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46
SC_RTL := rtl/subcarrier_eq.sv $(sort $(wildcard rtl/sc_*.sv)) rtl/clock_gate.sv rtl/sync_cell.sv
SC_SDC := constraints/subcarrier_eq.sdc

SC_LIBERTY := $(foreach vt,L SL R,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))) \
    $(foreach macro,$(SC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Share of the cost given to the leakier twin of a cell. It holds SLVT under 35% of the cells.
SYNTH_LEAK_PRICE ?= 0.04

.PHONY: synth-subcarrier_eq floorplan-subcarrier_eq pdn-subcarrier_eq place-subcarrier_eq check-subcarrier_eq
.PHONY: equivalence-subcarrier_eq trials-subcarrier_eq content-check

# A stage that fails leaves no output behind, so that the next run does it again.
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage runs again when the content of its inputs or settings changes, not their dates. Each stage depends on a
# file of their hashes, which content-check rewrites only when a hash differs, so the file keeps its date while
# nothing changed. $(call stamp,FILE,INPUTS,SETTINGS)

define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

content-check:

# SYNTHESIS

synth-subcarrier_eq: $(SC_BUILD)/synth/subcarrier_eq.v

$(SC_BUILD)/synth.hash: content-check
	$(call stamp,$@,$(SC_RTL) $(SC_SDC) tools/synth.tcl,TAPS=$(TAPS) MACROS=$(SC_MACROS) LEAK=$(SYNTH_LEAK_PRICE))

$(SC_BUILD)/synth/subcarrier_eq.v: $(SC_BUILD)/synth.hash
	@mkdir -p $(SC_BUILD)/synth
	SYNTH_TOP=subcarrier_eq SYNTH_OUT=$(SC_BUILD)/synth SYNTH_RTL="$(SC_RTL)" SYNTH_SDC=$(SC_SDC) \
	SYNTH_PARAMETERS="TAPS=$(TAPS)" SYNTH_BLACKBOXES="" SYNTH_MACROS="$(SC_MACROS)" \
	SYNTH_BLOCK_LIBERTY="" SYNTH_BLOCK_LEF="" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_THREADS=$(TOOL_THREADS) \
	$(call synthesize,$(SC_BUILD)/synth/synth.log)

# Trial netlists at every tap count that the architects accept, each taken through global placement.
trials-subcarrier_eq:
	for taps in 2 3 4; do \
	    $(MAKE) place-subcarrier_eq TAPS=$$taps SC_BUILD=build/subcarrier_eq/trial_taps$$taps || exit 1; \
	done

# LAYOUT STAGES

SC_LAYOUT_ENV = FLOW_BUILD=$(SC_BUILD) FLOW_MACROS="$(SC_MACROS)"

floorplan-subcarrier_eq: $(SC_BUILD)/floorplan.odb
pdn-subcarrier_eq: $(SC_BUILD)/pdn.odb
place-subcarrier_eq: $(SC_BUILD)/place.odb

$(SC_BUILD)/floorplan.hash: $(SC_BUILD)/synth/subcarrier_eq.v content-check
	$(call stamp,$@,$(SC_BUILD)/synth/subcarrier_eq.v flow/libraries.tcl flow/cell_libraries.tcl flow/subcarrier_eq/floorplan.tcl,)

$(SC_BUILD)/floorplan.odb: $(SC_BUILD)/floorplan.hash
	$(SC_LAYOUT_ENV) $(call layout,flow/subcarrier_eq/floorplan.tcl,$(SC_BUILD)/floorplan.log)

$(SC_BUILD)/pdn.hash: $(SC_BUILD)/floorplan.odb content-check
	$(call stamp,$@,$(SC_BUILD)/floorplan.odb flow/subcarrier_eq/pdn.tcl,)

$(SC_BUILD)/pdn.odb: $(SC_BUILD)/pdn.hash
	$(SC_LAYOUT_ENV) $(call layout,flow/subcarrier_eq/pdn.tcl,$(SC_BUILD)/pdn.log)

$(SC_BUILD)/place.hash: $(SC_BUILD)/pdn.odb content-check
	$(call stamp,$@,$(SC_BUILD)/pdn.odb $(SC_BUILD)/synth/subcarrier_eq.sdc flow/libraries.tcl flow/cell_libraries.tcl flow/scan_stitch.tcl flow/subcarrier_eq/place.tcl,)

$(SC_BUILD)/place.odb: $(SC_BUILD)/place.hash
	$(SC_LAYOUT_ENV) $(call layout,flow/subcarrier_eq/place.tcl,$(SC_BUILD)/place.log)

# CHECKS

check-subcarrier_eq: $(SC_BUILD)/place.odb
	python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) --macros "$(SC_MACROS)" \
	    --floorplan $(SC_BUILD)/floorplan.def --placed $(SC_BUILD)/place.def --netlist $(SC_BUILD)/synth/subcarrier_eq.v

# The placed netlist, with its scan flops and chains, against the RTL.
equivalence-subcarrier_eq: $(SC_BUILD)/place.odb
	$(call prove_equivalent,subcarrier_eq,TAPS=$(TAPS),$(SC_RTL),$(SC_LIBERTY),$(SC_BUILD)/place.v,$(SC_BUILD)/synth/stages,$(SC_BUILD)/equivalence,scan_out)

# CLOCK TREE, ROUTING AND FINAL VIEWS
# Each stage reads the database of the one before and saves its own, so a changed script or netlist reruns only
# from that stage on.

PYTHON_EXE ?= python3

# Skew allowed to the partition's tree, in ps. The group's 100 ps is shared with the top's trunk.
SC_CLOCK_SKEW ?= 30

# Detailed routing alone takes more threads than the other stages, always the same count.
ROUTE_THREADS ?= 8

SC_FINAL := $(SC_BUILD)/final
SC_HANDOFF := $(SC_BUILD)/handoff
SC_STAGE_ENV = $(SC_LAYOUT_ENV) FLOW_THREADS=$(TOOL_THREADS) ROUTE_THREADS=$(ROUTE_THREADS)

.PHONY: cts-subcarrier_eq groute-subcarrier_eq route-subcarrier_eq final-subcarrier_eq gds-subcarrier_eq
.PHONY: picture-subcarrier_eq handoff-subcarrier_eq

cts-subcarrier_eq: $(SC_BUILD)/cts.odb
groute-subcarrier_eq: $(SC_BUILD)/groute.odb
route-subcarrier_eq: $(SC_BUILD)/route.odb
final-subcarrier_eq: $(SC_BUILD)/final.odb
gds-subcarrier_eq: $(SC_FINAL)/subcarrier_eq.gds
picture-subcarrier_eq: $(SC_FINAL)/subcarrier_eq.png

SC_STAGE_SCRIPTS := flow/subcarrier_eq/corners.tcl flow/cell_libraries.tcl flow/subcarrier_eq/reports.tcl

$(SC_BUILD)/cts.hash: $(SC_BUILD)/place.odb content-check
	$(call stamp,$@,$(SC_BUILD)/place.odb $(SC_BUILD)/synth/subcarrier_eq.sdc $(SC_STAGE_SCRIPTS) flow/subcarrier_eq/cts.tcl,SKEW=$(SC_CLOCK_SKEW))

$(SC_BUILD)/cts.odb: $(SC_BUILD)/cts.hash
	$(SC_STAGE_ENV) CTS_OPTIONS="$(call layout_cts_options,$(SC_CLOCK_SKEW))" \
	$(call layout,flow/subcarrier_eq/cts.tcl,$(SC_BUILD)/cts.log)

$(SC_BUILD)/groute.hash: $(SC_BUILD)/cts.odb content-check
	$(call stamp,$@,$(SC_BUILD)/cts.odb $(SC_STAGE_SCRIPTS) flow/subcarrier_eq/groute.tcl,)

$(SC_BUILD)/groute.odb: $(SC_BUILD)/groute.hash
	$(SC_STAGE_ENV) $(call layout,flow/subcarrier_eq/groute.tcl,$(SC_BUILD)/groute.log)

$(SC_BUILD)/route.hash: $(SC_BUILD)/groute.odb content-check
	$(call stamp,$@,$(SC_BUILD)/groute.odb flow/subcarrier_eq/corners.tcl flow/cell_libraries.tcl flow/subcarrier_eq/route.tcl,THREADS=$(ROUTE_THREADS))

$(SC_BUILD)/route.odb: $(SC_BUILD)/route.hash
	$(SC_STAGE_ENV) $(call layout,flow/subcarrier_eq/route.tcl,$(SC_BUILD)/route.log)

# The final stage writes the DEF, netlist and SPEF beside the database.
$(SC_BUILD)/final.hash: $(SC_BUILD)/route.odb content-check
	$(call stamp,$@,$(SC_BUILD)/route.odb $(SC_STAGE_SCRIPTS) flow/subcarrier_eq/final.tcl,)

$(SC_BUILD)/final.odb $(SC_FINAL)/subcarrier_eq.def $(SC_FINAL)/subcarrier_eq.v $(SC_FINAL)/subcarrier_eq.spef &: $(SC_BUILD)/final.hash
	$(SC_STAGE_ENV) $(call layout,flow/subcarrier_eq/final.tcl,$(SC_BUILD)/final.log)

# GDS
# The DEF streamed with the kit's cell layouts. The SRAM macros have no layout in the kit and stay empty cells.

$(SC_FINAL)/subcarrier_eq.gds: $(SC_FINAL)/subcarrier_eq.def flow/subcarrier_eq/stream.py
	$(PYTHON_EXE) flow/subcarrier_eq/stream.py --def $(SC_FINAL)/subcarrier_eq.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(foreach macro,$(SC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	    --gds $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fake*' --out $@ > $(SC_FINAL)/stream.log 2>&1 || { tail -20 $(SC_FINAL)/stream.log; exit 1; }

# PICTURE
# Drawn by OpenROAD from the DEF, then cut to 32 colours, which keeps it small enough for the README.

$(SC_FINAL)/subcarrier_eq.png: $(SC_FINAL)/subcarrier_eq.def flow/subcarrier_eq/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SC_LAYOUT_ENV) openroad -no_splash -exit flow/subcarrier_eq/picture.tcl \
	    > $(SC_FINAL)/picture.log 2>&1 || { tail -20 $(SC_FINAL)/picture.log; exit 1; }
	convert $@ -strip -colors 32 $@

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF and constraints of the routed partition, in one folder. The views
# come from the final database with extracted wires, one session a corner.

SC_HANDOFF_CORNERS := SS TT FF
SC_HANDOFF_MODES := func shift
SC_HANDOFF_VIEWS := $(SC_HANDOFF)/subcarrier_eq.gds $(SC_HANDOFF)/subcarrier_eq.lef \
    $(foreach corner,$(SC_HANDOFF_CORNERS),$(SC_HANDOFF)/subcarrier_eq_$(corner).lib) \
    $(SC_HANDOFF)/subcarrier_eq.v $(SC_HANDOFF)/subcarrier_eq.spef \
    $(foreach mode,$(SC_HANDOFF_MODES),$(SC_HANDOFF)/subcarrier_eq_$(mode).sdc)

handoff-subcarrier_eq: $(SC_HANDOFF_VIEWS)

$(SC_BUILD)/handoff.hash: $(SC_BUILD)/final.odb content-check
	$(call stamp,$@,$(SC_BUILD)/final.odb $(SC_BUILD)/synth/subcarrier_eq.sdc flow/subcarrier_eq/abstract.tcl flow/cell_libraries.tcl,)

$(SC_HANDOFF)/subcarrier_eq_%.lib: $(SC_BUILD)/handoff.hash
	@mkdir -p $(SC_HANDOFF)
	$(SC_LAYOUT_ENV) ABSTRACT_STAGE=final ABSTRACT_CORNER=$* ABSTRACT_VIEWS=$(SC_HANDOFF) \
	$(call layout,flow/subcarrier_eq/abstract.tcl,$(SC_HANDOFF)/abstract_$*.log)

# The slow session writes the LEF beside its Liberty.
$(SC_HANDOFF)/subcarrier_eq.lef: $(SC_HANDOFF)/subcarrier_eq_SS.lib
	@test -f $@

$(SC_HANDOFF)/subcarrier_eq.gds: $(SC_FINAL)/subcarrier_eq.gds
	@mkdir -p $(SC_HANDOFF)
	cp $< $@

$(SC_HANDOFF)/subcarrier_eq.v: $(SC_FINAL)/subcarrier_eq.v
	@mkdir -p $(SC_HANDOFF)
	cp $< $@

$(SC_HANDOFF)/subcarrier_eq.spef: $(SC_FINAL)/subcarrier_eq.spef
	@mkdir -p $(SC_HANDOFF)
	cp $< $@

# Each mode's constraints as the timer reads them on the routed partition, in a session of their own, with the port
# budgets' reference pins worked out. The source constraints stay as they are.

$(SC_BUILD)/modes.hash: $(SC_BUILD)/final.odb $(SC_FINAL)/subcarrier_eq.spef content-check
	$(call stamp,$@,$(SC_BUILD)/final.odb $(SC_FINAL)/subcarrier_eq.spef $(SC_BUILD)/synth/subcarrier_eq.sdc flow/subcarrier_eq/corners.tcl flow/cell_libraries.tcl flow/subcarrier_eq/modes.tcl,)

$(SC_HANDOFF)/subcarrier_eq_%.sdc: $(SC_BUILD)/modes.hash
	@mkdir -p $(SC_HANDOFF)
	$(SC_LAYOUT_ENV) SIGNOFF_MODE=$* VIEWS_PARASITICS=$(SC_FINAL)/subcarrier_eq.spef VIEWS_OUT=$(SC_HANDOFF) \
	$(call layout,flow/subcarrier_eq/modes.tcl,$(SC_HANDOFF)/modes_$*.log)
