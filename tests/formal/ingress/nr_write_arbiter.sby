# ----------------------------------------------------------------------------
# nr_write_arbiter.sby: grant of the oldest offered word, one domain per task
# ----------------------------------------------------------------------------

[tasks]
domain0
domain1
domain2
domain3
domain4
domain5
domain6
domain7

[options]
mode prove
multiclock off

[engines]
abc pdr

[script]
domain0: read_slang --top nr_write_arbiter_formal -G DOMAIN=0 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
domain1: read_slang --top nr_write_arbiter_formal -G DOMAIN=1 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
domain2: read_slang --top nr_write_arbiter_formal -G DOMAIN=2 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
domain3: read_slang --top nr_write_arbiter_formal -G DOMAIN=3 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
domain4: read_slang --top nr_write_arbiter_formal -G DOMAIN=4 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
domain5: read_slang --top nr_write_arbiter_formal -G DOMAIN=5 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
domain6: read_slang --top nr_write_arbiter_formal -G DOMAIN=6 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
domain7: read_slang --top nr_write_arbiter_formal -G DOMAIN=7 nr_pkg.sv nr_write_arbiter.sv nr_write_arbiter_formal.sv
prep -flatten -top nr_write_arbiter_formal

[files]
rtl/common/nr_pkg.sv
rtl/top/nr_write_arbiter.sv
tests/formal/ingress/nr_write_arbiter_formal.sv
