# RELEASE 1.3: METAL-ONLY ECO STATUS.lock_lost
# Release 1.2 is rebuilt (1.0.1, the 1.1 ECO and the spare stage) and held to its manifest. The change lives in eco/
# as a second patch, applied after the 1.1 patch to the same copy of the tree. The metal-only stage then makes it on
# the partition's routed 1.2 database with spare cells alone, and the group is streamed and timed again on it.

METAL_BUILD := build/metal
METAL_TREE := $(METAL_BUILD)/tree
METAL_PATCHES := $(ECO_PATCH) eco/lock_lost.patch
METAL_SC := $(METAL_BUILD)/subcarrier_eq
METAL_EQ := $(METAL_BUILD)/eq_group
METAL_SC_RTL := $(addprefix $(METAL_TREE)/,$(SC_RTL))
METAL_SIGNOFF_SC := $(SIGNOFF_OUT)/subcarrier_eq_metal
METAL_SIGNOFF_EQ := $(SIGNOFF_OUT)/eq_group_metal

# Bench runs that the two patches add to the design file's list.
METAL_BENCH_RUNS := +test=error_peak+lock_lost

.PHONY: metal-tree metal-unit metal-synth bench-subcarrier_eq_metal bench-eq_group_metal

# PATCHED TREE
# Each patch must apply exactly, in order: a hunk that needs an offset or fuzz means that the tree under it has moved.

metal-tree: $(METAL_TREE)/applied $(METAL_BUILD)/design.json $(METAL_BUILD)/designs/subcarrier_eq.json

$(METAL_BUILD)/tree.hash: content-check
	$(call stamp,$@,$(METAL_PATCHES) $(ECO_TREE_FILES),)

$(METAL_TREE)/applied: $(METAL_BUILD)/tree.hash
	rm -rf $(METAL_TREE)
	mkdir -p $(METAL_TREE)
	tar -cf - $(ECO_TREE_FILES) | tar -xf - -C $(METAL_TREE)
	@rm -f $(METAL_BUILD)/patch.log
	@for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_TREE) -p1 -F0 --dry-run < $$patch > $(METAL_BUILD)/patch_dry.log 2>&1 \
	        || { cat $(METAL_BUILD)/patch_dry.log; exit 1; }; \
	    if grep -E 'offset|fuzz|FAILED|Reversed|malformed' $(METAL_BUILD)/patch_dry.log; then \
	        echo "metal: $$patch does not apply exactly"; exit 1; \
	    fi; \
	    patch -d $(METAL_TREE) -p1 -F0 --no-backup-if-mismatch < $$patch >> $(METAL_BUILD)/patch.log 2>&1 \
	        || { cat $(METAL_BUILD)/patch.log; exit 1; }; \
	    echo "metal: $$patch applied"; \
	done
	touch $@

$(METAL_BUILD)/design.json: $(METAL_TREE)/applied flow/eco/design_json.py flow/metal/metal.mk
	python3 flow/eco/design_json.py --design design.json --tree $(METAL_TREE) --plusargs $(METAL_BENCH_RUNS) --out $@

$(METAL_BUILD)/designs/subcarrier_eq.json: $(METAL_TREE)/applied flow/eco/design_json.py flow/metal/metal.mk
	@mkdir -p $(dir $@)
	python3 flow/eco/design_json.py --design designs/subcarrier_eq.json --tree $(METAL_TREE) \
	    --plusargs $(METAL_BENCH_RUNS) --out $@

# The unit tests of the twice-patched copy, the new status bit's among them.
metal-unit: $(METAL_TREE)/applied
	$(MAKE) --no-print-directory -C $(METAL_TREE) unit

# RESYNTHESIS
# The patched RTL with the frozen synthesis script and settings. Its netlist is files.synth of the 1.3 sign-off.

metal-synth: $(METAL_TREE)/applied
	$(MAKE) --no-print-directory synth-subcarrier_eq SC_BUILD=$(METAL_SC) SC_RTL="$(METAL_SC_RTL)"

# SIGN-OFF, FUNCTION

bench-subcarrier_eq_metal: metal-tree
	signoff run signoff/subcarrier_eq_metal.toml --only lock,design,bench,mutants

bench-eq_group_metal: metal-tree $(FROZEN_EQ)/bumps.tsv
	signoff run signoff/eq_group_metal.toml --only lock,design,bench,coverage,mutants

# START
# The 1.3 stage begins from release 1.2: the rebuilt GDS of both levels must hash equal to its manifest.

METAL_MANIFEST := eco/release_1_2_manifest.txt

.PHONY: metal metal-start-check metal-subcarrier_eq metal-eq_group

metal: metal-subcarrier_eq metal-eq_group

metal-start-check: spare-eq_group
	@for gds in $(SPARE_SC)/final/subcarrier_eq.gds:subcarrier_eq/subcarrier_eq.gds $(SPARE_EQ)/final/eq_group.gds:eq_group.gds; do \
	    file=$${gds%%:*}; name=$${gds#*:}; \
	    expected=$$(awk -v name=$$name '$$3 == name {print $$2}' $(METAL_MANIFEST)); \
	    actual=$$(sha256sum $$file | cut -d' ' -f1); \
	    if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	        echo "metal: $$file is not release 1.2's $$name ($$actual, expected $${expected:-none})"; exit 1; \
	    fi; \
	    echo "metal: $$file equals release 1.2's $$name"; \
	done

# PARTITION
# On the routed 1.2 partition. Part 1 finds the taps and makes the connections, part 2 routes the new wiring in a
# scratch session with every old wire held, and part 3 splices it in. The synthesized netlist and constraints are the
# twice-patched copy's.

METAL_SCRIPTS := flow/metal/taps.py flow/metal/mapping.txt flow/metal/connect.tcl flow/metal/route.tcl flow/metal/shut_in.py \
    flow/metal/splice.py flow/spare/splice.py flow/metal/finish.tcl $(LAYOUT_CHECK_HOOK)
METAL_SC_MACRO_LEFS := $(foreach macro,$(SC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(METAL_SC)/metal.hash: metal-start-check metal-synth content-check
	$(call stamp,$@,$(SPARE_SC)/final.odb $(SPARE_SC)/final/subcarrier_eq.spef $(SPARE_SC)/final/subcarrier_eq.v $(SPARE_SC)/scan_chains.txt $(METAL_SCRIPTS),THREADS=$(ROUTE_THREADS))

$(METAL_SC)/route.odb $(METAL_SC)/scan_chains.txt &: $(METAL_SC)/metal.hash
	python3 flow/metal/taps.py --netlist $(SPARE_SC)/final/subcarrier_eq.v --liberty $(SC_LIBERTY) \
	    --out $(METAL_SC)/taps_candidates.txt
	$(SC_LAYOUT_ENV) FLOW_BUILD=$(METAL_SC) METAL_START=$(SPARE_SC) \
	$(call layout,flow/metal/connect.tcl,$(METAL_SC)/metal_connect.log)
	@cat $(METAL_SC)/metal_report.txt
	python3 flow/metal/splice.py --connected $(METAL_SC)/metal_connected.def --changes $(METAL_SC)/metal_changes.txt \
	    --pins $(METAL_SC)/metal_pins.txt --out $(METAL_SC)/metal_kept.tcl
	@rm -f $(METAL_SC)/metal_anchor_exclude.txt
	@for attempt in 1 2 3 4 5 6; do \
	    rm -f $(METAL_SC)/metal_shut_in.txt $(METAL_SC)/metal_finish.log; \
	    if FLOW_BUILD=$(METAL_SC) FLOW_THREADS=$(TOOL_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	            METAL_MACRO_LEFS="$(METAL_SC_MACRO_LEFS)" METAL_ROUTE_PASS=signal $(PNR) -threads $(TOOL_THREADS) \
	            -no_splash -exit flow/metal/route.tcl > $(METAL_SC)/metal_route.log 2>&1 \
	        && FLOW_BUILD=$(METAL_SC) FLOW_THREADS=$(TOOL_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	            METAL_MACRO_LEFS="$(METAL_SC_MACRO_LEFS)" METAL_ROUTE_PASS=clock $(PNR) -threads $(TOOL_THREADS) \
	            -no_splash -exit flow/metal/route.tcl > $(METAL_SC)/metal_route.log 2>&1 \
	        && python3 flow/metal/splice.py --scratch $(METAL_SC)/metal_scratch_signal.def \
	            --routed $(METAL_SC)/metal_routed_signal.txt --scratch $(METAL_SC)/metal_scratch_clock.def \
	            --routed $(METAL_SC)/metal_routed_clock.txt --out $(METAL_SC)/metal_wiring.tcl \
	        && FLOW_BUILD=$(METAL_SC) FLOW_THREADS=$(TOOL_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	            LAYOUT_CHECK_HOOK=$(LAYOUT_CHECK_HOOK) $(PNR) -threads $(TOOL_THREADS) -no_splash -exit \
	            flow/metal/finish.tcl > $(METAL_SC)/metal_finish.log 2>&1; then \
	        exit 0; \
	    fi; \
	    log=$(METAL_SC)/metal_route.log; [ -f $(METAL_SC)/metal_finish.log ] && log=$(METAL_SC)/metal_finish.log; \
	    python3 flow/metal/shut_in.py --log $$log --branches $(METAL_SC)/metal_branches.txt \
	        --exclude $(METAL_SC)/metal_anchor_exclude.txt --broken $(METAL_SC)/metal_shut_in.txt \
	        || { tail -20 $$log; exit 1; }; \
	done; echo "metal: no attempt closed"; exit 1
	@echo "metal: $$(grep -vc '^#' $(METAL_SC)/metal_nets.txt) nets changed; layers changed: $$(cat $(METAL_SC)/metal_layers.txt)"

METAL_SC_MAKE = $(MAKE) --no-print-directory SC_BUILD=$(METAL_SC) SC_RTL="$(METAL_SC_RTL)" -o $(METAL_SC)/route.odb \
    -o $(METAL_SC)/scan_chains.txt

metal-subcarrier_eq: $(METAL_SC)/route.odb
	$(METAL_SC_MAKE) gds-subcarrier_eq picture-subcarrier_eq handoff-subcarrier_eq abstract-subcarrier_eq

# GROUP
# The group's netlist, placement and wiring are 1.2's. Its GDS takes the 1.3 partition's under each placement, and
# its chain description the partition chain's new length.

# The spare group's chain description is a copy that its stage makes, with no rule of its own.
$(METAL_EQ)/scan_chains.txt: spare-eq_group $(SPARE_SC)/scan_chains.txt $(METAL_SC)/scan_chains.txt flow/eco/group_chains.py
	@mkdir -p $(METAL_EQ)
	python3 flow/eco/group_chains.py --group $(SPARE_EQ)/scan_chains.txt \
	    --partition-before $(SPARE_SC)/scan_chains.txt --partition-after $(METAL_SC)/scan_chains.txt --out $@

$(METAL_EQ)/final/eq_group.def: $(SPARE_EQ)/final/eq_group.def
	@mkdir -p $(METAL_EQ)/final
	ln -sfn $(abspath $(SPARE_EQ)/synth) $(METAL_EQ)/synth
	ln -sfn $(abspath $(SPARE_EQ)/route.odb) $(METAL_EQ)/route.odb
	cp $(FROZEN_EQ)/bumps.tsv $(METAL_EQ)/
	cp $(SPARE_EQ)/final/eq_group.def $@

METAL_EQ_MAKE = $(METAL_SC_MAKE) EQ_BUILD=$(METAL_EQ) -o $(METAL_EQ)/route.odb -o $(METAL_EQ)/final/eq_group.def \
    -o $(METAL_EQ)/bumps.tsv -o $(METAL_EQ)/synth/eq_group.v -o $(METAL_EQ)/scan_chains.txt

metal-eq_group: metal-subcarrier_eq $(METAL_EQ)/final/eq_group.def $(METAL_EQ)/scan_chains.txt $(FROZEN_EQ)/bumps.tsv
	$(METAL_EQ_MAKE) $(METAL_EQ)/final/eq_group.gds

# TIMING THROUGH THE CHANGE
# Setup at SS and hold at FF on the paths that the change touches, 1.2 against 1.3, on the router's extraction.

.PHONY: metal-timing
metal-timing: metal-subcarrier_eq
	@rm -f $(METAL_BUILD)/timing.rpt
	@for release in 1.2:$(SPARE_SC) 1.3:$(METAL_SC); do \
	    $(SC_LAYOUT_ENV) FLOW_BUILD=$${release#*:} METAL_RELEASE=$${release%%:*} \
	    METAL_TIMING_REPORT=$(METAL_BUILD)/timing_$${release%%:*}.rpt METAL_LEAF_FLOPS=$(METAL_SC)/metal_leaf_flops.txt \
	    METAL_READ_LOAD=$$(awk '$$1 == "read_term" {print $$3}' $(METAL_SC)/metal_read_load.txt) \
	    METAL_FLOP=$$(awk '$$3 == "lock_lost" {print $$1; exit}' $(METAL_SC)/spare_used.txt) \
	    $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/metal/timing.tcl > $(METAL_BUILD)/timing_$${release%%:*}.log 2>&1 \
	        || { tail -20 $(METAL_BUILD)/timing_$${release%%:*}.log; exit 1; }; \
	    cat $(METAL_BUILD)/timing_$${release%%:*}.rpt >> $(METAL_BUILD)/timing.rpt; \
	done
	@cat $(METAL_BUILD)/timing.rpt

# SIGN-OFF
# The 1.3 configurations: the same locked limits, the twice-patched RTL and bench, and a [frozen] table against the
# 1.2 layout. The partition runs first, since the group's levels check reads its report. The group's frozen start
# is its routed 1.2 netlist.

.PHONY: signoff-subcarrier_eq_metal signoff-eq_group_metal

signoff-subcarrier_eq_metal: metal-tree macro-power-views metal-subcarrier_eq
	signoff run signoff/subcarrier_eq_metal.toml $(SIGNOFF_FLAGS)

signoff-eq_group_metal: signoff-subcarrier_eq_metal metal-eq_group $(FROZEN_EQ)/bumps.tsv metal-group-start
	signoff run signoff/eq_group_metal.toml $(SIGNOFF_FLAGS)

.PHONY: metal-group-start
metal-group-start: spare-eq_group
	$(SPARE_CHECK_MAKE) $(SPARE_EQ)/handoff/eq_group.v

# CHECKS ON THE 1.3 DESIGN
# The own checks, the DFT simulations, the hand-off views and their stand-alone timing, each on the 1.3 databases and
# the 1.3 sign-off runs, with the grown chains. The spare lists mark the used spares.

METAL_CHECK_MAKE = $(METAL_EQ_MAKE) SC_SIGNOFF=$(METAL_SIGNOFF_SC) EQ_SIGNOFF=$(METAL_SIGNOFF_EQ) \
    OWN_BUILD=$(METAL_BUILD)/own SC_FLOORPLAN_DEF=$(FROZEN_SC)/floorplan.def \
    SIGNOFF_PARASITICS=$(METAL_SIGNOFF_EQ)/parasitics DFT_BUILD=$(METAL_BUILD)/dft \
    DFT_EQ_CHAINS=$(METAL_EQ)/scan_chains.txt HANDOFF=$(METAL_BUILD)/handoff HANDOFF_WORK=$(METAL_EQ)/handoff \
    HANDOFF_TIMING=$(METAL_BUILD)/handoff_timing HANDOFF_EXTRACTION=$(METAL_BUILD)/handoff_extraction \
    SIGNOFF_RUN_SUFFIX=_metal HANDOFF_PARASITICS=signoff \
    HANDOFF_SPARES="$(METAL_SC)/spare_cells.txt $(SPARE_EQ)/spare_cells.txt"

.PHONY: metal-own-checks metal-dft metal-handoff metal-handoff-timing metal-clock metal-ir-report metal-worst-paths

metal-clock:
	$(METAL_CHECK_MAKE) clock-eq_group

metal-own-checks:
	$(METAL_CHECK_MAKE) own-checks

metal-dft: metal-eq_group
	$(METAL_CHECK_MAKE) dft

metal-handoff: metal-eq_group
	$(METAL_CHECK_MAKE) handoff

metal-handoff-timing: metal-eq_group
	$(METAL_CHECK_MAKE) handoff-timing

metal-ir-report:
	$(METAL_CHECK_MAKE) ir-report

metal-worst-paths:
	$(METAL_CHECK_MAKE) worst-paths

# EQUIVALENCE
# The 1.3 partition's routed netlist against the twice-patched RTL, with that synthesis's hints. The lock_lost flop
# has no reset, so the two are compared from two cycles of rst_n on: the first sets locked low, the second lock_lost.

.PHONY: metal-equivalence
metal-equivalence: metal-subcarrier_eq
	$(call prove_equivalent,subcarrier_eq,TAPS=$(TAPS),$(METAL_SC_RTL),$(SC_LIBERTY),$(METAL_SC)/final/subcarrier_eq.v,$(METAL_SC)/synth/stages,$(METAL_BUILD)/equivalence,scan_out,reset: {rst_n: 0},reset_cycles: 2)

# PICTURES
# The change's region before and after, the used spares and the changed nets highlighted.

METAL_PICTURE_ENV = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(METAL_BUILD))/runtime $(SC_LAYOUT_ENV) \
    PICTURE_REGION=$(METAL_SC)/metal_region.txt PICTURE_USED=$(METAL_SC)/spare_used.txt \
    PICTURE_NETS=$(METAL_SC)/metal_nets.txt

.PHONY: metal-pictures
metal-pictures: doc/metal_region_before.png doc/metal_region_after.png

doc/metal_region_before.png: $(METAL_SC)/route.odb flow/metal/picture.tcl
	@mkdir -p $(METAL_BUILD)/runtime
	$(METAL_PICTURE_ENV) PICTURE_DEF=$(SPARE_SC)/final/subcarrier_eq.def PICTURE_OUT=$@ \
	    openroad -gui -no_splash -exit flow/metal/picture.tcl > $(METAL_BUILD)/picture_before.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/picture_before.log; exit 1; }
	convert $@ -strip -colors 64 $@

doc/metal_region_after.png: metal-subcarrier_eq flow/metal/picture.tcl
	@mkdir -p $(METAL_BUILD)/runtime
	$(METAL_PICTURE_ENV) PICTURE_DEF=$(METAL_SC)/final/subcarrier_eq.def PICTURE_OUT=$@ \
	    openroad -gui -no_splash -exit flow/metal/picture.tcl > $(METAL_BUILD)/picture_after.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/picture_after.log; exit 1; }
	convert $@ -strip -colors 64 $@

# SPARE LIST
# The 1.2 list of the partition's spares with the function that each used spare took; the group's spares are unused.

# The 1.2 spare list is written by the spare stage, which the 1.3 stage waits for.
$(METAL_SC)/spare_cells.txt: $(METAL_SC)/route.odb flow/metal/spare_list.py
	python3 flow/metal/spare_list.py --spares $(SPARE_SC)/spare_cells.txt --used $(METAL_SC)/spare_used.txt --out $@

# GDS LAYERS
# Each level's 1.3 GDS against its 1.2 GDS, layer by layer over all that the top draws, the kit cells' own drawing
# included: only metal and via layers may differ. Sign-off holds the partition's base layers, but the group starts
# from a netlist there, so this check is what holds the group's. Layer names, numbers and types come from the kit.

GDS_LAYERS = $(PYTHON_EXE) flow/metal/gds_layers.py --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
GDS_BREAK = $(PYTHON_EXE) flow/metal/gds_break.py --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: metal-gds-layers metal-gds-layers-test

metal-gds-layers: metal-eq_group flow/metal/gds_layers.py
	@failed=0; \
	$(GDS_LAYERS) --before $(SPARE_SC)/final/subcarrier_eq.gds --after $(METAL_SC)/final/subcarrier_eq.gds \
	    --report $(METAL_SC)/gds_layers.rpt || failed=1; \
	$(GDS_LAYERS) --before $(SPARE_EQ)/final/eq_group.gds --after $(METAL_EQ)/final/eq_group.gds \
	    --report $(METAL_EQ)/gds_layers.rpt || failed=1; \
	test $$failed -eq 0

# The check must pass on a level against itself and on a copy with one metal shape moved. It must fail on release
# 1.1 against 1.2, where the spares changed the base layers, on a copy with one base shape of a kit cell or one cell
# placement moved, and on a cut file.

GDS_TEST := $(METAL_BUILD)/gds_layers_test
GDS_TEST_SC := $(SPARE_SC)/final/subcarrier_eq.gds
GDS_TEST_EQ := $(SPARE_EQ)/final/eq_group.gds
GDS_TEST_CASES := \
    subcarrier_eq_same:pass:$(GDS_TEST_SC):$(GDS_TEST_SC) \
    subcarrier_eq_release_1_1:fail:$(ECO_SC)/final/subcarrier_eq.gds:$(GDS_TEST_SC) \
    subcarrier_eq_base_shape:fail:$(GDS_TEST_SC):$(GDS_TEST)/subcarrier_eq_base_shape.gds \
    subcarrier_eq_metal_shape:pass:$(GDS_TEST_SC):$(GDS_TEST)/subcarrier_eq_metal_shape.gds \
    subcarrier_eq_cut_file:fail:$(GDS_TEST_SC):$(GDS_TEST)/subcarrier_eq_cut_file.gds \
    eq_group_same:pass:$(GDS_TEST_EQ):$(GDS_TEST_EQ) \
    eq_group_release_1_1:fail:$(ECO_EQ)/final/eq_group.gds:$(GDS_TEST_EQ) \
    eq_group_base_placement:fail:$(GDS_TEST_EQ):$(GDS_TEST)/eq_group_base_placement.gds \
    eq_group_metal_shape:pass:$(GDS_TEST_EQ):$(GDS_TEST)/eq_group_metal_shape.gds

metal-gds-layers-test: spare-eq_group flow/metal/gds_layers.py flow/metal/gds_break.py
	@mkdir -p $(GDS_TEST)
	$(GDS_BREAK) --gds $(GDS_TEST_SC) --out $(GDS_TEST)/subcarrier_eq_base_shape.gds --cell TIEHIx1_ASAP7_75t_R \
	    --shape "Active drawing"
	$(GDS_BREAK) --gds $(GDS_TEST_SC) --out $(GDS_TEST)/subcarrier_eq_metal_shape.gds --shape "M3 drawing"
	head -c 2000000 $(GDS_TEST_SC) > $(GDS_TEST)/subcarrier_eq_cut_file.gds
	$(GDS_BREAK) --gds $(GDS_TEST_EQ) --out $(GDS_TEST)/eq_group_base_placement.gds --instance TIELOx1_ASAP7_75t_R
	$(GDS_BREAK) --gds $(GDS_TEST_EQ) --out $(GDS_TEST)/eq_group_metal_shape.gds --shape "M5 drawing"
	@failed=0; for case in $(GDS_TEST_CASES); do \
	    IFS=: read name expected before after <<< "$$case"; \
	    $(GDS_LAYERS) --before $$before --after $$after --report $(GDS_TEST)/$$name.rpt > $(GDS_TEST)/$$name.log 2>&1; \
	    status=$$?; \
	    line=$$(tail -1 $(GDS_TEST)/$$name.rpt 2>/dev/null); \
	    if [ $$expected = pass ] && [ $$status -eq 0 ]; then \
	        echo "PASS $$name: passes: $$line"; \
	    elif [ $$expected = fail ] && [ $$status -ne 0 ] && [[ "$$line" == "FAIL gds layers"* ]]; then \
	        echo "PASS $$name: fails: $$line"; \
	    else \
	        echo "FAIL $$name: expected to $$expected, exit $$status: $${line:-no report}"; failed=1; \
	    fi; \
	done; test $$failed -eq 0

# SPARE CHECK
# The spare check of release 1.2 on the 1.3 partition, with the stage's used-spare list and tap list and the
# specification's mapping: the used spares are held to the mapping, every other spare to the spare rules. The group's
# database is 1.2's and keeps the plain rules, read with its 1.3 chain description. The test sees the check fail on a
# copy of the partition with one used pin on a wrong net.

METAL_MAPPING := flow/metal/mapping.txt
METAL_CHECK_SC = $(SPARE_CHECK_SC) SPARE_DATABASE=$(METAL_SC)/route.odb SPARE_CHAINS=$(METAL_SC)/scan_chains.txt \
    SPARE_USED=$(METAL_SC)/spare_used.txt SPARE_MAPPING=$(METAL_MAPPING) SPARE_TAPS=$(METAL_SC)/taps.txt

.PHONY: metal-spare-check metal-spare-check-test

metal-spare-check: metal-eq_group $(METAL_EQ)/scan_chains.txt
	$(METAL_CHECK_SC) SPARE_REPORT=$(METAL_SC)/spare_check.rpt SPARE_BOXES=$(METAL_SC)/spare_clusters.txt \
	    $(call layout,flow/spare/check.tcl,$(METAL_SC)/spare_check.log)
	@cat $(METAL_SC)/spare_check.rpt
	$(SPARE_CHECK_EQ) SPARE_CHAINS=$(METAL_EQ)/scan_chains.txt SPARE_REPORT=$(METAL_EQ)/spare_check.rpt \
	    SPARE_BOXES=$(METAL_EQ)/spare_clusters.txt $(call layout,flow/spare/check.tcl,$(METAL_EQ)/spare_check.log)
	@cat $(METAL_EQ)/spare_check.rpt

METAL_BREAKS := used_pin
METAL_CHECK_TEST := $(METAL_BUILD)/check_test

metal-spare-check-test: metal-subcarrier_eq flow/spare/break.tcl
	@mkdir -p $(METAL_CHECK_TEST)
	@failed=0; for break in $(METAL_BREAKS); do \
	    copy=$(METAL_CHECK_TEST)/$$break; \
	    SPARE_DATABASE=$(METAL_SC)/route.odb SPARE_BREAK=$$break SPARE_OUT=$$copy.odb \
	        SPARE_CHAINS=$(METAL_SC)/scan_chains.txt SPARE_CHAINS_OUT=$$copy.chains \
	        SPARE_USED=$(METAL_SC)/spare_used.txt \
	        $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/spare/break.tcl > $$copy.break.log 2>&1 \
	        || { echo "FAIL could not break: $$break"; failed=1; continue; }; \
	    if $(METAL_CHECK_SC) SPARE_DATABASE=$$copy.odb SPARE_CHAINS=$$copy.chains SPARE_REPORT=$$copy.rpt \
	        SPARE_BOXES=$$copy.boxes $(PNR) -threads $(TOOL_THREADS) -no_splash -exit flow/spare/check.tcl \
	        > $$copy.log 2>&1; then \
	        echo "FAIL spare check passes a database with a broken $$break"; failed=1; \
	    elif grep -q '^FAIL' $$copy.rpt; then \
	        echo "PASS spare check fails on a broken $$break: $$(grep -m1 '^FAIL' $$copy.rpt)"; \
	    else \
	        echo "FAIL spare check stops on a broken $$break without a failing item: $$(tail -1 $$copy.log)"; \
	        failed=1; \
	    fi; \
	done; test $$failed -eq 0

# DRC OF THE CHANGE
# Sign-off checks a draw of DRC windows in each run. The change is judged over the windows that its wiring crosses,
# in the union of the release run's draw and the draws of the --seed runs named in METAL_DRC_SEEDS (SEED:FOLDER
# pairs, each a run of 'signoff run signoff/subcarrier_eq_metal.toml --only drc --seed SEED --out FOLDER').

METAL_DRC_SEEDS ?=

.PHONY: metal-drc-coverage
$(METAL_SC)/change_windows.txt: $(METAL_SC)/route.odb flow/metal/change_windows.py
	python3 flow/metal/change_windows.py --before $(SPARE_SC)/final/subcarrier_eq.def \
	    --after $(METAL_SC)/final/subcarrier_eq.def --nets $(METAL_SC)/metal_nets.txt --out $@

metal-drc-coverage: $(METAL_SC)/change_windows.txt
	$(PYTHON_EXE) signoff/drc_coverage.py --level subcarrier_eq --run release-1.3:0:$(METAL_SIGNOFF_SC) \
	    $(foreach seed,$(METAL_DRC_SEEDS),--run seed-run:$(seed)) --boxes $(METAL_SC)/change_windows.txt \
	    --out $(METAL_BUILD)/drc_coverage.txt
	@cat $(METAL_BUILD)/drc_coverage.txt
