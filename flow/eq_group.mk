EQ_BUILD ?= build/eq_group
EQ_RTL := rtl/eq_group.sv $(sort $(wildcard rtl/grp_*.sv)) rtl/reset_bypass.sv $(SC_RTL)
EQ_SDC := constraints/eq_group.sdc

# Database of the partition that its views are written from: the routed one, or place where a run builds the
# partition only through placement (CI).
SC_ABSTRACT_STAGE ?= final
SC_VIEWS := $(SC_BUILD)/views
SC_CORNERS := SS TT FF

.PHONY: abstract-subcarrier_eq synth-eq_group floorplan-eq_group pdn-eq_group bumps-eq_group place-eq_group
.PHONY: cts-eq_group groute-eq_group route-eq_group clock-eq_group gds-eq_group picture-eq_group

# PARTITION VIEWS
# One session a corner, each from the same database and constraints.

abstract-subcarrier_eq: $(foreach corner,$(SC_CORNERS),$(SC_VIEWS)/subcarrier_eq_$(corner).lib) $(SC_VIEWS)/subcarrier_eq.lef

$(SC_BUILD)/abstract.hash: $(SC_BUILD)/$(SC_ABSTRACT_STAGE).odb content-check
	$(call stamp,$@,$(SC_BUILD)/$(SC_ABSTRACT_STAGE).odb $(SC_BUILD)/synth/subcarrier_eq.sdc flow/subcarrier_eq/abstract.tcl flow/cell_libraries.tcl,STAGE=$(SC_ABSTRACT_STAGE))

$(SC_VIEWS)/subcarrier_eq_%.lib: $(SC_BUILD)/abstract.hash
	@mkdir -p $(SC_VIEWS)
	$(SC_LAYOUT_ENV) ABSTRACT_STAGE=$(SC_ABSTRACT_STAGE) ABSTRACT_CORNER=$* \
	$(call layout,flow/subcarrier_eq/abstract.tcl,$(SC_VIEWS)/abstract_$*.log)

# The slow session writes the LEF beside its Liberty.
$(SC_VIEWS)/subcarrier_eq.lef: $(SC_VIEWS)/subcarrier_eq_SS.lib
	@test -f $@

# SYNTHESIS
# The partition is a black box, timed by its slow view.

synth-eq_group: $(EQ_BUILD)/synth/eq_group.v

$(EQ_BUILD)/synth.hash: $(SC_VIEWS)/subcarrier_eq_SS.lib $(SC_VIEWS)/subcarrier_eq.lef content-check
	$(call stamp,$@,$(EQ_RTL) $(EQ_SDC) tools/synth.tcl $(SC_VIEWS)/subcarrier_eq_SS.lib $(SC_VIEWS)/subcarrier_eq.lef,LEAK=$(SYNTH_LEAK_PRICE))

$(EQ_BUILD)/synth/eq_group.v: $(EQ_BUILD)/synth.hash
	@mkdir -p $(EQ_BUILD)/synth
	SYNTH_TOP=eq_group SYNTH_OUT=$(EQ_BUILD)/synth SYNTH_RTL="$(EQ_RTL)" SYNTH_SDC=$(EQ_SDC) \
	SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="subcarrier_eq" SYNTH_MACROS="" \
	SYNTH_BLOCK_LIBERTY=$(SC_VIEWS)/subcarrier_eq_SS.lib SYNTH_BLOCK_LEF=$(SC_VIEWS)/subcarrier_eq.lef \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_THREADS=$(TOOL_THREADS) \
	$(call synthesize,$(EQ_BUILD)/synth/synth.log)

# LAYOUT STAGES

PYTHON_EXE ?= python3

# Detailed routing alone takes more threads than the other stages, always the same count.
ROUTE_THREADS ?= 8

EQ_LAYOUT_ENV = FLOW_BUILD=$(EQ_BUILD) FLOW_MACROS="" FLOW_REPAIR_HOOK=$(LAYOUT_REPAIR_HOOK) FLOW_BLOCK_VIEWS=$(SC_VIEWS) FLOW_BLOCK_CHAINS=$(SC_BUILD)/scan_chains.txt \
    FLOW_THREADS=$(TOOL_THREADS) ROUTE_THREADS=$(ROUTE_THREADS)

floorplan-eq_group: $(EQ_BUILD)/floorplan.odb
pdn-eq_group: $(EQ_BUILD)/pdn.odb
bumps-eq_group: $(EQ_BUILD)/bumps.tsv
place-eq_group: $(EQ_BUILD)/place.odb

$(EQ_BUILD)/floorplan.hash: $(EQ_BUILD)/synth/eq_group.v content-check
	$(call stamp,$@,$(EQ_BUILD)/synth/eq_group.v $(SC_VIEWS)/subcarrier_eq.lef flow/libraries.tcl flow/cell_libraries.tcl flow/eq_group/floorplan.tcl,)

$(EQ_BUILD)/floorplan.odb: $(EQ_BUILD)/floorplan.hash
	$(EQ_LAYOUT_ENV) $(call layout,flow/eq_group/floorplan.tcl,$(EQ_BUILD)/floorplan.log)

$(EQ_BUILD)/pdn.hash: $(EQ_BUILD)/floorplan.odb content-check
	$(call stamp,$@,$(EQ_BUILD)/floorplan.odb flow/eq_group/pdn.tcl,)

$(EQ_BUILD)/pdn.odb: $(EQ_BUILD)/pdn.hash
	$(EQ_LAYOUT_ENV) $(call layout,flow/eq_group/pdn.tcl,$(EQ_BUILD)/pdn.log)

# The sign-off configuration's power sources are the lines of bump_sources.toml.
$(EQ_BUILD)/bumps.hash: $(EQ_BUILD)/pdn.odb content-check
	$(call stamp,$@,$(EQ_BUILD)/pdn.odb flow/eq_group/bumps.tcl,)

$(EQ_BUILD)/bumps.tsv: $(EQ_BUILD)/bumps.hash
	$(EQ_LAYOUT_ENV) $(call layout,flow/eq_group/bumps.tcl,$(EQ_BUILD)/bumps.log)

$(EQ_BUILD)/place.hash: $(EQ_BUILD)/pdn.odb content-check
	$(call stamp,$@,$(EQ_BUILD)/pdn.odb $(EQ_BUILD)/synth/eq_group.sdc $(SC_VIEWS)/subcarrier_eq_SS.lib $(SC_BUILD)/scan_chains.txt flow/libraries.tcl flow/cell_libraries.tcl flow/scan_stitch.tcl flow/eq_group/place.tcl $(LAYOUT_REPAIR_HOOK),)

$(EQ_BUILD)/place.odb: $(EQ_BUILD)/place.hash
	$(EQ_LAYOUT_ENV) $(call layout,flow/eq_group/place.tcl,$(EQ_BUILD)/place.log)

# CLOCK TREE AND ROUTING

cts-eq_group: $(EQ_BUILD)/cts.odb
groute-eq_group: $(EQ_BUILD)/groute.odb
route-eq_group: $(EQ_BUILD)/route.odb

$(EQ_BUILD)/cts.hash: $(EQ_BUILD)/place.odb $(SC_VIEWS)/subcarrier_eq_FF.lib content-check
	$(call stamp,$@,$(EQ_BUILD)/place.odb $(EQ_BUILD)/synth/eq_group.sdc $(SC_VIEWS)/subcarrier_eq_SS.lib $(SC_VIEWS)/subcarrier_eq_FF.lib flow/eq_group/corners.tcl flow/cell_libraries.tcl flow/eq_group/clock_report.tcl flow/eq_group/cts.tcl $(LAYOUT_REPAIR_HOOK),)

$(EQ_BUILD)/cts.odb: $(EQ_BUILD)/cts.hash
	$(EQ_LAYOUT_ENV) $(call layout,flow/eq_group/cts.tcl,$(EQ_BUILD)/cts.log)

$(EQ_BUILD)/groute.hash: $(EQ_BUILD)/cts.odb content-check
	$(call stamp,$@,$(EQ_BUILD)/cts.odb flow/eq_group/corners.tcl flow/cell_libraries.tcl flow/eq_group/groute.tcl $(LAYOUT_REPAIR_HOOK),)

$(EQ_BUILD)/groute.odb: $(EQ_BUILD)/groute.hash
	$(EQ_LAYOUT_ENV) $(call layout,flow/eq_group/groute.tcl,$(EQ_BUILD)/groute.log)

$(EQ_BUILD)/route.hash: $(EQ_BUILD)/groute.odb content-check
	$(call stamp,$@,$(EQ_BUILD)/groute.odb flow/eq_group/route.tcl,THREADS=$(ROUTE_THREADS))

$(EQ_BUILD)/route.odb $(EQ_BUILD)/final/eq_group.def &: $(EQ_BUILD)/route.hash
	$(EQ_LAYOUT_ENV) $(call layout,flow/eq_group/route.tcl,$(EQ_BUILD)/route.log)

# Insertion and skew of the group on the parasitics of the last sign-off run.
SIGNOFF_PARASITICS := build/signoff/eq_group/parasitics

clock-eq_group: $(EQ_BUILD)/route.odb $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef flow/eq_group/clock_report.tcl
	$(EQ_LAYOUT_ENV) CLOCK_PARASITICS=$(SIGNOFF_PARASITICS) $(call layout,flow/eq_group/clock.tcl,$(EQ_BUILD)/signoff_clock.log)
	@cat $(EQ_BUILD)/signoff_clock.rpt

# GDS
# The top's DEF streamed with the kit's cells, and the partition's own GDS under each of its eight placements.

SC_GDS := $(SC_BUILD)/final/subcarrier_eq.gds
EQ_GDS := $(EQ_BUILD)/final/eq_group.gds

gds-eq_group: $(EQ_GDS)

$(EQ_GDS): $(EQ_BUILD)/final/eq_group.def $(SC_GDS) $(SC_VIEWS)/subcarrier_eq.lef flow/eq_group/stream.py
	$(PYTHON_EXE) flow/eq_group/stream.py --def $(EQ_BUILD)/final/eq_group.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(SC_VIEWS)/subcarrier_eq.lef \
	    --gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
	    --block subcarrier_eq=$(SC_GDS) --out $@ > $(dir $@)stream.log 2>&1 || { tail -20 $(dir $@)stream.log; exit 1; }

# PICTURE
# The group as placed and routed, for the README.

picture-eq_group: doc/eq_group.png

doc/eq_group.png: $(EQ_GDS) flow/eq_group/picture.py
	$(PYTHON_EXE) flow/eq_group/picture.py --gds $(EQ_GDS) --out $@
