# ----------------------------------------------------------------------------
# unit_line.mk: line path unit tests
# ----------------------------------------------------------------------------
# SIM and SIM_FLAGS name the simulator and its usual flags. They are set by
# the tools make include, and the target fails when SIM is empty.

UNIT_LINE_DIR   := tests/unit/line
UNIT_LINE_BUILD := build/line
UNIT_LINE_TESTS := loopback corrupt header nolock underrun unlock
UNIT_LINE_SEED  ?= 1
UNIT_LINE_FLAGS := --timescale 1ns/1ps
VERILATOR       ?= verilator

.PHONY: unit-line unit-line-sim unit-line-verilator

unit-line: unit-line-sim unit-line-verilator

# Four-state simulator, one run per test
unit-line-sim:
	@test -n "$(SIM)" || { echo "unit-line: SIM is not set"; exit 1; }
	@mkdir -p $(UNIT_LINE_BUILD)
	@passed=0; failed=0; \
	for test in $(UNIT_LINE_TESTS); do \
	  log=$(UNIT_LINE_BUILD)/sim_$$test.log; \
	  if $(SIM) $(SIM_FLAGS) $(UNIT_LINE_FLAGS) -f $(UNIT_LINE_DIR)/files.f --top tb_line \
	       --seed $(UNIT_LINE_SEED) +test=$$test > $$log 2>&1 \
	     && grep -q "^line test $$test: .* passed" $$log; then \
	    passed=$$((passed + 1)); echo "PASS line $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL line $$test (see $$log)"; \
	  fi; \
	done; \
	echo "unit-line: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Two-state build of the same testbench
unit-line-verilator:
	@mkdir -p $(UNIT_LINE_BUILD)/verilator
	@$(VERILATOR) --binary --timing -Wno-fatal $(UNIT_LINE_FLAGS) -j 4 --top-module tb_line \
	  -f $(UNIT_LINE_DIR)/files.f --Mdir $(UNIT_LINE_BUILD)/verilator -o tb_line \
	  > $(UNIT_LINE_BUILD)/verilator/build.log 2>&1 \
	  || { echo "FAIL line verilator build (see $(UNIT_LINE_BUILD)/verilator/build.log)"; exit 1; }
	@passed=0; failed=0; \
	for test in $(UNIT_LINE_TESTS); do \
	  log=$(UNIT_LINE_BUILD)/verilator_$$test.log; \
	  if $(UNIT_LINE_BUILD)/verilator/tb_line +test=$$test +verilator+seed+$(UNIT_LINE_SEED) > $$log 2>&1 \
	     && grep -q "^line test $$test: .* passed" $$log; then \
	    passed=$$((passed + 1)); echo "PASS line $$test (verilator)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL line $$test (verilator, see $$log)"; \
	  fi; \
	done; \
	echo "unit-line-verilator: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
