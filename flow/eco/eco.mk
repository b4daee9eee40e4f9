# RELEASE 1.1: FUNCTIONAL ECO ERROR_PEAK
# The frozen 1.0.1 tree builds the released databases as before. The change lives in eco/ as a patch, which is
# applied to a copy of the tree. The copy is synthesized with the frozen settings, the cones that differ are copied
# into the routed partition by the ECO stage, and the group is streamed and timed again on the new partition.

ECO_BUILD := build/eco

# The frozen levels' folders by name, since the ECO's own sub-makes set SC_BUILD to the ECO partition's folder.
FROZEN_SC := build/subcarrier_eq
FROZEN_EQ := build/eq_group
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCH := eco/error_peak.patch
ECO_MANIFEST := eco/release_1_0_1_manifest.txt
ECO_SC := $(ECO_BUILD)/subcarrier_eq
ECO_EQ := $(ECO_BUILD)/eq_group
ECO_SC_RTL := $(addprefix $(ECO_TREE)/,$(SC_RTL))
ECO_SIGNOFF_SC := $(SIGNOFF_OUT)/subcarrier_eq_eco
ECO_SIGNOFF_EQ := $(SIGNOFF_OUT)/eq_group_eco

# Bench runs that the patch adds to the design file's list.
ECO_BENCH_RUNS := +test=error_peak

# Files of the frozen tree that the copy takes: everything that the patch or a run in the copy reads.
ECO_TREE_FILES := Makefile design.json $(wildcard designs/*.json) $(wildcard rtl/*.sv) $(wildcard models/*) \
    $(wildcard model/eqmodel/*.py) $(wildcard tb/*) $(wildcard tests/cases/*) $(wildcard tests/unit/*/*) \
    $(wildcard tests/dft/*) $(wildcard tools/*.mk tools/*.tcl tools/hooks/*) $(wildcard flow/*.mk flow/*.tcl flow/*.py) \
    $(wildcard flow/eco/*) $(wildcard flow/spare/*) $(wildcard flow/metal/*) \
    $(wildcard constraints/*)

.PHONY: eco eco-tree eco-unit eco-synth eco-start-check eco-subcarrier_eq eco-eq_group eco-pictures
.PHONY: signoff-subcarrier_eq_eco signoff-eq_group_eco bench-subcarrier_eq_eco bench-eq_group_eco

eco: eco-subcarrier_eq eco-eq_group

# PATCHED TREE
# The patch must apply exactly: a hunk that needs an offset or fuzz means that the frozen tree has moved.

eco-tree: $(ECO_TREE)/applied $(ECO_BUILD)/design.json $(ECO_BUILD)/designs/subcarrier_eq.json

$(ECO_BUILD)/tree.hash: content-check
	$(call stamp,$@,$(ECO_PATCH) $(ECO_TREE_FILES),)

$(ECO_TREE)/applied: $(ECO_BUILD)/tree.hash
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	tar -cf - $(ECO_TREE_FILES) | tar -xf - -C $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 -F0 --dry-run < $(ECO_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; exit 1; }
	! grep -E 'offset|fuzz|FAILED|Reversed|malformed' $(ECO_BUILD)/patch.log
	patch -d $(ECO_TREE) -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH) >> $(ECO_BUILD)/patch.log 2>&1
	touch $@

$(ECO_BUILD)/design.json: $(ECO_TREE)/applied flow/eco/design_json.py flow/eco/eco.mk
	python3 flow/eco/design_json.py --design design.json --tree $(ECO_TREE) --plusargs $(ECO_BENCH_RUNS) --out $@

$(ECO_BUILD)/designs/subcarrier_eq.json: $(ECO_TREE)/applied flow/eco/design_json.py flow/eco/eco.mk
	@mkdir -p $(dir $@)
	python3 flow/eco/design_json.py --design designs/subcarrier_eq.json --tree $(ECO_TREE) \
	    --plusargs $(ECO_BENCH_RUNS) --out $@

# The unit tests of the patched copy, the new register's among them.
eco-unit: $(ECO_TREE)/applied
	$(MAKE) --no-print-directory -C $(ECO_TREE) unit

# RESYNTHESIS
# The patched RTL with the frozen synthesis script and settings. Its netlist is files.synth of the ECO sign-off.

eco-synth: $(ECO_TREE)/applied
	$(MAKE) --no-print-directory synth-subcarrier_eq SC_BUILD=$(ECO_SC) SC_RTL="$(ECO_SC_RTL)"

# START
# The ECO begins from the released databases: the rebuilt GDS of both levels must hash equal to release 1.0.1's.

eco-start-check: gds-subcarrier_eq gds-eq_group
	@for gds in $(SC_FINAL)/subcarrier_eq.gds:subcarrier_eq/subcarrier_eq.gds $(EQ_GDS):eq_group.gds; do \
	    file=$${gds%%:*}; name=$${gds#*:}; \
	    expected=$$(awk -v name=$$name '$$3 == name {print $$2}' $(ECO_MANIFEST)); \
	    actual=$$(sha256sum $$file | cut -d' ' -f1); \
	    if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	        echo "eco: $$file is not release 1.0.1's $$name ($$actual, expected $${expected:-none})"; exit 1; \
	    fi; \
	    echo "eco: $$file equals release 1.0.1's $$name"; \
	done

# PARTITION ECO STAGE
# The plan lists the cones that differ between the frozen and the patched synthesis; the stage applies it to the
# routed 1.0.1 partition and writes route.odb and the chain description in its own folder. From there the frozen
# final, stream, view and constraint stages run unchanged on the ECO folder.

ECO_SC_STAGE_INPUTS := $(FROZEN_SC)/final.odb $(FROZEN_SC)/scan_chains.txt $(FROZEN_SC)/synth/subcarrier_eq.v \
    $(ECO_SC)/synth/subcarrier_eq.v flow/eco/cone_diff.py flow/eco/subcarrier_eq.tcl flow/subcarrier_eq/corners.tcl \
    flow/cell_libraries.tcl flow/subcarrier_eq/reports.tcl

$(ECO_SC)/eco.hash: eco-synth eco-start-check content-check
	$(call stamp,$@,$(ECO_SC_STAGE_INPUTS),THREADS=$(ROUTE_THREADS))

$(ECO_SC)/route.odb $(ECO_SC)/scan_chains.txt &: $(ECO_SC)/eco.hash
	python3 flow/eco/cone_diff.py --frozen $(FROZEN_SC)/synth/subcarrier_eq.v --patched $(ECO_SC)/synth/subcarrier_eq.v \
	    --liberty $(SC_LIBERTY) --plan $(ECO_SC)/eco_plan.tcl --report $(ECO_SC)/eco_diff.txt
	$(SC_STAGE_ENV) FLOW_BUILD=$(ECO_SC) ECO_START=$(FROZEN_SC) ECO_PLAN=$(ECO_SC)/eco_plan.tcl \
	$(call layout,flow/eco/subcarrier_eq.tcl,$(ECO_SC)/eco.log)
	@cat $(ECO_SC)/eco_summary.txt

ECO_SC_MAKE = $(MAKE) --no-print-directory SC_BUILD=$(ECO_SC) SC_RTL="$(ECO_SC_RTL)" -o $(ECO_SC)/route.odb \
    -o $(ECO_SC)/scan_chains.txt

eco-subcarrier_eq: $(ECO_SC)/route.odb
	$(ECO_SC_MAKE) gds-subcarrier_eq picture-subcarrier_eq handoff-subcarrier_eq abstract-subcarrier_eq

# GROUP
# Netlist, placement and wiring stay the group's own 1.0.1 ones. Its GDS takes the ECO partition's under each
# placement, and its chain description takes the partition chains' new lengths.

ECO_EQ_MAKE = $(MAKE) --no-print-directory SC_BUILD=$(ECO_SC) SC_RTL="$(ECO_SC_RTL)" -o $(ECO_SC)/route.odb \
    -o $(ECO_SC)/scan_chains.txt -o $(EQ_BUILD)/route.odb -o $(EQ_BUILD)/final/eq_group.def \
    EQ_GDS=$(ECO_EQ)/final/eq_group.gds

# The frozen chain descriptions are written by each level's place stage.
$(ECO_EQ)/scan_chains.txt: $(FROZEN_EQ)/route.odb $(FROZEN_SC)/place.odb $(ECO_SC)/scan_chains.txt flow/eco/group_chains.py
	@mkdir -p $(ECO_EQ)
	python3 flow/eco/group_chains.py --group $(FROZEN_EQ)/scan_chains.txt \
	    --partition-before $(FROZEN_SC)/scan_chains.txt --partition-after $(ECO_SC)/scan_chains.txt --out $@

eco-eq_group: eco-subcarrier_eq $(ECO_EQ)/scan_chains.txt
	@mkdir -p $(ECO_EQ)/final
	$(ECO_EQ_MAKE) $(ECO_EQ)/final/eq_group.gds

# SIGN-OFF
# The ECO configurations: the same locked limits as 1.0.1, the patched RTL and bench, and a [frozen] table against
# the 1.0.1 layout. The partition runs first, since the group's levels check reads its report.

bench-subcarrier_eq_eco: eco-tree
	signoff run signoff/subcarrier_eq_eco.toml --only lock,design,bench,mutants

bench-eq_group_eco: eco-tree $(EQ_BUILD)/bumps.tsv
	signoff run signoff/eq_group_eco.toml --only lock,design,bench,coverage,mutants

signoff-subcarrier_eq_eco: eco-tree macro-power-views eco-subcarrier_eq
	signoff run signoff/subcarrier_eq_eco.toml $(SIGNOFF_FLAGS)

# The group's frozen start is its routed 1.0.1 netlist.
signoff-eq_group_eco: signoff-subcarrier_eq_eco eco-eq_group $(EQ_BUILD)/bumps.tsv $(HANDOFF_WORK)/eq_group.v
	signoff run signoff/eq_group_eco.toml $(SIGNOFF_FLAGS)

# CHECKS ON THE ECO DESIGN
# The own checks, the DFT simulations, the hand-off views and their stand-alone timing, each on the ECO databases
# and the ECO sign-off runs.

ECO_CHECK_MAKE = $(ECO_EQ_MAKE) SC_SIGNOFF=$(ECO_SIGNOFF_SC) EQ_SIGNOFF=$(ECO_SIGNOFF_EQ) OWN_BUILD=$(ECO_BUILD)/own \
    SC_FLOORPLAN_DEF=$(SC_BUILD)/floorplan.def SIGNOFF_PARASITICS=$(ECO_SIGNOFF_EQ)/parasitics \
    DFT_BUILD=$(ECO_BUILD)/dft DFT_EQ_CHAINS=$(ECO_EQ)/scan_chains.txt HANDOFF=$(ECO_BUILD)/handoff \
    HANDOFF_WORK=$(ECO_EQ)/handoff HANDOFF_TIMING=$(ECO_BUILD)/handoff_timing \
    HANDOFF_EXTRACTION=$(ECO_BUILD)/handoff_extraction SIGNOFF_RUN_SUFFIX=_eco HANDOFF_PARASITICS=signoff

.PHONY: eco-checks eco-own-checks eco-dft eco-handoff eco-handoff-timing eco-handoff-timing-extraction eco-clock
eco-checks: eco-clock eco-own-checks eco-dft eco-handoff-timing eco-handoff-timing-extraction

eco-clock:
	$(ECO_CHECK_MAKE) clock-eq_group

eco-own-checks:
	$(ECO_CHECK_MAKE) own-checks

eco-dft: eco-eq_group
	$(ECO_CHECK_MAKE) dft

eco-handoff: eco-eq_group
	$(ECO_CHECK_MAKE) handoff

eco-handoff-timing: eco-eq_group
	$(ECO_CHECK_MAKE) handoff-timing

# PICTURES
# The ECO region before and after, the added cells highlighted after, and the whole ECO partition.

ECO_PICTURE_ENV = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(ECO_BUILD))/runtime $(SC_LAYOUT_ENV) \
    PICTURE_REGION=$(ECO_SC)/eco_region.txt

eco-pictures: doc/eco_region_before.png doc/eco_region_after.png doc/subcarrier_eq_eco.png

doc/eco_region_before.png: $(ECO_SC)/route.odb flow/eco/picture.tcl
	@mkdir -p $(ECO_BUILD)/runtime
	$(ECO_PICTURE_ENV) PICTURE_DEF=$(SC_FINAL)/subcarrier_eq.def PICTURE_OUT=$@ \
	    openroad -gui -no_splash -exit flow/eco/picture.tcl > $(ECO_BUILD)/picture_before.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/picture_before.log; exit 1; }
	convert $@ -strip -colors 64 $@

doc/eco_region_after.png: eco-subcarrier_eq flow/eco/picture.tcl
	@mkdir -p $(ECO_BUILD)/runtime
	$(ECO_PICTURE_ENV) PICTURE_DEF=$(ECO_SC)/final/subcarrier_eq.def PICTURE_ADDED=$(ECO_SC)/eco_added.txt \
	    PICTURE_OUT=$@ openroad -gui -no_splash -exit flow/eco/picture.tcl > $(ECO_BUILD)/picture_after.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/picture_after.log; exit 1; }
	convert $@ -strip -colors 64 $@

doc/subcarrier_eq_eco.png: eco-subcarrier_eq
	cp $(ECO_SC)/final/subcarrier_eq.png $@

# EQUIVALENCE
# The ECO partition's routed netlist against the patched RTL, as the placed netlist is proved in CI, with the
# patched synthesis's hints.

.PHONY: eco-equivalence
eco-equivalence: eco-subcarrier_eq
	$(call prove_equivalent,subcarrier_eq,TAPS=$(TAPS),$(ECO_SC_RTL),$(SC_LIBERTY),$(ECO_SC)/final/subcarrier_eq.v,$(ECO_SC)/synth/stages,$(ECO_BUILD)/equivalence,scan_out)

# FROZEN EXCEPTIONS
# The partition configuration lists the removed start cells by hand; this holds the list to what the stage removed.

.PHONY: eco-except-check
eco-except-check: $(ECO_SC)/route.odb
	python3 -c 'import sys, tomllib; \
	    listed = set(tomllib.load(open("signoff/subcarrier_eq_eco.toml", "rb"))["frozen"]["except"]); \
	    removed = set(open("$(ECO_SC)/eco_removed.txt").read().split()); \
	    print(f"eco-except-check: {len(listed)} listed, {len(removed)} removed"); \
	    sys.exit(0 if listed == removed else f"eco-except-check: FAIL: listed only {sorted(listed - removed)[:5]}, removed only {sorted(removed - listed)[:5]}")'

eco-handoff-timing-extraction: eco-eq_group
	$(ECO_CHECK_MAKE) handoff-timing-extraction

# PATHS THROUGH THE CHANGE
# The worst setup and hold paths into the read-data registers before and after the ECO, and into the new flops, on
# the router's extraction of each database, in the func mode.

.PHONY: eco-paths
ECO_PATH_GROUPS := read-data u_regs.cfg_rdata* D error-peak u_regs.error_peak* D error-peak-scan u_regs.error_peak* SI

eco-paths:
	@mkdir -p $(ECO_BUILD)/paths
	$(SC_LAYOUT_ENV) SIGNOFF_MODE=func PATHS_GROUPS="$(ECO_PATH_GROUPS)" \
	    PATHS_REPORT=$(ECO_BUILD)/paths/before.rpt $(call layout,flow/eco/paths.tcl,$(ECO_BUILD)/paths/before.log)
	$(SC_LAYOUT_ENV) FLOW_BUILD=$(ECO_SC) SIGNOFF_MODE=func \
	    PATHS_GROUPS="$(ECO_PATH_GROUPS)" PATHS_REPORT=$(ECO_BUILD)/paths/after.rpt \
	    $(call layout,flow/eco/paths.tcl,$(ECO_BUILD)/paths/after.log)
	@cat $(ECO_BUILD)/paths/before.rpt $(ECO_BUILD)/paths/after.rpt
