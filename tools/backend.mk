# ----------------------------------------------------------------------------
# backend.mk: command lines of the GDS merge and sign-off
# ----------------------------------------------------------------------------

ifndef BACKEND_MK_INCLUDED
BACKEND_MK_INCLUDED := 1

FLOW_HOME ?= /opt/orfs/flow

# ============================================================================
# GDS merge
# ============================================================================
# $(call layout_technology,TEMPLATE,LYT,DEF_DIR,LEF_FILES): the viewer's
# technology, with the LEF paths counted from the DEF's folder, or the
# merged GDS loses its vias
layout_technology = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(1) --output $(2) \
	--reference-dir $(3) --lef-files $(4)

# $(call merge_gds,TOP,DEF,LYT,CELL_GDS_FILES,OUT_GDS,ALLOW_EMPTY): the
# flow's merge of the DEF with the cells' layouts, cells kept as instances
merge_gds = GDS_ALLOW_EMPTY='$(6)' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" \
	-rd seal_file= -rd out_file=$(5) -rd tech_file=$(3) -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

# ============================================================================
# Pictures
# ============================================================================
# $(call shrink_picture,IN_PNG,OUT_PNG,WIDTH): a routed layout drawn at full
# detail, scaled down, cut to a few colours and stripped of its dates for
# the documents, so that the same layout always gives the same file
shrink_picture = convert $(1) -resize $(3)x -colors 32 -strip $(2)

# ============================================================================
# Sign-off
# ============================================================================
# $(call sign_off,CONFIG,OUT_DIR,JOBS); SIGNOFF_FLAGS adds options to every
# whole run, for example SIGNOFF_FLAGS=--record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
sign_off = signoff run $(1) --out $(2) -j $(3) $(SIGNOFF_FLAGS)

endif
