# ----------------------------------------------------------------------------
# bench.mk: top-level testbench runs in both simulators
# ----------------------------------------------------------------------------

# The four-state simulator is called through 'simulate' from the make include in tools/,
# with the run's plusargs added
BENCH_RUNS   := workload resets route_access lanes contention random_domains hotspot \
                fast_partner retrain clocks_stopped fifo_wrap errors burst flood \
                domain_limit_egress domain_limit_ingress domain_limit_five domain_limit_retrain \
                domain_limit_start domain_limit_slow_clocks domain_limit_collision
BENCH_SEED   ?= 1
BENCH_PERIOD ?= 0.941
BENCH_BUILD  := build/tb

# Each run passes when its last line is BENCH PASS; the time of each run is printed
define bench_verdict
  if grep -q "BENCH FAIL" $(1) || ! grep -v "^- " $(1) | grep -v "^FIGURE" | grep -v "warning" | tail -1 | grep -qx "BENCH PASS"; then \
    printf "%-24s FAIL %6.2f s (%s)\n" $(2) $(3) $(1); failed=1; \
  else \
    printf "%-24s pass %6.2f s\n" $(2) $(3); \
  fi
endef

.PHONY: bench-sim bench-verilator

bench-sim:
	@mkdir -p $(BENCH_BUILD)/sim
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/sim/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,tb/files.f,elazig_nr_tb,$(BENCH_SEED)) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(call bench_verdict,$$log,$$run,$$seconds); \
	done; \
	printf "%-24s      %6.2f s\n" total $$total; \
	test $$failed = 0

bench-verilator:
	@mkdir -p $(BENCH_BUILD)/verilator
	@verilator --binary --timing -j 4 -Wno-fatal --top-module elazig_nr_tb -f tb/files.f \
	  --Mdir $(BENCH_BUILD)/verilator -o bench > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/verilator.log; exit 1; }
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/bench +verilator+seed+$(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(call bench_verdict,$$log,$$run,$$seconds); \
	done; \
	printf "%-24s      %6.2f s\n" total $$total; \
	test $$failed = 0

# ============================================================================
# Smallest elastic FIFOs
# ============================================================================
# The bench is built again from a copy of the package with FIFO_DEPTH at 16, the smallest
# depth the specification allows, and runs the full-rate cases on it
DEPTH16_BUILD := $(BENCH_BUILD)/depth16
DEPTH16_RUNS  := workload domain_limit_egress domain_limit_ingress domain_limit_five domain_limit_retrain \
                 domain_limit_start domain_limit_slow_clocks domain_limit_collision
DEPTH16_PKG   := rtl/common/nr_pkg.sv

.PHONY: bench-depth16

bench-depth16:
	@mkdir -p $(DEPTH16_BUILD)/verilator
	@sed 's/^\( *localparam int FIFO_DEPTH *= *\)[0-9][0-9]*;/\116;/' $(DEPTH16_PKG) > $(DEPTH16_BUILD)/nr_pkg.sv
	@if cmp -s $(DEPTH16_PKG) $(DEPTH16_BUILD)/nr_pkg.sv; then \
	  echo "bench-depth16: FAIL, the copy of $(DEPTH16_PKG) does not change FIFO_DEPTH"; exit 1; \
	fi
	@sed "s#^$(DEPTH16_PKG)\$$#$(DEPTH16_BUILD)/nr_pkg.sv#" tb/files.f > $(DEPTH16_BUILD)/files.f
	@verilator --binary --timing -j 4 -Wno-fatal --top-module elazig_nr_tb -f $(DEPTH16_BUILD)/files.f \
	  --Mdir $(DEPTH16_BUILD)/verilator -o bench > $(DEPTH16_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(DEPTH16_BUILD)/verilator.log; exit 1; }
	@failed=0; total=0; \
	for run in $(DEPTH16_RUNS); do \
	  log=$(DEPTH16_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(DEPTH16_BUILD)/verilator/bench +verilator+seed+$(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(call bench_verdict,$$log,$$run,$$seconds); \
	done; \
	printf "%-24s      %6.2f s\n" total $$total; \
	test $$failed = 0

# ============================================================================
# Domain limit with upstream schedules
# ============================================================================
# The runs whose links send the schedules of upstream tables, at both depths alone.
# The bench runs above include them.
LIMIT_RUNS := domain_limit_five domain_limit_retrain domain_limit_start domain_limit_slow_clocks \
              domain_limit_collision

.PHONY: bench-limit

bench-limit:
	@failed=0; \
	$(MAKE) --no-print-directory bench-verilator BENCH_RUNS="$(LIMIT_RUNS)" || failed=1; \
	$(MAKE) --no-print-directory bench-depth16 DEPTH16_RUNS="$(LIMIT_RUNS)" || failed=1; \
	test $$failed = 0

# Drawn sets beyond the seeds of the test command, outside continuous integration: 42 sets
# of domain_limit_slow_clocks from each first seed, and 120 of domain_limit_collision
DRAWN_RUNS := domain_limit_slow_clocks:2000:14 domain_limit_slow_clocks:3000:14 \
              domain_limit_collision:1000:120

.PHONY: bench-limit-drawn

bench-limit-drawn:
	@$(MAKE) --no-print-directory bench-verilator BENCH_RUNS= > /dev/null
	@$(MAKE) --no-print-directory bench-depth16 DEPTH16_RUNS= > /dev/null
	@failed=0; \
	for binary in $(BENCH_BUILD)/verilator/bench $(DEPTH16_BUILD)/verilator/bench; do \
	  for drawn in $(DRAWN_RUNS); do \
	    run=$${drawn%%:*}; rest=$${drawn#*:}; first=$${rest%%:*}; sets=$${rest#*:}; \
	    log=$$(dirname $$binary)/$$run.drawn_$$first.log; start=$$(date +%s.%N); \
	    $$binary +verilator+seed+$(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD) +first_seed=$$first \
	      +sets=$$sets +watchdog_ns=1.0e7 > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    $(call bench_verdict,$$log,$$run:$$first,$$seconds); \
	  done; \
	done; \
	test $$failed = 0

# ============================================================================
# Broken copies
# ============================================================================
# Each script under tests/cases/bench breaks the RTL file named on its first line, and
# the run named before the first dot of the script's name must fail on that copy
BENCH_CASES      := $(sort $(wildcard tests/cases/bench/*.sed))
BENCH_CASE_BUILD := $(BENCH_BUILD)/cases

.PHONY: bench-cases

bench-cases:
	@mkdir -p $(BENCH_CASE_BUILD)
	@failed=0; \
	for script in $(BENCH_CASES); do \
	  name=$$(basename $$script .sed); run=$${name%%.*}; \
	  rtl=$$(sed -n '1s/^# //p' $$script); dir=$(BENCH_CASE_BUILD)/$$name; copy=$$dir/$$(basename $$rtl); \
	  mkdir -p $$dir; sed -f $$script $$rtl > $$copy; \
	  if cmp -s $$rtl $$copy; then echo "$$name: FAIL, the script changes nothing"; failed=1; continue; fi; \
	  sed "s#^$$rtl\$$#$$copy#" tb/files.f > $$dir/files.f; \
	  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module elazig_nr_tb \
	      -f $$dir/files.f --Mdir $$dir/obj -o bench > $$dir/build.log 2>&1; then \
	    echo "$$name: FAIL, the copy does not build"; failed=1; continue; \
	  fi; \
	  $$dir/obj/bench +verilator+seed+$(BENCH_SEED) +test=$$run +period_ns=$(BENCH_PERIOD) > $$dir/run.log 2>&1; \
	  if grep -qx "BENCH PASS" $$dir/run.log; then \
	    echo "$$name: FAIL, the $$run run passes"; failed=1; \
	  else \
	    echo "$$name: caught by the $$run run ($$(grep -m1 -o 'BENCH ERROR.*' $$dir/run.log | cut -c1-100))"; \
	  fi; \
	done; \
	test $$failed = 0
