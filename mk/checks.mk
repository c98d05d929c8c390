# ----------------------------------------------------------------------------
# checks.mk: own sign-off checks of the targets that sign-off leaves out
# ----------------------------------------------------------------------------
# Each check reads one stage of the layout (CHECK_STAGE, final by default).
# Every input path can be overridden from the command line.

include tools/tools.mk

checks_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

# The checks share a module, whose compiled copy stays out of the tree
export PYTHONDONTWRITEBYTECODE := 1

CHECK_STAGE ?= final
CHECK_BUILD := build/checks
CHECK_MODES   := func shift
CHECK_CORNERS := SS FF
FLAT_CORNERS  := SS TT FF
LEVELS        := nr_port elazig_nr

# Stage files: build/LEVEL/STAGE.EXT, and build/LEVEL/final/LEVEL.EXT
stage_file = $(if $(filter final,$(CHECK_STAGE)),build/$(1)/final/$(1).$(2),build/$(1)/$(CHECK_STAGE).$(2))

CHECK_DB_nr_port        ?= $(call stage_file,nr_port,odb)
CHECK_DB_elazig_nr      ?= $(call stage_file,elazig_nr,odb)
CHECK_DEF_nr_port       ?= $(call stage_file,nr_port,def)
CHECK_DEF_elazig_nr     ?= $(call stage_file,elazig_nr,def)
CHECK_NETLIST_nr_port   ?= $(call stage_file,nr_port,v)
CHECK_NETLIST_elazig_nr ?= $(call stage_file,elazig_nr,v)
CHECK_SPEF_nr_port      ?= $(call stage_file,nr_port,spef)
CHECK_SPEF_elazig_nr    ?= $(call stage_file,elazig_nr,spef)
CHECK_SYNTH_nr_port     ?= build/nr_port/synth/nr_port.v
CHECK_SYNTH_elazig_nr   ?= build/elazig_nr/synth/elazig_nr.v
PARTITION_VIEWS         ?= build/nr_port/views
PARTITION_LEF           ?= $(PARTITION_VIEWS)/nr_port.lef
MEMORY_MODELS           := sim/fakeregfile_128x64.sv sim/fakeram7_256x32.sv

HOLD_LIMIT_nr_port   := 8
HOLD_LIMIT_elazig_nr := 10

# Before routing there is no extracted SPEF, and placement estimates stand in
check_spef = $(if $(wildcard $(CHECK_SPEF_$(1))),$(CHECK_SPEF_$(1)),$(CHECK_BUILD)/$(1)/$(CHECK_STAGE)_estimate.spef)

# $(call check_level,LEVEL,MODE,CORNER,TASKS,VARIABLES): a session of the router on one level's database
check_level = CHECK_LEVEL=$(1) CHECK_SDC=constraints/$(1).$(2).sdc CHECK_CORNER=$(3) CHECK_DB=$(CHECK_DB_$(1)) \
	CHECK_SPEF=$(CHECK_SPEF_$(1)) CHECK_VIEWS_DIR=$(PARTITION_VIEWS) CHECK_TASKS="$(4)" $(5) \
	$(call layout,flow/common/check_level.tcl)

# Flat timing reads each level's netlist and parasitics from its sign-off
# run, whose export renames nets, so the two are taken together. The run
# must be of the level's final layout: its export (FLAT_LAYOUT) and CHECK_DEF
# are compared as layouts, since the export writes the top's placement group
# in another order. Before routing, estimates stand in. CORNER in a SPEF path
# is replaced.
SIGNOFF_BUILD ?= build/signoff
final_stage = $(filter final,$(CHECK_STAGE))
$(foreach level,$(LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(if $(final_stage),$(SIGNOFF_BUILD)/$(level)/layout/final.v,$(CHECK_NETLIST_$(level)))))
$(foreach level,$(LEVELS),$(eval FLAT_SPEF_$(level) ?= $(if $(final_stage),$(SIGNOFF_BUILD)/$(level)/parasitics/CORNER.spef,$(call check_spef,$(level)))))
$(foreach level,$(LEVELS),$(eval FLAT_LAYOUT_$(level) ?= $(SIGNOFF_BUILD)/$(level)/layout/final.def))
flat_spef = $(subst CORNER,$(2),$(FLAT_SPEF_$(1)))
flat_layouts = $(if $(final_stage),$(foreach level,$(LEVELS),--layout $(level) $(FLAT_LAYOUT_$(level)) $(CHECK_DEF_$(level))))

# $(call check_flat,MODE,CORNER): a session of the router on the flat top and its partitions. A
# session that runs past FLAT_TIMEOUT seconds is stopped, and its check fails.
FLAT_TIMEOUT ?= 1800
check_flat = CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	CHECK_TOP_NETLIST=$(FLAT_NETLIST_elazig_nr) CHECK_PARTITION_NETLIST=$(FLAT_NETLIST_nr_port) \
	CHECK_TOP_SPEF=$(call flat_spef,elazig_nr,$(2)) CHECK_PARTITION_SPEF=$(call flat_spef,nr_port,$(2)) \
	CHECK_TASKS="flow/common/clock_sinks.tcl flow/common/flat_paths.tcl" \
	CHECK_CLOCK_OUT=$(CHECK_BUILD)/flat/clock_$(1)_$(2).txt CHECK_TIMING_OUT=$(CHECK_BUILD)/flat/timing_$(1)_$(2).txt \
	timeout $(FLAT_TIMEOUT) $(call layout,flow/common/check_flat.tcl)

.PHONY: own-checks legal-elazig_nr own-checks-selftest compare-layouts-selftest flat-timing-selftest hold-table-selftest \
        clock-report-selftest \
        flat-timing channels-elazig_nr clock-report-flat \
        $(foreach level,$(LEVELS),clock-report-$(level) hold-table-$(level) slvt-$(level) scan-shift-$(level) xsim-$(level))

# ============================================================================
# All checks
# ============================================================================
# Every check runs, and the target fails if any of them failed
OWN_CHECKS := $(foreach level,$(LEVELS),clock-report-$(level)) flat-timing clock-report-flat \
              $(foreach level,$(LEVELS),hold-table-$(level) slvt-$(level)) channels-elazig_nr legal-elazig_nr \
              $(foreach level,$(LEVELS),scan-shift-$(level) xsim-$(level))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# ============================================================================
# Clock report per level
# ============================================================================
# One session for each mode and corner writes the arrivals. A session that
# fails leaves no arrivals, and the report then fails on the missing file.
$(addprefix clock-report-,$(LEVELS)): clock-report-%:
	@mkdir -p $(CHECK_BUILD)/$*
	@for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    out=$(CHECK_BUILD)/$*/clock_$${mode}_$${corner}.txt; rm -f $$out; \
	    $(MAKE) --no-print-directory level-session LEVEL=$* MODE=$$mode CORNER=$$corner \
	      TASKS=flow/common/clock_sinks.tcl VARIABLES=CHECK_CLOCK_OUT=$$out LOG=$${out%.txt}.log \
	      || echo "session $* $$mode $$corner failed, see $${out%.txt}.log"; \
	  done; \
	done
	python3 scripts/clock_report.py --dir $(CHECK_BUILD)/$* --level $* --name $@ | tee $(CHECK_BUILD)/$*/clock_report.txt; \
	  exit $${PIPESTATUS[0]}

.PHONY: level-session FORCE
FORCE:

level-session:
	@$(call check_level,$(LEVEL),$(MODE),$(CORNER),$(TASKS),$(VARIABLES)) > $(LOG) 2>&1

# ============================================================================
# Flat timing and the clock report across the hierarchy
# ============================================================================
# Sessions that can't run leave no report, and the check fails on that
flat-timing:
	-@$(MAKE) --no-print-directory flat-sessions
	python3 scripts/flat_timing.py --dir $(CHECK_BUILD)/flat --corners $(FLAT_CORNERS) $(flat_layouts) --name $@ \
	  | tee $(CHECK_BUILD)/flat/flat_timing.txt; exit $${PIPESTATUS[0]}

# The flat sessions of flat-timing write the arrivals as well, so that
# target runs first
clock-report-flat:
	python3 scripts/clock_report.py --dir $(CHECK_BUILD)/flat --level flat --name $@ | tee $(CHECK_BUILD)/flat/clock_report.txt; \
	  exit $${PIPESTATUS[0]}

.PHONY: flat-sessions
flat-sessions: $(if $(final_stage),,$(foreach level,$(LEVELS),$(call check_spef,$(level))))
	@mkdir -p $(CHECK_BUILD)/flat
	@rm -f $(CHECK_BUILD)/flat/timing_*_*.txt $(CHECK_BUILD)/flat/clock_*_*.txt
	@for mode in $(CHECK_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory flat-session MODE=$$mode CORNER=$$corner \
	      || echo "flat session $$mode $$corner failed, see $(CHECK_BUILD)/flat/$${mode}_$${corner}.log"; \
	    echo "flat session $$mode $$corner: $$(( $$(date +%s) - start )) s"; \
	  done; \
	done

.PHONY: flat-session
flat-session:
	@$(call check_flat,$(MODE),$(CORNER)) > $(CHECK_BUILD)/flat/$(MODE)_$(CORNER).log 2>&1

# Placement estimates as SPEF, for a stage that is not routed yet
$(CHECK_BUILD)/%/$(CHECK_STAGE)_estimate.spef: FORCE
	@mkdir -p $(@D)
	$(call check_level,$*,func,SS,flow/common/write_estimates.tcl,CHECK_SPEF_OUT=$@) > $(@D)/estimate.log 2>&1 \
	  || (tail -20 $(@D)/estimate.log; exit 1)

# ============================================================================
# Hold buffers, SLVT share and channels
# ============================================================================
# Hold at every corner comes from the sign-off run of the same layout. At
# the top, sign-off counts the lane budgets from the ideal edge, so the lane
# ports are judged by the flat timing. The top's sign-off times its shift
# mode at corners of its own, which read the partition's shift-mode views.
HOLD_FLAGS_elazig_nr := --lef $(PARTITION_LEF) --flat-lanes --corners shift=SS_shift,TT_shift,FF_shift

$(addprefix hold-table-,$(LEVELS)): hold-table-%:
	@mkdir -p $(CHECK_BUILD)/$*
	python3 scripts/hold_table.py --netlist $(CHECK_NETLIST_$*) --top $* $(HOLD_FLAGS_$*) --limit $(HOLD_LIMIT_$*) \
	  --signoff $(SIGNOFF_BUILD)/$* --def $(CHECK_DEF_$*) --name $@ | tee $(CHECK_BUILD)/$*/hold_table.txt; \
	  exit $${PIPESTATUS[0]}

$(addprefix slvt-,$(LEVELS)): slvt-%:
	python3 scripts/slvt_share.py --def $(CHECK_DEF_$*) --name $@

channels-elazig_nr:
	python3 scripts/channels.py --def $(CHECK_DEF_elazig_nr) --partition-lef $(PARTITION_LEF) --name $@

# Legal placement of the top, by the router's own placement check. It stands
# in for the sign-off command's, whose timer session stops with a range error
# on rows that leave gaps under the partition rows.
legal-elazig_nr:
	@mkdir -p $(CHECK_BUILD)/elazig_nr
	CHECK_DEF=$(CHECK_DEF_elazig_nr) CHECK_PARTITION_LEF=$(PARTITION_LEF) \
	  $(call layout,flow/common/check_legal.tcl) > $(CHECK_BUILD)/elazig_nr/legal.log 2>&1; status=$$?; \
	  grep "^legal:" $(CHECK_BUILD)/elazig_nr/legal.log || echo "legal: FAIL no verdict in $(CHECK_BUILD)/elazig_nr/legal.log"; \
	  [ $$status = 0 ] && grep -q "^legal: PASS" $(CHECK_BUILD)/elazig_nr/legal.log

# ============================================================================
# Scan shift and four-state reset simulation
# ============================================================================
# The top's scan_clk reaches every tree through the root multiplexers. The
# partition gets it on its core_clk and tx_clk pins as well.
scan-shift-nr_port:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST_nr_port) --top nr_port \
	  --clocks core_clk tx_clk scan_clk --build $(CHECK_BUILD)/nr_port/scan_shift --name $@

scan-shift-elazig_nr:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST_elazig_nr) $(CHECK_NETLIST_nr_port) --top elazig_nr \
	  --clocks scan_clk --models $(MEMORY_MODELS) --lef $(PARTITION_LEF) \
	  --build $(CHECK_BUILD)/elazig_nr/scan_shift --name $@

XSIM_WATCH_nr_port   := ig_valid reg_ack eg_credit eg_alive "tx_lane0[1:0]" "tx_lane1[1:0]"
XSIM_WATCH_elazig_nr := cfg_ack $(foreach port,0 1 2 3 4 5 6 7,"p$(port)_tx_lane0[1:0]" "p$(port)_tx_lane1[1:0]" \
                          $(foreach pin,ig_valid eg_valid eg_credit eg_alive reg_req reg_ack,u_port$(port).$(pin)))
XSIM_NETLISTS_nr_port   := $(CHECK_SYNTH_nr_port)
XSIM_NETLISTS_elazig_nr := $(CHECK_SYNTH_elazig_nr) $(CHECK_SYNTH_nr_port)
XSIM_MODELS_elazig_nr   := $(MEMORY_MODELS)

# $(call xsim,NAME,FOLDER,NETLISTS,TOP,WATCH,MODELS): bench, four-state run and verdict
define xsim
	python3 scripts/xsim.py bench --netlist $(3) --top $(4) --watch $(5) $(if $(6),--models $(6)) \
	  --build $(2) --name $(1)
	-$(call simulate,$(2)/files.f,xsim_bench,1) > $(2)/simulation.log 2>&1
	python3 scripts/xsim.py judge --log $(2)/simulation.log --name $(1)
endef

$(addprefix xsim-,$(LEVELS)): xsim-%:
	$(call xsim,$@,$(CHECK_BUILD)/$*/xsim,$(XSIM_NETLISTS_$*),$*,$(XSIM_WATCH_$*),$(XSIM_MODELS_$*))

# ============================================================================
# Self tests on bad inputs
# ============================================================================
# Each check must fail on its bad case, with the figure that shows why
SELFTEST := $(CHECK_BUILD)/selftest
CASES    := tests/cases

own-checks-selftest: compare-layouts-selftest flat-timing-selftest hold-table-selftest clock-report-selftest
	@mkdir -p $(SELFTEST)
	@$(call expect_fail,slvt,python3 scripts/slvt_share.py --def $(CASES)/slvt_bad.def,SLVT share 50.0% is over 32%)
	@$(call expect_fail,legal,CHECK_DEF=$(CASES)/legal_bad.def $(call layout,flow/common/check_legal.tcl),legal: FAIL)
	@$(call expect_fail,channels,python3 scripts/channels.py --def $(CASES)/channels_bad.def \
	  --partition-lef $(CASES)/channels_partition.lef --partition channel_block,channel u_port1 to u_port2 is 20.00 um)
	@$(call expect_fail,scan,python3 scripts/scan_shift.py --netlist $(CASES)/scan_broken.v --top scan_broken \
	  --clocks core_clk tx_clk scan_clk --build $(SELFTEST)/scan_shift,chain 1 gave)
	@$(call expect_fail,scan_held,python3 scripts/scan_shift.py --netlist $(CASES)/scan_held.v --top scan_held \
	  --clocks core_clk --build $(SELFTEST)/scan_held,FAIL 1 of 2 chains broken)
	@grep -qF "chain 1 does not reach scan_out[1]" $(SELFTEST)/scan_held.log \
	  || { echo "scan_held: the chain held through one inverter was not the one reported"; exit 1; }
	@python3 scripts/xsim.py bench --netlist $(CASES)/xsim_bad.v --top xsim_bad --watch ig_valid reg_ack \
	  --build $(SELFTEST)/xsim > $(SELFTEST)/xsim_bench.log
	@-$(call simulate,$(SELFTEST)/xsim/files.f,xsim_bench,1) > $(SELFTEST)/xsim_simulation.log 2>&1
	@$(call expect_fail,xsim,python3 scripts/xsim.py judge --log $(SELFTEST)/xsim_simulation.log,ig_valid is unknown)
	@echo "own-checks-selftest: every check fails on its bad case"

# The same layout written in another order and format, and one cell moved
# by one site
MOVED := $(CASES)/layout_moved
compare-layouts-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_pass,layout_same,python3 scripts/compare_layouts.py $(MOVED)/final.def $(MOVED)/export.def)
	@$(call expect_fail,layout_moved,python3 scripts/compare_layouts.py $(MOVED)/export.def $(MOVED)/moved.def \
	  --shown 1,component hold1: place PLACED ( 1944 540 ) N in the first DEF)

# A lane input that misses hold, a port budget counted from the ideal edge,
# and a sign-off run of another layout
flat-timing-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_fail,flat,python3 scripts/flat_timing.py --dir $(CASES)/flat_bad --modes func --corners FF,rx lane inputs hold -12.5 ps)
	@$(call expect_fail,flat_ideal,python3 scripts/flat_timing.py --dir $(CASES)/flat_ideal --modes func --corners FF,port budgets of p3_rx_clk count from the ideal edge)
	@$(call expect_fail,flat_layout,python3 scripts/flat_timing.py --dir $(MOVED) --modes func --corners FF \
	  --layout nr_port $(MOVED)/export.def $(MOVED)/final.def \
	  --layout elazig_nr $(MOVED)/export.def $(MOVED)/moved.def,elazig_nr: component hold1: place PLACED ( 1944 540 ) N)

# Hold buffers over the cap, a sign-off hold miss at FF, a sign-off run of
# another layout, and a corner whose listed paths are all lane ports, down to
# a miss
hold-table-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_fail,hold,python3 scripts/hold_table.py --netlist $(CASES)/hold_bad.v --top hold_bad --limit 8 \
	  --signoff $(CASES)/hold_bad --def $(CASES)/hold_bad.def,over 8%)
	@$(call expect_fail,hold_corner,python3 scripts/hold_table.py --netlist $(CASES)/hold_bad.v --top hold_bad --limit 90 \
	  --signoff $(CASES)/hold_bad --def $(CASES)/hold_bad.def,func FF hold -12.0 ps)
	@$(call expect_fail,hold_layout,python3 scripts/hold_table.py --netlist $(CASES)/hold_bad.v --top hold_bad --limit 90 \
	  --signoff $(CASES)/hold_bad --def $(MOVED)/hold_moved.def,component hold3: place PLACED ( 2000 1080 ) N)
	@$(call expect_fail,hold_missing,python3 scripts/hold_table.py --netlist $(CASES)/hold_bad.v --top hold_bad --limit 90 \
	  --signoff $(CASES)/hold_bad --def $(CASES)/hold_bad.def --corners shift=SS_shift,hold_bad/timing/shift/SS_shift/hold.rpt is missing)
	@$(call expect_fail,hold_lanes,python3 scripts/hold_table.py --netlist $(CASES)/hold_bad.v --top hold_bad --limit 90 \
	  --signoff $(CASES)/hold_lanes --def $(CASES)/hold_bad.def --flat-lanes,shift FF: every listed hold path is a lane port$(comma) the others at least -3.0 ps)

# Skew within a partition, and SRAM clock pins tapped too early
clock-report-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_fail,clock,python3 scripts/clock_report.py --dir $(CASES)/clock_bad --level nr_port --corners SS,skew 95.0 ps over 80 ps)
	@$(call expect_fail,clock_flat,python3 scripts/clock_report.py --dir $(CASES)/clock_bad_flat --level flat --corners SS,all core sinks$(comma) total: skew 160.0 ps over 100 ps)

# $(call expect_pass,NAME,COMMAND): the command exits 0 with a pass verdict
define expect_pass
$(2) > $(SELFTEST)/$(1).log 2>&1; status=$$?; \
if [ $$status = 0 ] && tail -1 $(SELFTEST)/$(1).log | grep -q ": PASS"; then \
  echo "$(1): passed, $$(tail -1 $(SELFTEST)/$(1).log)"; \
else \
  echo "$(1): failed on a good case (status $$status), see $(SELFTEST)/$(1).log"; exit 1; \
fi
endef

# $(call expect_fail,NAME,COMMAND,TEXT): the command exits 1 and prints TEXT
define expect_fail
$(2) > $(SELFTEST)/$(1).log 2>&1; status=$$?; \
if [ $$status = 1 ] && grep -qF "$(3)" $(SELFTEST)/$(1).log && tail -1 $(SELFTEST)/$(1).log | grep -q ": FAIL "; then \
  echo "$(1): caught, $$(tail -1 $(SELFTEST)/$(1).log)"; \
else \
  echo "$(1): not caught (status $$status), see $(SELFTEST)/$(1).log"; exit 1; \
fi
endef

.DEFAULT_GOAL := $(checks_default_goal)

# ============================================================================
# Static drop by layer
# ============================================================================
# The top's worst drop of each supply split into rails, vias, straps and the
# mesh between bumps, from a sign-off run's voltage, current and instance
# power files (IR_RUN) and the grid netlist of the final layout.
IR_RUN   ?= $(SIGNOFF_BUILD)/elazig_nr
IR_BUILD := $(CHECK_BUILD)/elazig_nr/ir

.PHONY: ir-split-elazig_nr

ir-split-elazig_nr:
	mkdir -p $(IR_BUILD)/VDD $(IR_BUILD)/VSS
	set -e; for net in VDD VSS; do \
	  python3 scripts/ir_inputs.py --script $(IR_RUN)/ir/$$net.tcl --config signoff/elazig_nr.toml \
	    --net $$net --out $(IR_BUILD)/$$net; \
	  IR_DB=$(CHECK_DB_elazig_nr) IR_NET=$$net IR_POWER=$(IR_BUILD)/$$net/power.tsv \
	    IR_SOURCES=$(IR_BUILD)/$$net/sources.txt IR_OHMS="$$(cat $(IR_BUILD)/$$net/ohms.txt)" \
	    IR_SPICE=$(IR_BUILD)/$$net/grid.sp $(call layout,flow/common/ir_estimate.tcl) > $(IR_BUILD)/$$net/estimate.log 2>&1 \
	    || { tail -20 $(IR_BUILD)/$$net/estimate.log; exit 1; }; \
	  ground=""; if [ $$net = VSS ]; then ground=--ground; fi; \
	  python3 scripts/ir_split.py --netlist $(IR_BUILD)/$$net/grid.sp $$ground \
	    --voltages $(IR_RUN)/ir/$$net.voltage.csv --currents $(IR_RUN)/ir/$$net.current.csv \
	    --power $(IR_RUN)/power/instances.tsv > $(IR_BUILD)/$$net/split.txt; \
	  cat $(IR_BUILD)/$$net/split.txt; \
	done
