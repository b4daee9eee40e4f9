# Sandhill-EQ subcarrier group: RTL, tests, layout and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
-include flow/eq_group.mk
include flow/own_checks.mk
include tests/dft/dft.mk
include flow/handoff.mk
include flow/eco/eco.mk
include flow/spare/spare.mk
include flow/metal/metal.mk

PYTHON ?= python3

.PHONY: ci unit bench early clean

# UNIT TESTS
# Each unit test writes its vectors from the reference model and compares the unit with them bit for bit.

UNIT_SIZED_TESTS := input_stage fir cma_error tap_control corr_engine ls_solver
UNIT_VECTOR_TESTS := pilot_track pilot_timing
# Every other test folder holds a bench that needs no vectors.
UNIT_PLAIN_TESTS := $(filter-out $(UNIT_SIZED_TESTS) $(UNIT_VECTOR_TESTS),$(notdir $(wildcard tests/unit/*)))
UNIT_BUILD := build/unit

# $(call unit_result,NAME,COMMAND): counts a test that passes when COMMAND succeeds and its log says BENCH PASS
# and never BENCH FAIL.
define unit_result
if $(2) && grep -q '^BENCH PASS' $(UNIT_BUILD)/$(1).log && ! grep -q 'BENCH FAIL' $(UNIT_BUILD)/$(1).log; then \
    echo "PASS unit $(1)"; passed=$$((passed + 1)); \
else \
    echo "FAIL unit $(1) (see $(UNIT_BUILD)/$(1).log)"; failed=$$((failed + 1)); \
fi
endef

unit:
	@mkdir -p $(UNIT_BUILD)
	@passed=0; failed=0; \
	for unit in $(UNIT_SIZED_TESTS); do \
	    rm -rf $(UNIT_BUILD)/$$unit; \
	    $(call unit_result,$$unit,$(PYTHON) tests/unit/$$unit/gen.py $(UNIT_BUILD)/$$unit --taps $(TAPS) > $(UNIT_BUILD)/$$unit.gen.log 2>&1 && \
	        $(call simulate_unit,tests/unit/$$unit/files.f,tb_$$unit,TAPS=$(TAPS),+vectors=$(UNIT_BUILD)/$$unit,$(UNIT_BUILD)/$$unit.log)); \
	done; \
	for unit in $(UNIT_VECTOR_TESTS); do \
	    rm -rf $(UNIT_BUILD)/$$unit; \
	    $(call unit_result,$$unit,$(PYTHON) tests/unit/$$unit/gen.py $(UNIT_BUILD)/$$unit > $(UNIT_BUILD)/$$unit.gen.log 2>&1 && \
	        $(call simulate_unit,tests/unit/$$unit/files.f,tb_$$unit,,+vectors=$(UNIT_BUILD)/$$unit,$(UNIT_BUILD)/$$unit.log)); \
	done; \
	for unit in $(UNIT_PLAIN_TESTS); do \
	    $(call unit_result,$$unit,$(call simulate_unit,tests/unit/$$unit/files.f,$${unit}_tb,,,$(UNIT_BUILD)/$$unit.log)); \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF, FUNCTION
# The partition is tested where it stands, by the group's bench. Mutants of both levels are drawn on every run. Line
# and branch coverage is measured at the group, whose runs reach every module of both levels (a module's instances
# count as one); the partition's whole sign-off measures it again.

.PHONY: bench-subcarrier_eq bench-eq_group

bench: bench-subcarrier_eq bench-eq_group

bench-subcarrier_eq:
	signoff run signoff/subcarrier_eq.toml --only lock,design,bench,mutants

# The group's configuration takes its power sources from the bump list, which the group's power grid stage writes.
bench-eq_group: $(EQ_BUILD)/bumps.tsv
	signoff run signoff/eq_group.toml --only lock,design,bench,coverage,mutants

# SIGN-OFF, EARLY
# Constraints and taps of the placed partition, and constraints of the group's synthesized netlist. The 1.3
# partition's configuration is checked on the twice-patched RTL's netlist; the group's netlist is the same in every
# release.

early: $(SC_BUILD)/place.odb abstract-subcarrier_eq $(EQ_BUILD)/synth/eq_group.v $(EQ_BUILD)/bumps.tsv metal-tree metal-synth
	signoff run signoff/subcarrier_eq.toml --early $(SC_BUILD)/place.def
	signoff run signoff/eq_group.toml --early $(EQ_BUILD)/synth/eq_group.v
	signoff run signoff/subcarrier_eq_metal.toml --early $(METAL_SC)/synth/subcarrier_eq.v

# CONTINUOUS INTEGRATION
# What is released is release 1.3: the unit tests and the bench checks run on the twice-patched copy of the tree,
# with the 1.3 configurations. The frozen flow runs through global placement of the partition, with its floorplan
# check and the placed netlist proved equal to the frozen RTL, and the early checks run on both levels.

ci: macro-power-views metal-unit own-checks-test bench-subcarrier_eq_metal place-subcarrier_eq check-subcarrier_eq equivalence-subcarrier_eq ci-group
	@echo "ci: all stages passed"

# The group's checks in CI read partition views written from the placed partition.
.PHONY: ci-group
ci-group: place-subcarrier_eq
	$(MAKE) --no-print-directory SC_ABSTRACT_STAGE=place bench-eq_group_metal early

# SIGN-OFF, WHOLE
# Release 1.3: both levels of 1.0.1 from a clean checkout to GDS, the 1.1 ECO on them, the spare stage on both 1.1
# levels, the metal-only stage on the 1.2 partition and the group streamed again with it, the whole sign-off of each
# 1.3 level (the partition first, since the group's levels check reads its run), then the spare check and its test,
# the GDS layer comparison and its test, the timing through the change, the own checks, the DFT simulations and the
# hand-off views on the 1.3 design, which read the sign-off runs, their stand-alone timing, and the pictures. With -j2
# the group's layout goes on beside the partition's stages. The routed partition is held to the patched RTL by the
# sign-off's rtl and equiv checks; the own proof (make metal-equivalence) ends undecided and is not part of the run.

.PHONY: signoff signoff-1.2 signoff-1.1 signoff-1.0.1 signoff-subcarrier_eq signoff-eq_group

signoff: signoff-eq_group_metal
	$(MAKE) --no-print-directory -j1 -k metal-spare-check metal-spare-check-test metal-gds-layers metal-gds-layers-test \
	    metal-timing metal-clock metal-own-checks metal-dft metal-handoff-timing metal-pictures

# Release 1.2 as it was signed off, by its own configurations.
signoff-1.2: signoff-eq_group_spare
	$(MAKE) --no-print-directory -j1 -k spare-check spare-check-test spare-equivalence spare-clock spare-own-checks \
	    spare-dft spare-handoff-timing spare-pictures

# Release 1.1 as it was signed off, by its own configurations.
signoff-1.1: signoff-eq_group_eco
	$(MAKE) --no-print-directory -k eco-except-check eco-equivalence eco-clock eco-own-checks eco-dft eco-handoff-timing \
	    eco-pictures

# Release 1.0.1 as it was signed off, by its own configurations.
signoff-1.0.1: signoff-eq_group
	$(MAKE) --no-print-directory -k clock-eq_group own-checks dft handoff-timing handoff-timing-extraction

# A release run adds --release; sign-off records figures only in a run of its own (--only ... --record).
SIGNOFF_FLAGS ?= -j 4

signoff-subcarrier_eq: macro-power-views gds-subcarrier_eq handoff-subcarrier_eq
	signoff run signoff/subcarrier_eq.toml $(SIGNOFF_FLAGS)

signoff-eq_group: signoff-subcarrier_eq abstract-subcarrier_eq gds-eq_group $(EQ_BUILD)/bumps.tsv
	signoff run signoff/eq_group.toml $(SIGNOFF_FLAGS)

clean:
	rm -rf build/unit build/subcarrier_eq build/eq_group build/signoff build/dft build/handoff build/handoff_timing build/handoff_extraction build/own build/eco build/spare build/metal
