# ----------------------------------------------------------------------------
# unit_top.mk: unit tests of the egress, register port and top map
# ----------------------------------------------------------------------------

# SIM is the four-state simulator command, set by the make include in tools/.
# It is called as: $(SIM) -f LIST --top TOP --seed N
UNIT_TOP_SEED  ?= 1
UNIT_TOP_BUILD := build/top/unit
UNIT_TOP_TESTS := egress cfg_bridge register_map top_registers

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
