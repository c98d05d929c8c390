# ----------------------------------------------------------------------------
# unit_top.mk: unit tests of the queues, egress, register port and map
# ----------------------------------------------------------------------------

# SIM is the four-state simulator command, set by the make include in tools/.
# It is called as: $(SIM) -f LIST --top TOP --seed N
UNIT_TOP_SEED  ?= 1
UNIT_TOP_BUILD := build/top/unit
UNIT_TOP_TESTS := domain_queues egress cfg_bridge register_map top_registers

.PHONY: unit-top unit-top-sim unit-top-verilator

unit-top: unit-top-sim unit-top-verilator

unit-top-sim:
	@test -n "$(SIM)" || { echo "unit-top: SIM is not set"; exit 1; }
	@for test in $(UNIT_TOP_TESTS); do \
	  echo "unit-top: $$test, seed $(UNIT_TOP_SEED)"; \
	  $(SIM) -f tests/unit/top/$$test.f --top tb_nr_$$test --seed $(UNIT_TOP_SEED) || exit 1; \
	done

unit-top-verilator:
	@mkdir -p $(UNIT_TOP_BUILD)
	@for test in $(UNIT_TOP_TESTS); do \
	  echo "unit-top: $$test in Verilator, seed $(UNIT_TOP_SEED)"; \
	  verilator --binary --timing -j 4 -Wno-fatal --top-module tb_nr_$$test \
	    -f tests/unit/top/$$test.f --Mdir $(UNIT_TOP_BUILD)/$$test -o sim > $(UNIT_TOP_BUILD)-$$test.log 2>&1 \
	    || { tail -20 $(UNIT_TOP_BUILD)-$$test.log; exit 1; }; \
	  $(UNIT_TOP_BUILD)/$$test/sim +verilator+seed+$(UNIT_TOP_SEED) || exit 1; \
	done

# ============================================================================
# Broken copies
# ============================================================================
# Each script under tests/cases/queues breaks the RTL file named on its first
# line, and the unit test named before the first dot of the script's name must
# fail on that copy. A script that changes nothing or a copy that does not
# build fails the target.
QUEUE_CASES      := $(sort $(wildcard tests/cases/queues/*.sed))
QUEUE_CASE_BUILD := build/queues/cases

.PHONY: unit-queue-cases

unit-queue-cases:
	@mkdir -p $(QUEUE_CASE_BUILD)
	@failed=0; \
	for script in $(QUEUE_CASES); do \
	  name=$$(basename $$script .sed); test=$${name%%.*}; \
	  rtl=$$(sed -n '1s/^# //p' $$script); dir=$(QUEUE_CASE_BUILD)/$$name; copy=$$dir/$$(basename $$rtl); \
	  if [ $$test = ingress ]; then list=tests/unit/ingress/files.f; else list=tests/unit/top/$$test.f; fi; \
	  mkdir -p $$dir; sed -f $$script $$rtl > $$copy; \
	  if cmp -s $$rtl $$copy; then echo "$$name: FAIL, the script changes nothing"; failed=1; continue; fi; \
	  sed "s#^$$rtl\$$#$$copy#" $$list > $$dir/files.f; \
	  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_nr_$$test \
	      -f $$dir/files.f --Mdir $$dir/obj -o sim > $$dir/build.log 2>&1; then \
	    echo "$$name: FAIL, the copy does not build"; failed=1; continue; \
	  fi; \
	  $$dir/obj/sim +verilator+seed+$(UNIT_TOP_SEED) > $$dir/run.log 2>&1; \
	  if grep -q '^PASS' $$dir/run.log; then \
	    echo "$$name: FAIL, tb_nr_$$test passes"; failed=1; \
	  else \
	    echo "$$name: caught by tb_nr_$$test ($$(grep -m1 -o 'ERROR.*\|Error: [^:]*:[0-9]*: .*' $$dir/run.log | cut -c1-90))"; \
	  fi; \
	done; \
	test $$failed = 0
