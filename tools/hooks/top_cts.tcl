# ----------------------------------------------------------------------------
# top_cts.tcl: router settings for the top's repairs
# ----------------------------------------------------------------------------
# Sign-off times no crosstalk, so laypnr's cures of nets that run into or
# over blocks are left out. On global routes they took some 12,000 buffers.
# The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
