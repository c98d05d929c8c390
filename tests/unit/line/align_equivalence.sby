# ----------------------------------------------------------------------------
# align_equivalence.sby: unbounded proof of two header lock copies
# ----------------------------------------------------------------------------
[options]
mode prove

[engines]
abc pdr

[script]
read_slang reference.sv changed.sv align_equivalence.sv --top align_equivalence
prep -top align_equivalence

[files]
reference.sv
changed.sv
align_equivalence.sv
