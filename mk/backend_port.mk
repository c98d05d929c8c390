# ----------------------------------------------------------------------------
# backend_port.mk: port partition from placement to GDS and sign-off
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/backend.mk

backend_port_default_goal := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BACKEND_PORT  := build/nr_port
BACKEND_KIT   := $(FLOW_HOME)/platforms/asap7
BACKEND_LEFS  := $(BACKEND_KIT)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(BACKEND_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BACKEND_GDS   := $(foreach vt,R L SL,$(BACKEND_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BACKEND_TCL   := flow/nr_port/setup.tcl flow/nr_port/scenes.tcl flow/common/stage.tcl
BACKEND_SDC   := constraints/nr_port.func.sdc constraints/nr_port.shift.sdc

# $(call backend_stage,SCRIPT,LOG): one layout session, its log kept
backend_stage = $(call layout,$(1)) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# Each stage waits on a stamp of its inputs' sums (content_stamp, in the flow
# make include), so only a change of content redoes it
BACKEND_STAMPS := $(BACKEND_PORT)/stamps

.PHONY: stitch-nr_port cts-nr_port route-nr_port eco-nr_port final-nr_port views-final-nr_port signoff-nr_port

# ============================================================================
# Scan chains, clock trees, routing
# ============================================================================
stitch-nr_port: $(BACKEND_PORT)/stitch.odb

STITCH_INPUTS := $(BACKEND_PORT)/place.odb flow/nr_port/stitch.tcl $(BACKEND_TCL) $(BACKEND_SDC)

$(BACKEND_STAMPS)/stitch.sha: $(STITCH_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(STITCH_INPUTS))

$(BACKEND_PORT)/stitch.odb: $(BACKEND_STAMPS)/stitch.sha
	$(call backend_stage,flow/nr_port/stitch.tcl,$(BACKEND_PORT)/stitch.log)
	grep "^stitch:" $(BACKEND_PORT)/stitch.log
	cat $(BACKEND_PORT)/reports/stitch_slack.rpt

cts-nr_port: $(BACKEND_PORT)/cts.odb

CTS_INPUTS := $(BACKEND_PORT)/stitch.odb flow/nr_port/cts.tcl $(BACKEND_TCL) $(BACKEND_SDC)

$(BACKEND_STAMPS)/cts.sha: $(CTS_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(CTS_INPUTS))

$(BACKEND_PORT)/cts.odb: $(BACKEND_STAMPS)/cts.sha
	$(call backend_stage,flow/nr_port/cts.tcl,$(BACKEND_PORT)/cts.log)
	grep "^cts:" $(BACKEND_PORT)/cts.log
	cat $(BACKEND_PORT)/reports/cts_slack.rpt

# Detailed routing follows the global route only when that has no overflow
# and timing is nearly met
route-nr_port: $(BACKEND_PORT)/route.odb

ROUTE_INPUTS := $(BACKEND_PORT)/cts.odb flow/nr_port/route.tcl $(BACKEND_TCL) $(BACKEND_SDC)

$(BACKEND_STAMPS)/route.sha: $(ROUTE_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(ROUTE_INPUTS))

$(BACKEND_PORT)/route.odb: $(BACKEND_STAMPS)/route.sha
	$(call backend_stage,flow/nr_port/route.tcl,$(BACKEND_PORT)/route.log)
	cat $(BACKEND_PORT)/reports/grt_slack.rpt
	grep -E "GRT-9038|DRT-0199" $(BACKEND_PORT)/route.log | tail -2
	PICTURE_DEF=$(BACKEND_PORT)/route.def PICTURE_PNG=$(BACKEND_PORT)/reports/route.png \
	  $(call picture,flow/common/picture.tcl) > $(BACKEND_PORT)/picture_routed.log 2>&1 \
	  || (tail -20 $(BACKEND_PORT)/picture_routed.log; exit 1)
	mkdir -p doc/images
	$(call shrink_picture,$(BACKEND_PORT)/reports/route.png,doc/images/nr_port_routed.png,400)

# ============================================================================
# Hold repair on the routed database
# ============================================================================
# The last hold misses against the margin, on extracted wires
eco-nr_port: $(BACKEND_PORT)/eco.odb

ECO_INPUTS := $(BACKEND_PORT)/route.odb flow/nr_port/eco.tcl $(BACKEND_TCL) $(BACKEND_SDC)

$(BACKEND_STAMPS)/eco.sha: $(ECO_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(ECO_INPUTS))

$(BACKEND_PORT)/eco.odb: $(BACKEND_STAMPS)/eco.sha
	$(call backend_stage,flow/nr_port/eco.tcl,$(BACKEND_PORT)/eco.log)
	grep -A10 "^eco:" $(BACKEND_PORT)/eco.log
	grep "DRT-0199" $(BACKEND_PORT)/eco.log | tail -1

# ============================================================================
# Final database and GDS
# ============================================================================
final-nr_port: $(BACKEND_PORT)/final/nr_port.def $(BACKEND_PORT)/final/nr_port.gds

FINISH_INPUTS := $(BACKEND_PORT)/eco.odb flow/nr_port/finish.tcl $(BACKEND_TCL) $(BACKEND_SDC)

$(BACKEND_STAMPS)/finish.sha: $(FINISH_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(FINISH_INPUTS))

$(BACKEND_PORT)/final/nr_port.def: $(BACKEND_STAMPS)/finish.sha
	mkdir -p $(@D)
	$(call backend_stage,flow/nr_port/finish.tcl,$(BACKEND_PORT)/finish.log)
	grep "^finish:" $(BACKEND_PORT)/finish.log
	cat $(BACKEND_PORT)/reports/final_slack.rpt $(BACKEND_PORT)/reports/final_cells.rpt

# No macro stands in the partition, so no cell may come out empty
GDS_INPUTS := $(BACKEND_PORT)/final/nr_port.def $(BACKEND_KIT)/KLayout/asap7.lyt

$(BACKEND_STAMPS)/gds.sha: $(GDS_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(GDS_INPUTS))

$(BACKEND_PORT)/final/nr_port.gds: $(BACKEND_STAMPS)/gds.sha
	$(call layout_technology,$(BACKEND_KIT)/KLayout/asap7.lyt,$(@D)/nr_port.lyt,$(@D),$(BACKEND_LEFS))
	$(call merge_gds,nr_port,$(BACKEND_PORT)/final/nr_port.def,$(@D)/nr_port.lyt,$(BACKEND_GDS),$@,) \
	  > $(@D)/merge.log 2>&1 || (tail -20 $(@D)/merge.log; exit 1)

# ============================================================================
# Views of the final database
# ============================================================================
# One corner a session, from the constraints without the slow corner's port
# drivers. The four files are written together, so a stamp stands for them.
# The placed views have their own folder, so these are the only ones here.
FINAL_VIEWS := $(BACKEND_PORT)/views

$(FINAL_VIEWS)/nr_port.sdc: constraints/nr_port.func.sdc
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# Shift-mode views, for the top's shift mode, from the shift constraints
# without their port drivers and with one clock for each clock pin
# (shift_view_sdc in flow.mk)
$(FINAL_VIEWS)/nr_port.shift.sdc: constraints/nr_port.shift.sdc
	mkdir -p $(@D)
	$(call shift_view_sdc,$<,$@)

views-final-nr_port: $(FINAL_VIEWS)/final.done

FINAL_VIEW_INPUTS := $(BACKEND_PORT)/final/nr_port.def flow/nr_port/final_views.tcl flow/nr_port/setup.tcl \
                     flow/common/stage.tcl $(FINAL_VIEWS)/nr_port.sdc $(FINAL_VIEWS)/nr_port.shift.sdc

$(BACKEND_STAMPS)/views_final.sha: $(FINAL_VIEW_INPUTS) stage-inputs
	@$(call content_stamp,$@,$(FINAL_VIEW_INPUTS))

$(FINAL_VIEWS)/final.done: $(BACKEND_STAMPS)/views_final.sha
	VIEW_CORNER=SS VIEW_LEF=1 $(call backend_stage,flow/nr_port/final_views.tcl,$(@D)/final_lef.log)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(call layout,flow/nr_port/final_views.tcl) > $(@D)/final_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/final_$$corner.log; exit 1; }; \
	  VIEW_CORNER=$$corner VIEW_MODE=shift $(call layout,flow/nr_port/final_views.tcl) \
	    > $(@D)/final_$${corner}_shift.log 2>&1 || { tail -20 $(@D)/final_$${corner}_shift.log; exit 1; }; \
	done
	touch $@

# ============================================================================
# Sign-off
# ============================================================================
signoff-nr_port: $(BACKEND_PORT)/final/nr_port.def $(BACKEND_PORT)/final/nr_port.gds
	mkdir -p build/signoff
	$(call sign_off,signoff/nr_port.toml,build/signoff/nr_port,4) > build/signoff/nr_port.log 2>&1; \
	  status=$$?; tail -3 build/signoff/nr_port.log; exit $$status

.DEFAULT_GOAL := $(backend_port_default_goal)
