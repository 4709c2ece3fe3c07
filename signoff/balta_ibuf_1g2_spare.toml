# release 1.4, the production base of the 1.2 GHz grade: release 1.3's
# sources, constraints, outline and pins, laid out with spare cells. It
# includes the grade's limits under its own name, the block's shared part and
# the grade's part.
include = [
  "signoff/balta_ibuf_1g2_spare.limits.toml",
  "signoff/balta_ibuf_block.toml",
  "signoff/balta_ibuf_1g2_grade.toml",
]
name = "balta_ibuf_1g2_spare"
design = "grade/design.json"
patience = 3

[files]
synth = "build/g12s/synth/balta_ibuf.v"
def = "build/g12s/pnr/final.def"
gds = "build/g12s/pnr/final.gds"

# design review PR-1: one macro per lane dispatches stale instructions from a partial row
[[fault]]
patch = "build/g12/cases/review_pr1_one_macro_per_lane.patch"
fails = "bench"

# a read clock gate held open by its test enable trips the wrappers' clock assertions
[[fault]]
patch = "build/g12/cases/clock_gate_test_enable_mutant.patch"
fails = "bench"

# FULL_READ left out of copy 1's enable trips the assertion a_full_reads
[[fault]]
patch = "build/g12/cases/eco_full_read_no_copy_one.patch"
fails = "bench"
