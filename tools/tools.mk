# ----------------------------------------------------------------------------
# tools.mk: command lines of the synthesis, layout and check tools
# ----------------------------------------------------------------------------

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

comma := ,
empty :=
space := $(empty) $(empty)

# ============================================================================
# Synthesis
# ============================================================================
# $(call synthesize,TOP,OUT_DIR,SDC,BLACKBOXES,MACRO_LIBS,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" $(6)

# $(call equivalence_reference,TOP,OUT_FILE,REMOVED_PORTS,LIBS,RTL_FILES)
equivalence_reference = gatesyn ref --top $(1) -o $(2) $(foreach port,$(3),--remove-port $(port)) \
	$(foreach lib,$(4),--lib $(lib)) --threads 4 $(5)

# ============================================================================
# Layout
# ============================================================================
# $(call layout,SCRIPT)
layout = laypnr -exit $(1)

# $(call picture,SCRIPT): the router draws no pictures, so the open viewer does
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1)

# ============================================================================
# Simulation
# ============================================================================
# Four-state simulator, called as $(SIM) $(SIM_FLAGS) -f LIST --top TOP --seed N
SIM       = poppy sim
SIM_FLAGS = --threads 4 --build-threads 4

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) --seed $(3)

# ============================================================================
# Equivalence
# ============================================================================
# $(call equivalence_job,TEMPLATE,JOB_FILE,LIBS)
equivalence_job = sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'$(lib)'))|" $(1) > $(2)

# $(call equivalence,FOLDER): eqcheck refuses linked paths and inputs in its
# working folder, so it runs in the real folder with the inputs one below,
# and leaves run.log there
equivalence = cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1

endif
