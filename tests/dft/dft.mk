DFT_BUILD ?= build/dft
DFT_SC_DATABASE ?= $(SC_BUILD)/final.odb
DFT_SC_CHAINS ?= $(SC_BUILD)/scan_chains.txt
DFT_EQ_DATABASE ?= $(EQ_BUILD)/route.odb
DFT_EQ_CHAINS ?= $(EQ_BUILD)/scan_chains.txt
DFT_MODELS := models/fakeram7_128x64.sv models/fakeregfile_64x64.sv models/fakeregfile_32x46.sv
DFT_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
DFT_CELLS := $(foreach vt,R L SL,$(DFT_BUILD)/cells/asap7_$(vt).v)
DFT_NETLISTS := $(DFT_CELLS) $(DFT_MODELS) $(DFT_BUILD)/subcarrier_eq.v $(DFT_BUILD)/eq_group.v

.PHONY: dft scan-subcarrier_eq scan-eq_group bist-eq_group four-state-eq_group

dft: scan-subcarrier_eq scan-eq_group bist-eq_group four-state-eq_group

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT copies take their own suffix and leave out the
# primitives, which the RVT file already defines.

$(DFT_BUILD)/cells/asap7_R.v:
	@mkdir -p $(dir $@)
	cat $(wildcard $(DFT_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(DFT_KIT_MODELS)/empty.v > $@

$(DFT_BUILD)/cells/asap7_L.v $(DFT_BUILD)/cells/asap7_SL.v: $(DFT_BUILD)/cells/asap7_%.v: $(DFT_BUILD)/cells/asap7_R.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# NETLISTS
# Written from the stitched databases, so each matches its chain description.

$(DFT_BUILD)/subcarrier_eq.v: $(DFT_SC_DATABASE)
	@mkdir -p $(DFT_BUILD)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(call layout,tests/dft/netlist.tcl,$(DFT_BUILD)/subcarrier_eq.netlist.log)

$(DFT_BUILD)/eq_group.v: $(DFT_EQ_DATABASE)
	@mkdir -p $(DFT_BUILD)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(call layout,tests/dft/netlist.tcl,$(DFT_BUILD)/eq_group.netlist.log)

# RUNS
# $(call dft_run,NAME,TOP,FILES,PLUSARGS): passes only when the simulator exits 0 and the log ends in BENCH PASS.

define dft_run
	@mkdir -p $(DFT_BUILD)
	@printf '%s\n' $(3) > $(DFT_BUILD)/$(1).f
	@$(call simulate_run,$(DFT_BUILD)/$(1).f,$(2),$(4),$(DFT_BUILD)/$(1).log) || { tail -20 $(DFT_BUILD)/$(1).log; exit 1; }
	@tail -1 $(DFT_BUILD)/$(1).log | grep -q '^BENCH PASS' || { tail -20 $(DFT_BUILD)/$(1).log; exit 1; }
	@echo "PASS $(1)"
endef

scan-subcarrier_eq: $(DFT_CELLS) $(DFT_BUILD)/subcarrier_eq.v $(DFT_SC_CHAINS)
	$(call dft_run,scan_subcarrier_eq,scan_shift_partition_tb,$(DFT_CELLS) $(DFT_MODELS) $(DFT_BUILD)/subcarrier_eq.v \
	    tests/dft/scan_shift_driver.sv tests/dft/scan_shift_partition_tb.sv,+chains=$(DFT_SC_CHAINS))

scan-eq_group: $(DFT_NETLISTS) $(DFT_EQ_CHAINS)
	$(call dft_run,scan_eq_group,scan_shift_group_tb,$(DFT_NETLISTS) tests/dft/scan_shift_driver.sv \
	    tests/dft/scan_shift_group_tb.sv,+chains=$(DFT_EQ_CHAINS))

bist-eq_group: $(DFT_NETLISTS)
	$(call dft_run,bist_eq_group,bist_group_tb,$(DFT_NETLISTS) tests/dft/bist_group_tb.sv,)

four-state-eq_group: $(DFT_NETLISTS)
	$(call dft_run,four_state_rtl,four_state_group_tb,models/ICGx1_ASAP7_75t_R.v models/INVx1_ASAP7_75t_R.v \
	    models/AO22x2_ASAP7_75t_R.v $(DFT_MODELS) $(EQ_RTL) \
	    tests/dft/four_state_group_tb.sv,)
	$(call dft_run,four_state_netlist,four_state_group_tb,$(DFT_NETLISTS) tests/dft/four_state_group_tb.sv,)
