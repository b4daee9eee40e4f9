# SPARE CELLS
# The spare stage places spare-cell clusters into free sites of each level's routed database, with every cell and wire
# of the route kept, and the final, stream, view and constraint stages then run on its folders. Specification, spare
# cells. The routed databases that it starts from are named by path, since the stages below run again in make calls
# that point SC_BUILD and EQ_BUILD at the spare folders.

SPARE_BUILD := build/spare
SPARE_SC := $(SPARE_BUILD)/subcarrier_eq
SPARE_EQ := $(SPARE_BUILD)/eq_group
SPARE_FROM_SC := build/subcarrier_eq
SPARE_FROM_EQ := build/eq_group

# A spare stands only where fewer than this many of the row's M2 tracks carry other nets' wires above it.
SPARE_BUSY_TRACKS := 2

SPARE_SCRIPTS := flow/spare/place.tcl flow/spare/route.tcl flow/spare/splice.py flow/spare/finish.tcl $(LAYOUT_CHECK_HOOK)

.PHONY: spare spare-subcarrier_eq spare-eq_group spare-check spare-check-test spare-pictures

spare: spare-subcarrier_eq spare-eq_group

# $(call spare_stage,LEVEL,START_DATABASE,FOLDER,MACRO_LEFS): the stage's three router sessions and the splice between
# them. Part 1 places and connects, part 2 routes the tie nets in a scratch session, part 3 splices and fills.
define spare_stage
	@mkdir -p $(3)
	FLOW_BUILD=$(3) SPARE_LEVEL=$(1) SPARE_START=$(2) SPARE_BUSY_TRACKS=$(SPARE_BUSY_TRACKS) \
	$(call layout,flow/spare/place.tcl,$(3)/spare_place.log)
	FLOW_BUILD=$(3) FLOW_THREADS=$(TOOL_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) SPARE_MACRO_LEFS="$(4)" \
	$(call layout,flow/spare/route.tcl,$(3)/spare_route.log)
	python3 flow/spare/splice.py --scratch $(3)/spare_scratch.def --nets $(3)/spare_tie_nets.txt \
	    --out $(3)/spare_tie_wiring.tcl
	FLOW_BUILD=$(3) SPARE_LEVEL=$(1) FLOW_THREADS=$(TOOL_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	LAYOUT_CHECK_HOOK=$(LAYOUT_CHECK_HOOK) $(call layout,flow/spare/finish.tcl,$(3)/spare_finish.log)
	@cat $(3)/spare_place_summary.txt
endef

# PARTITION
# On the routed partition. The synthesized netlist and constraints and the chain description are the route's.

SPARE_SC_MACRO_LEFS := $(foreach macro,$(SC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(SPARE_SC)/spare.hash: $(SPARE_FROM_SC)/route.odb content-check
	$(call stamp,$@,$(SPARE_FROM_SC)/route.odb $(SPARE_FROM_SC)/scan_chains.txt $(SPARE_SCRIPTS),BUSY=$(SPARE_BUSY_TRACKS) THREADS=$(ROUTE_THREADS))

$(SPARE_SC)/route.odb $(SPARE_SC)/scan_chains.txt &: $(SPARE_SC)/spare.hash
	@mkdir -p $(SPARE_SC)
	ln -sfn $(abspath $(SPARE_FROM_SC)/synth) $(SPARE_SC)/synth
	cp $(SPARE_FROM_SC)/scan_chains.txt $(SPARE_SC)/scan_chains.txt
	$(call spare_stage,subcarrier_eq,$(SPARE_FROM_SC)/route.odb,$(SPARE_SC),$(SPARE_SC_MACRO_LEFS))

SPARE_SC_MAKE = $(MAKE) --no-print-directory SC_BUILD=$(SPARE_SC) -o $(SPARE_SC)/route.odb -o $(SPARE_SC)/scan_chains.txt

spare-subcarrier_eq: $(SPARE_SC)/route.odb
	$(SPARE_SC_MAKE) gds-subcarrier_eq picture-subcarrier_eq handoff-subcarrier_eq abstract-subcarrier_eq

# GROUP
# On the group's routed database, with the views of the partition with its spares. Synthesis, bumps and the chain
# description are the route's: the spare flops join no chain, so the partition's chains are unchanged.

$(SPARE_EQ)/spare.hash: spare-subcarrier_eq $(SPARE_FROM_EQ)/route.odb $(SPARE_FROM_EQ)/bumps.tsv content-check
	$(call stamp,$@,$(SPARE_FROM_EQ)/route.odb $(SPARE_FROM_EQ)/scan_chains.txt $(SPARE_SC)/views/subcarrier_eq.lef $(SPARE_SCRIPTS),BUSY=$(SPARE_BUSY_TRACKS) THREADS=$(ROUTE_THREADS))

$(SPARE_EQ)/route.odb $(SPARE_EQ)/final/eq_group.def &: $(SPARE_EQ)/spare.hash
	@mkdir -p $(SPARE_EQ)/final
	ln -sfn $(abspath $(SPARE_FROM_EQ)/synth) $(SPARE_EQ)/synth
	cp $(SPARE_FROM_EQ)/bumps.tsv $(SPARE_FROM_EQ)/scan_chains.txt $(SPARE_EQ)/
	$(call spare_stage,eq_group,$(SPARE_FROM_EQ)/route.odb,$(SPARE_EQ),$(SPARE_SC)/views/subcarrier_eq.lef)
	rm -f $(SPARE_EQ)/final/eq_group.gds

# The make calls below take the stage's DEF as given and never stream again because of it, so the stage removes the
# group's GDS whenever it writes a new DEF.
SPARE_EQ_MAKE = $(SPARE_SC_MAKE) EQ_BUILD=$(SPARE_EQ) -o $(SPARE_EQ)/route.odb -o $(SPARE_EQ)/final/eq_group.def \
    -o $(SPARE_EQ)/bumps.tsv -o $(SPARE_EQ)/synth/eq_group.v -o $(SPARE_EQ)/scan_chains.txt

spare-eq_group: spare-subcarrier_eq $(SPARE_EQ)/route.odb
	$(SPARE_EQ_MAKE) $(SPARE_EQ)/final/eq_group.gds

# CHECKS ON THE RELEASED DESIGN
# The own checks, the DFT simulations, the hand-off views and their stand-alone timing, each on the spare stage's
# databases and the sign-off runs of both levels, in make calls that point the level folders at the spare stage's.

RELEASE_MAKE = $(SPARE_EQ_MAKE) SC_FLOORPLAN_DEF=$(SPARE_FROM_SC)/floorplan.def DFT_EQ_CHAINS=$(SPARE_EQ)/scan_chains.txt \
    HANDOFF_WORK=$(SPARE_EQ)/handoff HANDOFF_PARASITICS=signoff \
    HANDOFF_SPARES="$(SPARE_SC)/spare_cells.txt $(SPARE_EQ)/spare_cells.txt"

.PHONY: release-clock release-own-checks release-dft release-handoff release-handoff-timing
.PHONY: release-handoff-timing-extraction release-ir-report release-worst-paths

release-clock: spare-eq_group
	$(RELEASE_MAKE) clock-eq_group

release-own-checks: spare-eq_group
	$(RELEASE_MAKE) own-checks

release-dft: spare-eq_group
	$(RELEASE_MAKE) dft

release-handoff: spare-eq_group
	$(RELEASE_MAKE) handoff

release-handoff-timing: spare-eq_group
	$(RELEASE_MAKE) handoff-timing

release-handoff-timing-extraction: spare-eq_group
	$(RELEASE_MAKE) handoff-timing-extraction

release-ir-report: spare-eq_group
	$(RELEASE_MAKE) ir-report

release-worst-paths: spare-eq_group
	$(RELEASE_MAKE) worst-paths

# SPARE CHECK
# Each level's final database against the plan (specification, spare cells): clusters by master, the largest
# distance to a cluster, tie nets, supplies, open outputs, flops off clocks and chains. The test makes broken copies
# of the partition's database and sees the check fail on each.

SPARE_CHECK_SC = SPARE_DATABASE=$(SPARE_SC)/route.odb SPARE_LEVEL=subcarrier_eq SPARE_CLUSTERS=16 \
    SPARE_DISTANCE_UM=28 SPARE_CHAINS=$(SPARE_SC)/scan_chains.txt
SPARE_CHECK_EQ = SPARE_DATABASE=$(SPARE_EQ)/route.odb SPARE_LEVEL=eq_group SPARE_CLUSTERS=22 \
    SPARE_DISTANCE_UM=50 SPARE_CHAINS=$(SPARE_EQ)/scan_chains.txt

spare-check: spare-eq_group spare-except-check
	$(SPARE_CHECK_SC) SPARE_REPORT=$(SPARE_SC)/spare_check.rpt SPARE_BOXES=$(SPARE_SC)/spare_clusters.txt $(call layout,flow/spare/check.tcl,$(SPARE_SC)/spare_check.log)
	@cat $(SPARE_SC)/spare_check.rpt
	$(SPARE_CHECK_EQ) SPARE_REPORT=$(SPARE_EQ)/spare_check.rpt SPARE_BOXES=$(SPARE_EQ)/spare_clusters.txt $(call layout,flow/spare/check.tcl,$(SPARE_EQ)/spare_check.log)
	@cat $(SPARE_EQ)/spare_check.rpt

# Each configuration's [frozen] except list holds exactly the spare flops of its level's final database.
.PHONY: spare-except-check
spare-except-check: spare-eq_group
	@for level in subcarrier_eq eq_group; do \
	    python3 -c 'import sys, tomllib; \
	        listed = set(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"]); \
	        flops = {line.split()[0] for line in open(sys.argv[2]) if not line.startswith("#") and line.split()[1].startswith("SDFH")}; \
	        print(f"spare-except-check: {sys.argv[1]}: {len(listed)} listed, {len(flops)} spare flops"); \
	        sys.exit(0 if listed == flops and flops else f"spare-except-check: FAIL: listed only {sorted(listed - flops)[:5]}, flops only {sorted(flops - listed)[:5]}")' \
	        signoff/$${level}.toml $(SPARE_BUILD)/$$level/spare_cells.txt || exit 1; \
	done

SPARE_BREAKS := supply input output flop_clock chain master distance clock_buffer

spare-check-test: spare-subcarrier_eq
	@mkdir -p $(SPARE_BUILD)/check_test
	@failed=0; for break in $(SPARE_BREAKS); do \
	    SPARE_DATABASE=$(SPARE_SC)/route.odb SPARE_BREAK=$$break SPARE_OUT=$(SPARE_BUILD)/check_test/$$break.odb \
	        SPARE_CHAINS=$(SPARE_SC)/scan_chains.txt SPARE_CHAINS_OUT=$(SPARE_BUILD)/check_test/$$break.chains \
	        $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/spare/break.tcl \
	        > $(SPARE_BUILD)/check_test/$$break.break.log 2>&1 || { echo "FAIL could not break: $$break"; failed=1; continue; }; \
	    if $(SPARE_CHECK_SC) SPARE_DATABASE=$(SPARE_BUILD)/check_test/$$break.odb \
	        SPARE_CHAINS=$(SPARE_BUILD)/check_test/$$break.chains SPARE_REPORT=$(SPARE_BUILD)/check_test/$$break.rpt \
	        SPARE_BOXES=$(SPARE_BUILD)/check_test/$$break.boxes \
	        $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/spare/check.tcl > $(SPARE_BUILD)/check_test/$$break.log 2>&1; then \
	        echo "FAIL spare check passes a database with a broken $$break"; failed=1; \
	    else \
	        echo "PASS spare check fails on a broken $$break: $$(grep -m1 '^FAIL' $(SPARE_BUILD)/check_test/$$break.rpt)"; \
	    fi; \
	done; test $$failed -eq 0

# PICTURES
# Each level with its spare clusters highlighted.

SPARE_PICTURE_ENV = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(SPARE_BUILD))/runtime

spare-pictures: doc/spare_subcarrier_eq.png doc/spare_eq_group.png

doc/spare_subcarrier_eq.png: spare-subcarrier_eq flow/spare/picture.tcl
	@mkdir -p $(SPARE_BUILD)/runtime
	$(SPARE_PICTURE_ENV) PICTURE_DEF=$(SPARE_SC)/final/subcarrier_eq.def PICTURE_SPARES=$(SPARE_SC)/spare_cells.txt \
	    PICTURE_LEFS="$(SPARE_SC_MACRO_LEFS)" PICTURE_OUT=$@ openroad -gui -no_splash -exit flow/spare/picture.tcl \
	    > $(SPARE_BUILD)/picture_subcarrier_eq.log 2>&1 || { tail -20 $(SPARE_BUILD)/picture_subcarrier_eq.log; exit 1; }
	convert $@ -strip -colors 64 $@

doc/spare_eq_group.png: spare-eq_group flow/spare/picture.tcl
	@mkdir -p $(SPARE_BUILD)/runtime
	$(SPARE_PICTURE_ENV) PICTURE_DEF=$(SPARE_EQ)/final/eq_group.def PICTURE_SPARES=$(SPARE_EQ)/spare_cells.txt \
	    PICTURE_LEFS="$(SPARE_SC)/views/subcarrier_eq.lef" PICTURE_OUT=$@ openroad -gui -no_splash -exit \
	    flow/spare/picture.tcl > $(SPARE_BUILD)/picture_eq_group.log 2>&1 \
	    || { tail -20 $(SPARE_BUILD)/picture_eq_group.log; exit 1; }
	convert $@ -strip -colors 64 $@

# EQUIVALENCE
# The partition's routed netlist with its spares against the RTL, with synthesis's hints. The spares drive nothing,
# so they must not change a single output or register.

.PHONY: spare-equivalence
spare-equivalence: spare-subcarrier_eq
	$(call prove_equivalent,subcarrier_eq,TAPS=$(TAPS),$(SC_RTL),$(SC_LIBERTY),$(SPARE_SC)/final/subcarrier_eq.v,$(SPARE_FROM_SC)/synth/stages,$(SPARE_BUILD)/equivalence,scan_out)
