include = "signoff/balta_ibuf_common.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/balta_ibuf.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# design review PR-1: one macro per lane dispatches stale instructions from a partial row
[[fault]]
patch = "tests/cases/review_pr1_one_macro_per_lane.patch"
fails = "bench"

# a read clock gate held open by its test enable trips the wrappers' clock assertions
[[fault]]
patch = "tests/cases/clock_gate_test_enable_mutant.patch"
fails = "bench"
