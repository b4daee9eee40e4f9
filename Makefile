# Sandhill-EQ subcarrier group: RTL, tests, layout and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
-include flow/eq_group.mk
include flow/own_checks.mk
include tests/dft/dft.mk
include flow/handoff.mk
include flow/spare/spare.mk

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
# Constraints and taps of the placed partition, and constraints of the group's synthesized netlist.

early: $(SC_BUILD)/place.odb abstract-subcarrier_eq $(EQ_BUILD)/synth/eq_group.v $(EQ_BUILD)/bumps.tsv
	signoff run signoff/subcarrier_eq.toml --early $(SC_BUILD)/place.def
	signoff run signoff/eq_group.toml --early $(EQ_BUILD)/synth/eq_group.v

# CONTINUOUS INTEGRATION
# The unit tests and the bench checks, the flow through global placement of the partition, with its floorplan check
# and the placed netlist proved equal to the RTL, and the early checks on both levels.

ci: macro-power-views unit own-checks-test bench-subcarrier_eq place-subcarrier_eq check-subcarrier_eq equivalence-subcarrier_eq ci-group
	@echo "ci: all stages passed"

# The group's checks in CI read partition views written from the placed partition.
.PHONY: ci-group
ci-group: place-subcarrier_eq
	$(MAKE) --no-print-directory SC_ABSTRACT_STAGE=place bench-eq_group early

# SIGN-OFF, WHOLE
# Both levels from a clean checkout to GDS: the partition and then the group routed from the RTL, the spare stage on
# each routed database, the whole sign-off of each level (the partition first, since the group's levels check reads
# its run), then the spare check and its test, the clock report, the own checks, the DFT simulations, the hand-off
# views and their stand-alone timing, which read the sign-off runs, and the pictures. With -j2 the group's layout goes
# on beside the partition's sign-off.

.PHONY: signoff signoff-subcarrier_eq signoff-eq_group release-pictures

signoff: signoff-eq_group
	$(MAKE) --no-print-directory -j1 -k spare-check spare-check-test release-clock release-own-checks release-dft \
	    release-handoff-timing release-handoff-timing-extraction release-pictures

# A release run adds --release; sign-off records figures only in a run of its own (--only ... --record).
SIGNOFF_FLAGS ?= -j 4

# The configurations' [frozen] start is each level's final layout before the spare stage.
signoff-subcarrier_eq: macro-power-views gds-subcarrier_eq spare-subcarrier_eq
	signoff run signoff/subcarrier_eq.toml $(SIGNOFF_FLAGS)

signoff-eq_group: signoff-subcarrier_eq spare-eq_group $(EQ_BUILD)/bumps.tsv
	signoff run signoff/eq_group.toml $(SIGNOFF_FLAGS)

release-pictures: spare-pictures
	$(RELEASE_MAKE) picture-eq_group

clean:
	rm -rf build/unit build/subcarrier_eq build/eq_group build/signoff build/dft build/handoff build/handoff_timing build/handoff_extraction build/own build/spare
