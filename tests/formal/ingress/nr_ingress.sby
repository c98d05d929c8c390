# ----------------------------------------------------------------------------
# nr_ingress.sby: offers, comparison rows, grants and order of the ingress
# window, one pair of ports per task
# ----------------------------------------------------------------------------

[tasks]
pair01 proof
pair02 proof
pair03 proof
pair04 proof
pair05 proof
pair06 proof
pair07 proof
pair12 proof
pair13 proof
pair14 proof
pair15 proof
pair16 proof
pair17 proof
pair23 proof
pair24 proof
pair25 proof
pair26 proof
pair27 proof
pair34 proof
pair35 proof
pair36 proof
pair37 proof
pair45 proof
pair46 proof
pair47 proof
pair56 proof
pair57 proof
pair67 proof
cover

[options]
proof: mode prove
proof: depth 2
cover: mode cover
cover: depth 8
multiclock off

[engines]
smtbmc yices

[script]
pair01: read_slang --top nr_ingress_formal -G ROW=0 -G COLUMN=1 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair02: read_slang --top nr_ingress_formal -G ROW=0 -G COLUMN=2 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair03: read_slang --top nr_ingress_formal -G ROW=0 -G COLUMN=3 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair04: read_slang --top nr_ingress_formal -G ROW=0 -G COLUMN=4 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair05: read_slang --top nr_ingress_formal -G ROW=0 -G COLUMN=5 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair06: read_slang --top nr_ingress_formal -G ROW=0 -G COLUMN=6 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair07: read_slang --top nr_ingress_formal -G ROW=0 -G COLUMN=7 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair12: read_slang --top nr_ingress_formal -G ROW=1 -G COLUMN=2 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair13: read_slang --top nr_ingress_formal -G ROW=1 -G COLUMN=3 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair14: read_slang --top nr_ingress_formal -G ROW=1 -G COLUMN=4 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair15: read_slang --top nr_ingress_formal -G ROW=1 -G COLUMN=5 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair16: read_slang --top nr_ingress_formal -G ROW=1 -G COLUMN=6 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair17: read_slang --top nr_ingress_formal -G ROW=1 -G COLUMN=7 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair23: read_slang --top nr_ingress_formal -G ROW=2 -G COLUMN=3 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair24: read_slang --top nr_ingress_formal -G ROW=2 -G COLUMN=4 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair25: read_slang --top nr_ingress_formal -G ROW=2 -G COLUMN=5 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair26: read_slang --top nr_ingress_formal -G ROW=2 -G COLUMN=6 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair27: read_slang --top nr_ingress_formal -G ROW=2 -G COLUMN=7 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair34: read_slang --top nr_ingress_formal -G ROW=3 -G COLUMN=4 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair35: read_slang --top nr_ingress_formal -G ROW=3 -G COLUMN=5 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair36: read_slang --top nr_ingress_formal -G ROW=3 -G COLUMN=6 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair37: read_slang --top nr_ingress_formal -G ROW=3 -G COLUMN=7 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair45: read_slang --top nr_ingress_formal -G ROW=4 -G COLUMN=5 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair46: read_slang --top nr_ingress_formal -G ROW=4 -G COLUMN=6 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair47: read_slang --top nr_ingress_formal -G ROW=4 -G COLUMN=7 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair56: read_slang --top nr_ingress_formal -G ROW=5 -G COLUMN=6 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair57: read_slang --top nr_ingress_formal -G ROW=5 -G COLUMN=7 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
pair67: read_slang --top nr_ingress_formal -G ROW=6 -G COLUMN=7 nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
cover: read_slang --top nr_ingress_formal nr_pkg.sv nr_ingress_buffer.sv nr_age_compare.sv nr_write_arbiter.sv nr_ingress.sv nr_ingress_formal.sv
prep -flatten -top nr_ingress_formal

[files]
rtl/common/nr_pkg.sv
rtl/top/nr_ingress_buffer.sv
rtl/top/nr_age_compare.sv
rtl/top/nr_write_arbiter.sv
rtl/top/nr_ingress.sv
tests/formal/ingress/nr_ingress_formal.sv
