# Sandhill-EQ subcarrier group: RTL, tests, layout and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
-include flow/eq_group.mk
include tests/dft/dft.mk

PYTHON ?= python3

.PHONY: ci unit bench mutants early clean

# UNIT TESTS
# Each unit test writes its vectors from the reference model and compares the unit with them bit for bit.

UNIT_VECTOR_TESTS := input_stage fir cma_error tap_control corr_engine ls_solver pilot_track pilot_timing
UNIT_PLAIN_TESTS := reg_port sram_bist
UNIT_BUILD := build/unit

unit:
	@mkdir -p $(UNIT_BUILD)
	@passed=0; failed=0; \
	for unit in $(UNIT_VECTOR_TESTS); do \
	    rm -rf $(UNIT_BUILD)/$$unit; \
	    if $(PYTHON) tests/unit/$$unit/gen.py $(UNIT_BUILD)/$$unit > $(UNIT_BUILD)/$$unit.gen.log 2>&1 && \
	       $(call simulate_unit,tests/unit/$$unit/files.f,tb_$$unit,+vectors=$(UNIT_BUILD)/$$unit,$(UNIT_BUILD)/$$unit.log) && \
	       tail -1 $(UNIT_BUILD)/$$unit.log | grep -q '^BENCH PASS'; then \
	        echo "PASS unit $$unit"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL unit $$unit (see $(UNIT_BUILD)/$$unit.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	for unit in $(UNIT_PLAIN_TESTS); do \
	    if $(call simulate_unit,tests/unit/$$unit/files.f,$${unit}_tb,,$(UNIT_BUILD)/$$unit.log) && \
	       grep -q '^BENCH PASS' $(UNIT_BUILD)/$$unit.log && ! grep -q 'BENCH FAIL' $(UNIT_BUILD)/$$unit.log; then \
	        echo "PASS unit $$unit"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL unit $$unit (see $(UNIT_BUILD)/$$unit.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF, FUNCTION
# The partition is tested where it stands, by the group's bench.

bench:
	signoff run signoff/subcarrier_eq.toml --only lock,design,bench
	signoff run signoff/eq_group.toml --only lock,design,bench

# SIGN-OFF, EARLY
# Constraints and taps of the placed partition, and of the group's synthesized netlist.

early: $(SC_BUILD)/place.def
	signoff run signoff/subcarrier_eq.toml --early $(SC_BUILD)/place.def

# CONTINUOUS INTEGRATION

ci: unit bench place-subcarrier_eq check-subcarrier_eq early
	@echo "ci: all stages passed"

clean:
	rm -rf build/unit build/subcarrier_eq build/eq_group build/signoff build/dft
