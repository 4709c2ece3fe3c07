# release 1.3, the 1.2 GHz grade: release 1.2's function built again for an
# 833 ps core clock in release 1.2's outline and pins. It includes the
# specification's limits of the grade, the block's shared part and the grade's
# part, and not the part of the 1.1 GHz configurations, since included files
# add up.
include = [
  "signoff/balta_ibuf_1g2.limits.toml",
  "signoff/balta_ibuf_block.toml",
  "signoff/balta_ibuf_1g2_grade.toml",
]
name = "balta_ibuf_1g2"
design = "grade/design.json"
patience = 3

[files]
synth = "build/g12/synth/balta_ibuf.v"
def = "build/g12/pnr/final.def"
gds = "build/g12/pnr/final.gds"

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
