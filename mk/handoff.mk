# ----------------------------------------------------------------------------
# handoff.mk: hand-off views of both levels and the whole sign-off
# ----------------------------------------------------------------------------
include tools/tools.mk

handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF := build/handoff

.PHONY: views views-elazig_nr signoff

# ============================================================================
# Views of the routed top
# ============================================================================
build/elazig_nr/views/elazig_nr.sdc: constraints/elazig_nr.func.sdc
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

views-elazig_nr: build/elazig_nr/views/final.done

build/elazig_nr/views/final.done: build/elazig_nr/final/elazig_nr.def flow/elazig_nr/views.tcl \
    build/elazig_nr/views/elazig_nr.sdc
	VIEW_CORNER=SS VIEW_LEF=1 $(call layout,flow/elazig_nr/views.tcl) > $(@D)/lef.log 2>&1 \
	  || { tail -20 $(@D)/lef.log; exit 1; }
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(call layout,flow/elazig_nr/views.tcl) > $(@D)/$$corner.log 2>&1 \
	    || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	touch $@

# ============================================================================
# Hand-off folder
# ============================================================================
# GDS, LEF, Liberty for each corner, routed netlist, parasitics and the
# constraints of both modes, for each level
views: views-elazig_nr
	for level in nr_port elazig_nr; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final/$$level.gds build/$$level/final/$$level.v build/$$level/final/$$level.spef \
	     build/$$level/views/$$level.lef build/$$level/views/$${level}_SS.lib \
	     build/$$level/views/$${level}_TT.lib build/$$level/views/$${level}_FF.lib \
	     constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*

# ============================================================================
# Whole sign-off from a clean checkout
# ============================================================================
# The partition goes first: its final views feed the top's floorplan, tree
# and timing. Then both sign-off runs, one at a time, and the own checks.
signoff:
	$(MAKE) --no-print-directory final-nr_port views-final-nr_port
	$(MAKE) --no-print-directory final-elazig_nr
	$(MAKE) --no-print-directory views
	status=0; \
	$(MAKE) --no-print-directory signoff-nr_port || status=1; \
	$(MAKE) --no-print-directory signoff-elazig_nr || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

.DEFAULT_GOAL := $(handoff_default_goal)
