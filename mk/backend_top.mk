# ----------------------------------------------------------------------------
# backend_top.mk: top level from placement to GDS and sign-off
# ----------------------------------------------------------------------------
# The stages start from the placed top of flow_top.mk. Each saves its
# database, DEF and netlist, and waits on a stamp of its inputs' sums
# (content_stamp, in the flow make include), so a change of content reruns
# the stages from there on.

include tools/tools.mk
include tools/backend.mk
include tools/backend_top.mk

backend_top_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

TOP_BACKEND        := build/elazig_nr
TOP_STAMPS         := $(TOP_BACKEND)/stamps
TOP_PARTITION_LEF  ?= build/nr_port/views/nr_port.lef
TOP_PARTITION_LIB  ?= build/nr_port/views/nr_port_SS.lib
TOP_PARTITION_GDS  ?= build/nr_port/final/nr_port.gds
TOP_BACKEND_ENV    := PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB)
TOP_BACKEND_KIT    := $(FLOW_HOME)/platforms/asap7
TOP_BACKEND_LEFS   := $(TOP_BACKEND_KIT)/lef/asap7_tech_1x_201209.lef \
                      $(foreach vt,R L SL,$(TOP_BACKEND_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(TOP_BACKEND_KIT)/lef/fakeregfile_128x64.lef $(TOP_BACKEND_KIT)/lef/fakeram7_256x32.lef \
                      $(TOP_PARTITION_LEF)
TOP_BACKEND_GDS    := $(foreach vt,R L SL,$(TOP_BACKEND_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                      $(TOP_PARTITION_GDS)
TOP_BACKEND_TCL    := flow/common/stage.tcl flow/elazig_nr/setup.tcl flow/elazig_nr/modes.tcl
TOP_BACKEND_SDC    := constraints/elazig_nr.func.sdc constraints/elazig_nr.shift.sdc
TOP_BACKEND_VIEWS  := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(subst _SS.lib,_FF.lib,$(TOP_PARTITION_LIB)) \
                      $(TOP_PARTITION_GDS)

# The partition's views and GDS come from its own flow, whose rules must not
# run from here, so they are summed into the stamps but never made
top_backend_inputs = $(filter-out $(TOP_BACKEND_VIEWS),$(1)) stage-inputs

# $(call top_stage,NAME): one layout session of flow/elazig_nr/NAME.tcl, its
# log kept, and its summary lines shown
top_stage = $(TOP_BACKEND_ENV) $(call layout,flow/elazig_nr/$(1).tcl) > $(TOP_BACKEND)/$(1).log 2>&1 \
	|| { tail -20 $(TOP_BACKEND)/$(1).log; exit 1; }; grep "^$(1):" $(TOP_BACKEND)/$(1).log

.PHONY: stitch-elazig_nr cts-elazig_nr route-elazig_nr eco-elazig_nr final-elazig_nr signoff-elazig_nr \
        early-elazig_nr

# ============================================================================
# Scan chains, clock trees, routing
# ============================================================================
stitch-elazig_nr: $(TOP_BACKEND)/stitch.odb

TOP_STITCH_INPUTS := $(TOP_BACKEND)/place.odb flow/elazig_nr/stitch.tcl $(TOP_BACKEND_TCL)

$(TOP_STAMPS)/stitch.sha: $(call top_backend_inputs,$(TOP_STITCH_INPUTS))
	@$(call content_stamp,$@,$(TOP_STITCH_INPUTS))

$(TOP_BACKEND)/stitch.odb: $(TOP_STAMPS)/stitch.sha
	$(call top_stage,stitch)

cts-elazig_nr: $(TOP_BACKEND)/cts.odb

TOP_CTS_INPUTS := $(TOP_BACKEND)/stitch.odb flow/elazig_nr/cts.tcl tools/hooks/top_cts.tcl $(TOP_BACKEND_TCL) \
                  $(TOP_BACKEND_SDC) $(TOP_BACKEND_VIEWS)

$(TOP_STAMPS)/cts.sha: $(call top_backend_inputs,$(TOP_CTS_INPUTS))
	@$(call content_stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_BACKEND)/cts.odb: $(TOP_STAMPS)/cts.sha
	$(call top_stage,cts)

# The stage stops at global route on overflow, or when setup misses by more
# than 2% of the core period there
route-elazig_nr: $(TOP_BACKEND)/route.odb

TOP_ROUTE_INPUTS := $(TOP_BACKEND)/cts.odb flow/elazig_nr/route.tcl tools/hooks/top_route.tcl $(TOP_BACKEND_TCL) \
                    $(TOP_BACKEND_SDC) $(TOP_BACKEND_VIEWS)

$(TOP_STAMPS)/route.sha: $(call top_backend_inputs,$(TOP_ROUTE_INPUTS))
	@$(call content_stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP_BACKEND)/route.odb: $(TOP_STAMPS)/route.sha
	$(call top_stage,route)
	grep -E "GRT-9010|GRT-9038|DRT-0199" $(TOP_BACKEND)/route.log | tail -3

# Last misses on the routed database
eco-elazig_nr: $(TOP_BACKEND)/eco.odb

TOP_ECO_INPUTS := $(TOP_BACKEND)/route.odb flow/elazig_nr/eco.tcl $(TOP_BACKEND_TCL) $(TOP_BACKEND_SDC) \
                  $(TOP_BACKEND_VIEWS)

$(TOP_STAMPS)/eco.sha: $(call top_backend_inputs,$(TOP_ECO_INPUTS))
	@$(call content_stamp,$@,$(TOP_ECO_INPUTS))

$(TOP_BACKEND)/eco.odb: $(TOP_STAMPS)/eco.sha
	$(call top_stage,eco)

# ============================================================================
# Final database, GDS and picture
# ============================================================================
final-elazig_nr: $(TOP_BACKEND)/final/elazig_nr.gds doc/images/elazig_nr_routed.png

TOP_FINISH_INPUTS := $(TOP_BACKEND)/eco.odb flow/elazig_nr/finish.tcl $(TOP_BACKEND_TCL) $(TOP_BACKEND_SDC) \
                     $(TOP_BACKEND_VIEWS)

$(TOP_STAMPS)/finish.sha: $(call top_backend_inputs,$(TOP_FINISH_INPUTS))
	@$(call content_stamp,$@,$(TOP_FINISH_INPUTS))

$(TOP_BACKEND)/final/elazig_nr.def: $(TOP_STAMPS)/finish.sha
	mkdir -p $(@D)
	$(call top_stage,finish)

# The partitions keep their own GDS; the SRAM models have none, so their
# cells may stay empty
TOP_GDS_INPUTS := $(TOP_BACKEND)/final/elazig_nr.def $(TOP_BACKEND_KIT)/KLayout/asap7.lyt $(TOP_BACKEND_VIEWS)

$(TOP_STAMPS)/gds.sha: $(call top_backend_inputs,$(TOP_GDS_INPUTS))
	@$(call content_stamp,$@,$(TOP_GDS_INPUTS))

$(TOP_BACKEND)/final/elazig_nr.gds: $(TOP_STAMPS)/gds.sha
	$(call layout_technology,$(TOP_BACKEND_KIT)/KLayout/asap7.lyt,$(@D)/elazig_nr.lyt,$(@D),$(TOP_BACKEND_LEFS))
	$(call merge_gds,elazig_nr,$(TOP_BACKEND)/final/elazig_nr.def,$(@D)/elazig_nr.lyt,$(TOP_BACKEND_GDS),$@,fake.*) \
	  > $(@D)/merge.log 2>&1 || (tail -20 $(@D)/merge.log; exit 1)

TOP_ROUTED_PICTURE_INPUTS := $(TOP_BACKEND)/final/elazig_nr.def $(TOP_PARTITION_LEF) flow/common/stage.tcl \
                             flow/elazig_nr/picture.tcl

$(TOP_STAMPS)/picture_routed.sha: $(call top_backend_inputs,$(TOP_ROUTED_PICTURE_INPUTS))
	@$(call content_stamp,$@,$(TOP_ROUTED_PICTURE_INPUTS))

doc/images/elazig_nr_routed.png: $(TOP_STAMPS)/picture_routed.sha
	PICTURE_DEF=$(TOP_BACKEND)/final/elazig_nr.def PICTURE_PNG=$(TOP_BACKEND)/reports/routed.png \
	  PARTITION_LEF=$(TOP_PARTITION_LEF) $(call picture,flow/elazig_nr/picture.tcl) \
	  > $(TOP_BACKEND)/picture_routed.log 2>&1 || (tail -20 $(TOP_BACKEND)/picture_routed.log; exit 1)
	mkdir -p $(@D)
	$(call shrink_picture,$(TOP_BACKEND)/reports/routed.png,$@,400)

# ============================================================================
# Sign-off
# ============================================================================
signoff-elazig_nr: $(TOP_BACKEND)/final/elazig_nr.def $(TOP_BACKEND)/final/elazig_nr.gds
	mkdir -p build/signoff
	$(call sign_off,signoff/elazig_nr.toml,build/signoff/elazig_nr,4) > build/signoff/elazig_nr.log 2>&1; \
	  status=$$?; tail -3 build/signoff/elazig_nr.log; exit $$status

# Constraints and taps of the placed top, as continuous integration runs them
early-elazig_nr: $(TOP_BACKEND)/place.odb
	mkdir -p build/signoff
	$(call early_sign_off,signoff/elazig_nr.toml,$(TOP_BACKEND)/place.def,build/signoff/elazig_nr.early) \
	  > build/signoff/elazig_nr.early.log 2>&1; status=$$?; tail -3 build/signoff/elazig_nr.early.log; exit $$status

.DEFAULT_GOAL := $(backend_top_default_goal)
