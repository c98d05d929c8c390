# ----------------------------------------------------------------------------
# nr_age_compare.sby: wait order of the comparison rows
# ----------------------------------------------------------------------------

[options]
mode prove
depth 2
multiclock off

[engines]
smtbmc yices

[script]
read_slang --top nr_age_compare_formal nr_pkg.sv nr_age_compare.sv nr_age_compare_formal.sv
prep -flatten -top nr_age_compare_formal

[files]
rtl/common/nr_pkg.sv
rtl/top/nr_age_compare.sv
tests/formal/ingress/nr_age_compare_formal.sv
