# ----------------------------------------------------------------------------
# backend_top.mk: command lines of the top's early sign-off
# ----------------------------------------------------------------------------

ifndef BACKEND_TOP_MK_INCLUDED
BACKEND_TOP_MK_INCLUDED := 1

# $(call early_sign_off,CONFIG,LAYOUT,OUT_DIR): constraints and taps of a
# placed layout, before the routes exist
early_sign_off = signoff run $(1) --early $(2) --out $(3) -j 4

endif
