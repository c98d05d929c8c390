# ----------------------------------------------------------------------------
# unit_ingress.mk: ingress unit testbench and grant proof
# ----------------------------------------------------------------------------

# ============================================================================
# Testbench
# ============================================================================
# The simulator command comes from the tools make include as the function
# simulate (arguments: file list, top module, seed).

UNIT_INGRESS_FILES := tests/unit/ingress/files.f
UNIT_INGRESS_TOP   := tb_nr_ingress
UNIT_INGRESS_SEEDS ?= 1 2 3 4
UNIT_INGRESS_BUILD := build/ingress/unit

.PHONY: unit-ingress unit-ingress-sim unit-ingress-verilator formal-ingress

unit-ingress: unit-ingress-sim unit-ingress-verilator

unit-ingress-sim:
	$(if $(value simulate),,$(error unit-ingress needs the simulate function of the tools make include))
	$(foreach seed,$(UNIT_INGRESS_SEEDS),$(call simulate,$(UNIT_INGRESS_FILES),$(UNIT_INGRESS_TOP),$(seed)) &&) true

unit-ingress-verilator:
	mkdir -p $(UNIT_INGRESS_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(UNIT_INGRESS_TOP) -f $(UNIT_INGRESS_FILES) \
	  --Mdir $(UNIT_INGRESS_BUILD)/verilator -o $(UNIT_INGRESS_TOP) > $(UNIT_INGRESS_BUILD)/verilator.log 2>&1
	$(foreach seed,$(UNIT_INGRESS_SEEDS),$(UNIT_INGRESS_BUILD)/verilator/$(UNIT_INGRESS_TOP) +verilator+seed+$(seed) | tee $(UNIT_INGRESS_BUILD)/run_$(seed).log | grep '^PASS' &&) true

# ============================================================================
# Formal proof
# ============================================================================
# The ingress tasks prove on the whole ingress, one pair of ports per task,
# that each port offers each domain the word of its window that the
# specification names, that the row bit each arbiter selects compares the two
# offered words, that grants and drops go only to offered words of admitted
# queues, and that credits and order are kept. The arbiter tasks prove, one
# domain per task, that rows of any order give exactly one grant, to the
# oldest offered word, and that the queue update names that word's queue and
# tail. The age task proves that the rows order words of equal stamps by
# their waits, which the ingress tasks take in the comparison's own form.

FORMAL_INGRESS_BUILD := build/ingress/formal
FORMAL_INGRESS_JOBS  ?= 2

formal-ingress:
	mkdir -p $(FORMAL_INGRESS_BUILD)
	sby -f -j $(FORMAL_INGRESS_JOBS) --prefix $(FORMAL_INGRESS_BUILD)/ingress tests/formal/ingress/nr_ingress.sby
	sby -f -j $(FORMAL_INGRESS_JOBS) --prefix $(FORMAL_INGRESS_BUILD)/arbiter tests/formal/ingress/nr_write_arbiter.sby
	sby -f --prefix $(FORMAL_INGRESS_BUILD)/age tests/formal/ingress/nr_age_compare.sby
