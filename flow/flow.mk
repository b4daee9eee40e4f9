FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

TAPS ?= 3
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
	$(call stamp,$@,$(SC_BUILD)/synth/subcarrier_eq.v flow/libraries.tcl flow/subcarrier_eq/floorplan.tcl,)

$(SC_BUILD)/floorplan.odb: $(SC_BUILD)/floorplan.hash
	$(SC_LAYOUT_ENV) $(call layout,flow/subcarrier_eq/floorplan.tcl,$(SC_BUILD)/floorplan.log)

$(SC_BUILD)/pdn.hash: $(SC_BUILD)/floorplan.odb content-check
	$(call stamp,$@,$(SC_BUILD)/floorplan.odb flow/subcarrier_eq/pdn.tcl,)

$(SC_BUILD)/pdn.odb: $(SC_BUILD)/pdn.hash
	$(SC_LAYOUT_ENV) $(call layout,flow/subcarrier_eq/pdn.tcl,$(SC_BUILD)/pdn.log)

$(SC_BUILD)/place.hash: $(SC_BUILD)/pdn.odb content-check
	$(call stamp,$@,$(SC_BUILD)/pdn.odb $(SC_BUILD)/synth/subcarrier_eq.sdc flow/libraries.tcl flow/scan_stitch.tcl flow/subcarrier_eq/place.tcl,)

$(SC_BUILD)/place.odb: $(SC_BUILD)/place.hash
	$(SC_LAYOUT_ENV) $(call layout,flow/subcarrier_eq/place.tcl,$(SC_BUILD)/place.log)

# CHECKS

check-subcarrier_eq: $(SC_BUILD)/place.odb
	python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) --macros "$(SC_MACROS)" \
	    --floorplan $(SC_BUILD)/floorplan.def --placed $(SC_BUILD)/place.def --netlist $(SC_BUILD)/synth/subcarrier_eq.v

# The placed netlist, with its scan flops and chains, against the RTL.
equivalence-subcarrier_eq: $(SC_BUILD)/place.odb
	$(call prove_equivalent,subcarrier_eq,TAPS=$(TAPS),$(SC_RTL),$(SC_LIBERTY),$(SC_BUILD)/place.v,$(SC_BUILD)/synth/stages,$(SC_BUILD)/equivalence,scan_out)
