# ----------------------------------------------------------------------------
# flow_top.mk: floorplan, placement and picture of the top level
# ----------------------------------------------------------------------------
# The layout and picture commands come from the tools make include. The
# partition views and the top constraints can be overridden for a run.

include tools/tools.mk

TOP_LAYOUT_BUILD  := build/elazig_nr
TOP_STAMPS        := $(TOP_LAYOUT_BUILD)/stamps
TOP_NETLIST       := $(TOP_LAYOUT_BUILD)/synth/elazig_nr.v
TOP_SDC           ?= constraints/elazig_nr.func.sdc
TOP_PARTITION_LEF ?= build/nr_port/views/nr_port.lef
TOP_PARTITION_LIB ?= build/nr_port/views/nr_port_SS.lib
TOP_LAYOUT_ENV    := TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB)

# The netlist is made by synth-elazig_nr alone, and the partition's views by
# the partition's flow, so the stages sum them but never remake them. A
# missing one fails the stamp.
TOP_MADE_ELSEWHERE := $(TOP_NETLIST) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB)

# $(call top_inputs,FILES): the files of a stamp that this level makes
top_inputs = $(filter-out $(TOP_MADE_ELSEWHERE),$(1)) stage-inputs

.PHONY: floorplan-elazig_nr place-elazig_nr picture-elazig_nr

# ============================================================================
# Floorplan
# ============================================================================
floorplan-elazig_nr: $(TOP_LAYOUT_BUILD)/floorplan.odb

TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) \
                        flow/common/stage.tcl flow/nr_port/scan.tcl \
                        $(addprefix flow/elazig_nr/,setup.tcl floorplan.tcl macros.tcl ports.tcl pdn.tcl)

$(TOP_STAMPS)/floorplan.sha: $(call top_inputs,$(TOP_FLOORPLAN_INPUTS))
	@$(call content_stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_LAYOUT_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	mkdir -p $(@D)
	$(TOP_LAYOUT_ENV) $(call layout,flow/elazig_nr/floorplan.tcl) > $(@D)/floorplan.log 2>&1 \
	  || (tail -20 $(@D)/floorplan.log; exit 1)
	grep -E "^(floorplan|macros|ports|scan):" $(@D)/floorplan.log

# ============================================================================
# Placement
# ============================================================================
place-elazig_nr: $(TOP_LAYOUT_BUILD)/place.odb

TOP_PLACE_INPUTS := $(TOP_LAYOUT_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) \
                    flow/common/stage.tcl flow/elazig_nr/setup.tcl flow/elazig_nr/place.tcl

$(TOP_STAMPS)/place.sha: $(call top_inputs,$(TOP_PLACE_INPUTS))
	@$(call content_stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_LAYOUT_BUILD)/place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_LAYOUT_ENV) $(call layout,flow/elazig_nr/place.tcl) > $(@D)/place.log 2>&1 \
	  || (tail -20 $(@D)/place.log; exit 1)
	grep -E "^place:" $(@D)/place.log
	cat $(@D)/reports/place_slack.rpt $(@D)/reports/place_utilization.rpt

# ============================================================================
# Picture
# ============================================================================
picture-elazig_nr: doc/images/elazig_nr_placed.png

TOP_PICTURE_INPUTS := $(TOP_LAYOUT_BUILD)/place.odb $(TOP_PARTITION_LEF) flow/common/stage.tcl \
                      flow/elazig_nr/picture.tcl

$(TOP_STAMPS)/picture.sha: $(call top_inputs,$(TOP_PICTURE_INPUTS))
	@$(call content_stamp,$@,$(TOP_PICTURE_INPUTS))

doc/images/elazig_nr_placed.png: $(TOP_STAMPS)/picture.sha
	PICTURE_DEF=$(TOP_LAYOUT_BUILD)/place.def PICTURE_PNG=$@ PARTITION_LEF=$(TOP_PARTITION_LEF) \
	  $(call picture,flow/elazig_nr/picture.tcl) > $(TOP_LAYOUT_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(TOP_LAYOUT_BUILD)/picture.log; exit 1)
