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
                   $(foreach top,$(UNIT_PORT_FIFOS),jitter.f:$(top)) \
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
