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
METAL_BENCH_RUNS := $(ECO_BENCH_RUNS) +test=lock_lost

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
