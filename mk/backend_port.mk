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

.PHONY: stitch-nr_port cts-nr_port route-nr_port final-nr_port views-final-nr_port signoff-nr_port

# ============================================================================
# Scan chains, clock trees, routing
# ============================================================================
stitch-nr_port: $(BACKEND_PORT)/stitch.odb

$(BACKEND_PORT)/stitch.odb: $(BACKEND_PORT)/place.odb flow/nr_port/stitch.tcl $(BACKEND_TCL) $(BACKEND_SDC)
	$(call backend_stage,flow/nr_port/stitch.tcl,$(BACKEND_PORT)/stitch.log)
	grep "^stitch:" $(BACKEND_PORT)/stitch.log
	cat $(BACKEND_PORT)/reports/stitch_slack.rpt

cts-nr_port: $(BACKEND_PORT)/cts.odb

$(BACKEND_PORT)/cts.odb: $(BACKEND_PORT)/stitch.odb flow/nr_port/cts.tcl $(BACKEND_TCL) $(BACKEND_SDC)
	$(call backend_stage,flow/nr_port/cts.tcl,$(BACKEND_PORT)/cts.log)
	grep "^cts:" $(BACKEND_PORT)/cts.log
	cat $(BACKEND_PORT)/reports/cts_slack.rpt

# Detailed routing follows the global route only when that has no overflow
# and timing is nearly met
route-nr_port: $(BACKEND_PORT)/route.odb

$(BACKEND_PORT)/route.odb: $(BACKEND_PORT)/cts.odb flow/nr_port/route.tcl $(BACKEND_TCL) $(BACKEND_SDC)
	$(call backend_stage,flow/nr_port/route.tcl,$(BACKEND_PORT)/route.log)
	cat $(BACKEND_PORT)/reports/grt_slack.rpt
	grep -E "GRT-9038|DRT-0199" $(BACKEND_PORT)/route.log | tail -2
	PICTURE_DEF=$(BACKEND_PORT)/route.def PICTURE_PNG=$(BACKEND_PORT)/reports/route.png \
	  $(call picture,flow/common/picture.tcl) > $(BACKEND_PORT)/picture_routed.log 2>&1 \
	  || (tail -20 $(BACKEND_PORT)/picture_routed.log; exit 1)
	mkdir -p doc/images
	$(call shrink_picture,$(BACKEND_PORT)/reports/route.png,doc/images/nr_port_routed.png,400)

# ============================================================================
# Final database and GDS
# ============================================================================
final-nr_port: $(BACKEND_PORT)/final/nr_port.def $(BACKEND_PORT)/final/nr_port.gds

$(BACKEND_PORT)/final/nr_port.def: $(BACKEND_PORT)/route.odb flow/nr_port/finish.tcl $(BACKEND_TCL) $(BACKEND_SDC)
	mkdir -p $(@D)
	$(call backend_stage,flow/nr_port/finish.tcl,$(BACKEND_PORT)/finish.log)
	grep "^finish:" $(BACKEND_PORT)/finish.log
	cat $(BACKEND_PORT)/reports/final_slack.rpt $(BACKEND_PORT)/reports/final_cells.rpt

# No macro stands in the partition, so no cell may come out empty
$(BACKEND_PORT)/final/nr_port.gds: $(BACKEND_PORT)/final/nr_port.def
	$(call layout_technology,$(BACKEND_KIT)/KLayout/asap7.lyt,$(@D)/nr_port.lyt,$(@D),$(BACKEND_LEFS))
	$(call merge_gds,nr_port,$<,$(@D)/nr_port.lyt,$(BACKEND_GDS),$@,) > $(@D)/merge.log 2>&1 \
	  || (tail -20 $(@D)/merge.log; exit 1)

# ============================================================================
# Views of the final database
# ============================================================================
# One corner a session, from the constraints without the slow corner's port
# drivers. The four files are written together, so a stamp stands for them.
views-final-nr_port: $(BACKEND_PORT)/views/final.done

$(BACKEND_PORT)/views/final.done: $(BACKEND_PORT)/final/nr_port.def flow/nr_port/final_views.tcl \
    $(BACKEND_PORT)/views/nr_port.sdc
	VIEW_CORNER=SS VIEW_LEF=1 $(call backend_stage,flow/nr_port/final_views.tcl,$(@D)/final_lef.log)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(call layout,flow/nr_port/final_views.tcl) > $(@D)/final_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/final_$$corner.log; exit 1; }; \
	done
	touch $@

# ============================================================================
# Sign-off
# ============================================================================
signoff-nr_port: $(BACKEND_PORT)/final/nr_port.def $(BACKEND_PORT)/final/nr_port.gds
	mkdir -p build/signoff
	$(call sign_off,signoff/nr_port.toml,build/signoff/nr_port,8) > build/signoff/nr_port.log 2>&1; \
	  status=$$?; tail -3 build/signoff/nr_port.log; exit $$status

.DEFAULT_GOAL := $(backend_port_default_goal)
