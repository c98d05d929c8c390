# ----------------------------------------------------------------------------
# unit_port.mk: port partition unit tests
# ----------------------------------------------------------------------------
# The four-state runs use the simulate function of the tools make include
# (arguments: file list, top module, seed). jitter.f swaps in a synchronizer
# model that captures changing bits one edge late at random, and port.f adds
# the line paths for the loopback of the whole partition.

UNIT_PORT_DIR   := tests/unit/port
UNIT_PORT_BUILD := build/port/unit
UNIT_PORT_SEEDS ?= 1 2 3
UNIT_PORT_FIFOS := tb_rx_fifo_16 tb_rx_fifo_24 tb_tx_fifo_16 tb_tx_fifo_24
UNIT_PORT_RUNS  := $(foreach top,$(UNIT_PORT_FIFOS) tb_port_regs tb_port_ingress,files.f:$(top)) \
                   $(foreach top,$(UNIT_PORT_FIFOS) tb_tx_fifo_restart,jitter.f:$(top)) \
                   port.f:tb_port

.PHONY: unit-port unit-port-sim unit-port-verilator

unit-port: unit-port-sim unit-port-verilator

# ============================================================================
# Four-state simulation
# ============================================================================

unit-port-sim:
	$(if $(value simulate),,$(error unit-port needs the simulate function of the tools make include))
	@mkdir -p $(UNIT_PORT_BUILD)
	@failed=0; \
	for run in $(UNIT_PORT_RUNS); do \
	  list=$${run%%:*}; \
	  top=$${run##*:}; \
	  for seed in $(UNIT_PORT_SEEDS); do \
	    log=$(UNIT_PORT_BUILD)/$${list%.f}_$${top}_$${seed}.log; \
	    if $(call simulate,$(UNIT_PORT_DIR)/$$list,$$top,$$seed) > $$log 2>&1 && grep -q " finished" $$log; then \
	      echo "PASS $$top $$list seed $$seed"; \
	    else \
	      echo "FAIL $$top $$list seed $$seed (see $$log)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Two-state build
# ============================================================================

UNIT_PORT_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

unit-port-verilator:
	@mkdir -p $(UNIT_PORT_BUILD)/verilator
	@failed=0; \
	for run in $(UNIT_PORT_RUNS); do \
	  list=$${run%%:*}; \
	  top=$${run##*:}; \
	  test $$list = jitter.f && continue; \
	  dir=$(UNIT_PORT_BUILD)/verilator/$$top; \
	  if ! $(UNIT_PORT_VERILATOR) --top-module $$top -f $(UNIT_PORT_DIR)/$$list \
	         --Mdir $$dir -o $$top > $$dir.build.log 2>&1; then \
	    echo "FAIL $$top verilator build (see $$dir.build.log)"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  for seed in $(UNIT_PORT_SEEDS); do \
	    log=$$dir.$$seed.log; \
	    if $$dir/$$top +verilator+seed+$$seed > $$log 2>&1 && grep -q " finished" $$log; then \
	      echo "PASS $$top verilator seed $$seed"; \
	    else \
	      echo "FAIL $$top verilator seed $$seed (see $$log)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Mutant copies
# ============================================================================
# Each script under tests/cases/mutants changes the RTL file named on its
# first line. The part of its name before the first dot picks the unit test
# that must pass on the RTL and fail on the copy: line_NAME runs tb_line with
# +test=NAME, port runs tb_port, and any other NAME runs tb_NAME. The case of
# tb_tx_fifo_restart is built with jitter.f, because only a late capture in
# the synchronizer model reaches it. A script named equivalent.* changes no
# output, so its copy of nr_rx_align must be proved equal to the RTL instead.
# The same proof runs on every other copy of that file and must find the
# difference. Each script under tests/cases/mutants/bad, given as
# MUTANT_CASES, must fail the target.

MUTANT_CASES     := $(sort $(wildcard tests/cases/mutants/*.sed))
MUTANT_BUILD     := build/mutant_tests
MUTANT_SEED      ?= 1
MUTANT_VERILATOR := $(UNIT_PORT_VERILATOR)
MUTANT_PROOF     := $(UNIT_LINE_DIR)/align_equivalence

.PHONY: unit-mutant-cases

unit-mutant-cases:
	@mkdir -p $(MUTANT_BUILD)
	@failed=0; \
	for script in $(MUTANT_CASES); do \
	  name=$$(basename $$script .sed); test=$${name%%.*}; \
	  rtl=$$(sed -n '1s/^# //p' $$script); dir=$(MUTANT_BUILD)/$$name; copy=$$dir/$$(basename $$rtl); \
	  mkdir -p $$dir; sed -f $$script $$rtl > $$copy; \
	  if cmp -s $$rtl $$copy; then echo "$$name: FAIL, the script changes nothing"; failed=1; continue; fi; \
	  \
	  if [ $$rtl = rtl/port/nr_rx_align.sv ]; then \
	    mkdir -p $$dir/proof; cp $(MUTANT_PROOF).sv $(MUTANT_PROOF).sby $$dir/proof/; \
	    sed 's/^module nr_rx_align /module nr_rx_align_reference /' $$rtl > $$dir/proof/reference.sv; \
	    sed 's/^module nr_rx_align /module nr_rx_align_changed /' $$copy > $$dir/proof/changed.sv; \
	    (cd $$dir/proof && timeout 900 sby -f align_equivalence.sby > sby.log 2>&1); proof=$$?; \
	    if [ $$test = equivalent ] && [ $$proof = 0 ]; then echo "$$name: proved equal to the RTL"; \
	    elif [ $$test != equivalent ] && [ $$proof = 2 ]; then echo "$$name: proof finds the difference"; \
	    else echo "$$name: FAIL, proof ended with $$proof (see $$dir/proof/sby.log)"; failed=1; fi; \
	  fi; \
	  [ $$test = equivalent ] && continue; \
	  \
	  flags=; args=; pass=" finished"; \
	  case $$test in \
	    line_*) top=tb_line; list=$(UNIT_LINE_DIR)/files.f; flags="$(UNIT_LINE_FLAGS)"; \
	            args=+test=$${test#line_}; pass="^line test $${test#line_}: .* passed";; \
	    port)   top=tb_port; list=$(UNIT_PORT_DIR)/port.f;; \
	    tx_fifo_restart) top=tb_tx_fifo_restart; list=$(UNIT_PORT_DIR)/jitter.f;; \
	    *)      top=tb_$$test; list=$(UNIT_PORT_DIR)/files.f;; \
	  esac; \
	  sed "s#^$$rtl\$$#$$copy#" $$list > $$dir/files.f; \
	  for variant in rtl copy; do \
	    if [ $$variant = rtl ]; then source=$$list; work=$(MUTANT_BUILD)/rtl/$$test; else source=$$dir/files.f; work=$$dir; fi; \
	    mkdir -p $$work; \
	    if ! $(MUTANT_VERILATOR) $$flags --top-module $$top -f $$source --Mdir $$work/obj -o sim > $$work/build.log 2>&1; then \
	      echo "$$name: FAIL, $$top on the $$variant does not build (see $$work/build.log)"; failed=1; continue 2; \
	    fi; \
	    $$work/obj/sim $$args +verilator+seed+$(MUTANT_SEED) > $$work/run.log 2>&1; \
	    if grep -q "$$pass" $$work/run.log; then result=passes; else result=fails; fi; \
	    if [ $$variant = rtl ] && [ $$result = fails ]; then \
	      echo "$$name: FAIL, $$top$${args:+ $$args} fails on the RTL (see $$work/run.log)"; failed=1; continue 2; \
	    fi; \
	  done; \
	  if [ $$result = passes ]; then \
	    echo "$$name: FAIL, $$top$${args:+ $$args} passes on the copy"; failed=1; \
	  else \
	    echo "$$name: caught by $$top$${args:+ $$args} ($$(grep -m1 -o 'Error: .*' $$dir/run.log | cut -c1-100))"; \
	  fi; \
	done; \
	test $$failed = 0
