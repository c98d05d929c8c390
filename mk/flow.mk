# ----------------------------------------------------------------------------
# flow.mk: synthesis, floorplan, placement and views of the levels
# ----------------------------------------------------------------------------

include tools/tools.mk

# The including Makefile keeps its own default goal
flow_default_goal := $(.DEFAULT_GOAL)

# ============================================================================
# Sources and kit
# ============================================================================
COMMON_RTL := rtl/common/nr_pkg.sv $(filter-out rtl/common/nr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_RTL   := $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_RTL    := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/port/nr_port.sv

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
slow_libs    = $(foreach vt,$(1),$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(foreach group,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS  := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib

PORT_BUILD  := build/nr_port
PORT_STAMPS := $(PORT_BUILD)/stamps
TOP_BUILD   := build/elazig_nr

.PHONY: synth-nr_port floorplan-nr_port place-nr_port views-nr_port synth-elazig_nr \
        equivalence-nr_port ci-flow check-floorplan-selftest stamp-selftest stage-inputs

# ============================================================================
# Stage inputs by content
# ============================================================================
# Each partition stage depends on a stamp that holds the sha256 of every
# input. The stamp is checked on every call and rewritten only when a sum
# changes, so a stage is redone when its inputs change, not their dates. A
# netlist is summed without its comment lines, which carry the run's header.
stage-inputs:

# $(call content_stamp,STAMP,FILES)
content_stamp = mkdir -p $(dir $(1)) && \
	for file in $(2); do \
	  case $$file in \
	    *.v) sum=$$(grep -v '^/\*.*\*/$$' $$file | sha256sum) ;; \
	    *)   sum=$$(sha256sum < $$file) ;; \
	  esac || exit 1; \
	  printf '%s  %s\n' "$${sum%% *}" $$file; \
	done > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1:.sha=)) changed"; fi

# The stamp must stay as it is when only a netlist's header changes, as after
# synthesis of a changed common package that leaves the partition alone, and
# must change with one more wire
STAMP_CASE := build/flow/stamp_case

stamp-selftest:
	rm -rf $(STAMP_CASE) && mkdir -p $(STAMP_CASE)
	cp tests/cases/stamp_netlist.v $(STAMP_CASE)/nr_port.v
	@$(call content_stamp,$(STAMP_CASE)/floorplan.sha,$(STAMP_CASE)/nr_port.v)
	cp -p $(STAMP_CASE)/floorplan.sha $(STAMP_CASE)/first.sha
	sleep 1
	cp tests/cases/stamp_netlist_header.v $(STAMP_CASE)/nr_port.v
	@$(call content_stamp,$(STAMP_CASE)/floorplan.sha,$(STAMP_CASE)/nr_port.v)
	[ $$(stat -c %Y $(STAMP_CASE)/floorplan.sha) = $$(stat -c %Y $(STAMP_CASE)/first.sha) ] \
	  || { echo "stamp-selftest: FAIL a new header rewrote the stamp"; exit 1; }
	cp tests/cases/stamp_netlist_changed.v $(STAMP_CASE)/nr_port.v
	@$(call content_stamp,$(STAMP_CASE)/floorplan.sha,$(STAMP_CASE)/nr_port.v)
	! cmp -s $(STAMP_CASE)/floorplan.sha $(STAMP_CASE)/first.sha \
	  || { echo "stamp-selftest: FAIL a new wire left the stamp as it was"; exit 1; }
	@echo "stamp-selftest: a new header keeps the stamp, a new wire changes it"

# ============================================================================
# Port partition
# ============================================================================
PORT_SYNTH_INPUTS := $(PORT_RTL) constraints/nr_port.func.sdc tools/synth.tcl

synth-nr_port: $(PORT_BUILD)/synth/nr_port.v

$(PORT_STAMPS)/synth.sha: $(PORT_SYNTH_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(PORT_SYNTH_INPUTS))

$(PORT_BUILD)/synth/nr_port.v: $(PORT_STAMPS)/synth.sha
	mkdir -p $(@D)
	$(call synthesize,nr_port,$(@D),constraints/nr_port.func.sdc,,,$(PORT_RTL)) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/cells.rpt

floorplan-nr_port: $(PORT_BUILD)/floorplan.odb

PORT_FLOORPLAN_INPUTS := $(PORT_BUILD)/synth/nr_port.v constraints/nr_port.func.sdc flow/common/stage.tcl \
                         $(addprefix flow/nr_port/,setup.tcl floorplan.tcl pdn.tcl scan.tcl)

$(PORT_STAMPS)/floorplan.sha: $(PORT_FLOORPLAN_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(PORT_FLOORPLAN_INPUTS))

$(PORT_BUILD)/floorplan.odb: $(PORT_STAMPS)/floorplan.sha
	$(call layout,flow/nr_port/floorplan.tcl) > $(PORT_BUILD)/floorplan.log 2>&1 \
	  || (tail -20 $(PORT_BUILD)/floorplan.log; exit 1)
	grep -E "^(floorplan|scan):" $(PORT_BUILD)/floorplan.log

place-nr_port: $(PORT_BUILD)/place.odb

PORT_PLACE_INPUTS := $(PORT_BUILD)/floorplan.odb flow/nr_port/place.tcl flow/nr_port/setup.tcl \
                     flow/common/stage.tcl constraints/nr_port.func.sdc

$(PORT_STAMPS)/place.sha: $(PORT_PLACE_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(PORT_PLACE_INPUTS))

$(PORT_BUILD)/place.odb: $(PORT_STAMPS)/place.sha
	$(call layout,flow/nr_port/place.tcl) > $(PORT_BUILD)/place.log 2>&1 \
	  || (tail -20 $(PORT_BUILD)/place.log; exit 1)
	cat $(PORT_BUILD)/reports/place_slack.rpt

# Abstract and timing views of the placed partition, one corner per session,
# from constraints without the slow corner's port drivers. They have a folder
# of their own, so that they never replace the views of the final database.
PORT_PLACED_VIEWS := $(PORT_BUILD)/views_placed
PORT_VIEWS        := $(PORT_PLACED_VIEWS)/nr_port.lef \
                     $(foreach corner,SS TT FF,$(PORT_PLACED_VIEWS)/nr_port_$(corner).lib $(PORT_PLACED_VIEWS)/nr_port_$(corner)_shift.lib)

views-nr_port: $(PORT_VIEWS)

$(PORT_PLACED_VIEWS)/nr_port.sdc: constraints/nr_port.func.sdc
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# $(call shift_view_sdc,IN,OUT): the shift constraints for a view session,
# without port drivers, and with scan_clk split into one clock for each pin
# that carries it. With the one clock on three ports, the timing model relates
# every arc to the first of them, the scan_clk pin, while at the top the
# core_clk and tx_clk pins get scan_clk through the top's root multiplexers at
# other arrivals. The split clocks have the same period and edges.
shift_view_sdc = grep -v "^set_driving_cell" $(1) \
  | sed -e 's/^create_clock -name scan_clk -period \([0-9.]*\) \[get_ports {scan_clk core_clk tx_clk}\]$$/create_clock -name scan_clk -period \1 [get_ports scan_clk]\ncreate_clock -name scan_clk_core -period \1 [get_ports core_clk]\ncreate_clock -name scan_clk_tx -period \1 [get_ports tx_clk]/' > $(2) \
  && grep -q "^create_clock -name scan_clk_tx " $(2) \
  || { echo "shift view constraints: the scan_clk definition in $(1) was not split"; rm -f $(2); exit 1; }

$(PORT_PLACED_VIEWS)/nr_port.shift.sdc: constraints/nr_port.shift.sdc
	mkdir -p $(@D)
	$(call shift_view_sdc,$<,$@)

PORT_PLACED_VIEW_INPUTS := $(PORT_BUILD)/place.odb flow/nr_port/views.tcl flow/nr_port/setup.tcl \
                           flow/common/stage.tcl $(PORT_PLACED_VIEWS)/nr_port.sdc $(PORT_PLACED_VIEWS)/nr_port.shift.sdc

$(PORT_STAMPS)/views_placed.sha: $(PORT_PLACED_VIEW_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(PORT_PLACED_VIEW_INPUTS))

$(PORT_PLACED_VIEWS)/nr_port.lef: $(PORT_STAMPS)/views_placed.sha
	VIEW_CORNER=SS VIEW_LEF=1 $(call layout,flow/nr_port/views.tcl) > $(@D)/lef.log 2>&1 || (tail -20 $(@D)/lef.log; exit 1)

$(PORT_PLACED_VIEWS)/nr_port_%_shift.lib: $(PORT_STAMPS)/views_placed.sha
	VIEW_CORNER=$* VIEW_MODE=shift $(call layout,flow/nr_port/views.tcl) > $(@D)/$*_shift.log 2>&1 \
	  || (tail -20 $(@D)/$*_shift.log; exit 1)

$(PORT_PLACED_VIEWS)/nr_port_%.lib: $(PORT_STAMPS)/views_placed.sha
	VIEW_CORNER=$* $(call layout,flow/nr_port/views.tcl) > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

# ============================================================================
# Equivalence of the placed partition
# ============================================================================
# Scan outputs are tied low until the chains are stitched, so they leave both
# sides, and scan_en is held at 0.
PORT_EQUIV := $(PORT_BUILD)/equivalence

equivalence-nr_port: $(PORT_BUILD)/place.odb tools/equivalence/nr_port.yaml.in
	rm -rf $(PORT_EQUIV) && mkdir -p $(PORT_EQUIV)/in
	$(call equivalence_reference,nr_port,$(PORT_EQUIV)/in/reference.v,scan_out,$(call slow_libs,RVT),$(PORT_RTL)) \
	  > $(PORT_EQUIV)/reference.log 2>&1 || (tail -20 $(PORT_EQUIV)/reference.log; exit 1)
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \[2:0\] scan_out;/ wire [2:0] scan_out;/' \
	  $(PORT_BUILD)/place.v > $(PORT_EQUIV)/in/netlist.v
	cp -r $(PORT_BUILD)/synth/stages $(PORT_EQUIV)/in/stages
	$(call equivalence_job,tools/equivalence/nr_port.yaml.in,$(PORT_EQUIV)/job.yaml,$(call slow_libs,RVT LVT SLVT))
	($(call equivalence,$(PORT_EQUIV))); status=$$?; tail -5 $(PORT_EQUIV)/run.log; exit $$status

# ============================================================================
# Continuous integration: partition through placement
# ============================================================================
ci-flow: $(PORT_BUILD)/place.odb flow/common/checks.tcl
	for mode in func shift; do \
	  CHECK_DESIGN=nr_port CHECK_SDC=constraints/nr_port.$$mode.sdc \
	    $(call layout,flow/common/checks.tcl) > $(PORT_BUILD)/checks.$$mode.log 2>&1; status=$$?; \
	  grep "^check:" $(PORT_BUILD)/checks.$$mode.log; [ $$status = 0 ] || exit 1; \
	done
	python3 scripts/check_floorplan.py --def $(PORT_BUILD)/place.def --plan $(PORT_BUILD)/plan.json
	mkdir -p doc/images
	PICTURE_DEF=$(PORT_BUILD)/place.def PICTURE_PNG=doc/images/nr_port_placed.png \
	  $(call picture,flow/common/picture.tcl) > $(PORT_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(PORT_BUILD)/picture.log; exit 1)

# The bad case has a pin on the wrong edge, a flop without its scan twin, a
# pin above M6 and far too low a utilization: each must be reported
check-floorplan-selftest:
	mkdir -p build/flow
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --plan tests/cases/floorplan_bad.json \
	  > build/flow/floorplan_selftest.log; status=$$?; cat build/flow/floorplan_selftest.log; [ $$status = 1 ]
	grep -q "FAIL pin rx_lane0\[0\] is on the south edge" build/flow/floorplan_selftest.log
	grep -q "FAIL 1 flops have no scan twin" build/flow/floorplan_selftest.log
	grep -q "FAIL pin tx_lane0\[0\] is on M7" build/flow/floorplan_selftest.log
	grep -q "FAIL utilization 7.3%" build/flow/floorplan_selftest.log
	@echo "check-floorplan-selftest: the bad floorplan is caught"

# ============================================================================
# Top level
# ============================================================================
# The partition is hardened, so it stays a black box here
synth-elazig_nr: $(TOP_BUILD)/synth/elazig_nr.v

$(TOP_BUILD)/synth/elazig_nr.v: $(TOP_RTL) constraints/elazig_nr.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,elazig_nr,$(@D),constraints/elazig_nr.func.sdc,nr_port,$(MACRO_LIBS),$(TOP_RTL)) \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	cat $(@D)/cells.rpt

.DEFAULT_GOAL := $(flow_default_goal)
