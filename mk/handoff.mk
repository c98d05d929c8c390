# ----------------------------------------------------------------------------
# handoff.mk: hand-off views of both levels and the whole sign-off
# ----------------------------------------------------------------------------
include tools/tools.mk

handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF   := build/handoff
TOP_FINAL := build/elazig_nr/final
TOP_VIEWS := build/elazig_nr/views

.PHONY: views handoff handoff-nr_port views-elazig_nr handoff-selftest signoff

# ============================================================================
# Views of the routed top
# ============================================================================
# The constraints keep their port delays but lose the port drivers, which
# the chip's own cells replace
$(TOP_VIEWS)/elazig_nr.sdc: constraints/elazig_nr.func.sdc
	mkdir -p $(@D)
	grep -v -E "^[[:space:]]*set_driving_cell" $< > $@

views-elazig_nr: $(TOP_VIEWS)/final.done

# The final DEF is summed but not made from here, so that a session that
# only wants the views never starts the top's layout stages
TOP_VIEW_INPUTS := $(TOP_FINAL)/elazig_nr.def $(TOP_FINAL)/elazig_nr.odb $(TOP_FINAL)/elazig_nr.spef \
                   flow/elazig_nr/views.tcl flow/common/stage.tcl $(TOP_VIEWS)/elazig_nr.sdc \
                   build/nr_port/views/nr_port.lef $(foreach corner,SS TT FF,build/nr_port/views/nr_port_$(corner).lib)

$(TOP_VIEWS)/inputs.sha: $(filter-out %.def,$(TOP_VIEW_INPUTS)) stage-inputs
	@$(call content_stamp,$@,$(TOP_VIEW_INPUTS))

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output and hides hold at the chip
$(TOP_VIEWS)/final.done: $(TOP_VIEWS)/inputs.sha
	rm -f $@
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
# The partition goes first, since the top is laid out around its final
# views. Each level's flow is called alone, in order, as the stages of one
# level must not run beside those of the other.
views:
	$(MAKE) --no-print-directory final-nr_port views-final-nr_port
	$(MAKE) --no-print-directory synth-elazig_nr
	$(MAKE) --no-print-directory final-elazig_nr
	$(MAKE) --no-print-directory handoff

# GDS, LEF, Liberty, netlist and SPEF of each corner, and the constraints of
# both modes, with the manifest. Takes the final databases as they stand.
handoff: views-elazig_nr
	python3 scripts/handoff_manifest.py --level nr_port --level elazig_nr --out $(HANDOFF)

handoff-nr_port:
	python3 scripts/handoff_manifest.py --level nr_port --out $(HANDOFF)

# A view session that loaded two corners, a view SDC with port drivers, an
# empty Liberty file and a partition LEF that the top did not read. The
# stamps are dated back, as a checkout leaves the dates in any order.
HANDOFF_CASE := $(HANDOFF)/selftest

handoff-selftest:
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	cp -r tests/cases/handoff_bad $(HANDOFF_CASE)/root
	mv $(HANDOFF_CASE)/root/tree $(HANDOFF_CASE)/root/build
	touch -d 2000-01-01 $(HANDOFF_CASE)/root/build/*/stamps/*.sha
	python3 scripts/handoff_manifest.py --level nr_port --root $(HANDOFF_CASE)/root --out $(HANDOFF_CASE)/out \
	  > $(HANDOFF_CASE)/run.log 2>&1; status=$$?; cat $(HANDOFF_CASE)/run.log; \
	[ $$status = 1 ] && tail -1 $(HANDOFF_CASE)/run.log | grep -q "^handoff: FAIL " \
	  && grep -qF "FF view: the session loaded Liberty of FF, SS" $(HANDOFF_CASE)/run.log \
	  && grep -qF "sets a driving cell" $(HANDOFF_CASE)/run.log \
	  && grep -qF "nr_port_TT.lib: build/nr_port/views/nr_port_TT.lib is empty" $(HANDOFF_CASE)/run.log \
	  && grep -qF "the top read build/nr_port/views/nr_port.lef with sha256 000000000000" $(HANDOFF_CASE)/run.log \
	  && [ ! -e $(HANDOFF_CASE)/out/MANIFEST.rst ] \
	  || { echo "handoff-selftest: a fault was not caught"; exit 1; }
	@echo "handoff-selftest: every planted fault was caught"

# ============================================================================
# Whole sign-off from a clean checkout
# ============================================================================
# The partition goes first: its final views feed the top's floorplan, tree
# and timing. Then both sign-off runs side by side (four threads each), and
# the own checks, which read both runs' layout exports and parasitics.
signoff:
	$(MAKE) --no-print-directory final-nr_port views-final-nr_port
	$(MAKE) --no-print-directory synth-elazig_nr
	$(MAKE) --no-print-directory final-elazig_nr
	$(MAKE) --no-print-directory views
	status=0; \
	$(MAKE) --no-print-directory signoff-nr_port & port=$$!; \
	$(MAKE) --no-print-directory signoff-elazig_nr & top=$$!; \
	wait $$port || status=1; \
	wait $$top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

.DEFAULT_GOAL := $(handoff_default_goal)
