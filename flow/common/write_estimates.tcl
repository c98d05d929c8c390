# ----------------------------------------------------------------------------
# write_estimates.tcl: placement wire estimates as SPEF
# ----------------------------------------------------------------------------
# Stands in for extracted parasitics until a level is routed
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF_OUT)
