# release 1.6: the APB crossing's synchronizers without reset, made by metal
# alone on release 1.5's routed database. It includes its own limits, the
# block's shared part and the grade's part, and reads the copy of the sources
# with eco/reset_crossing.patch.
include = [
  "signoff/balta_ibuf_1g2_eco3.limits.toml",
  "signoff/balta_ibuf_block.toml",
  "signoff/balta_ibuf_1g2_grade.toml",
]
name = "balta_ibuf_1g2_eco3"
design = "eco/design_1_6.json"
patience = 3

[files]
synth = "build/g12f/synth/balta_ibuf.v"
def = "build/g12f/pnr/final.def"
gds = "build/g12f/pnr/final.gds"

[frozen]
start = "build/g12e/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the change moves five flop inputs and one gate input of the crossing's synchronizers onto existing nets and routes them on M2 to M6 with vias from M1, and keeps every cell of release 1.5"

# a change by metal alone: every cell of release 1.5 stays, with its master,
# place and orientation
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the layout names registers that a spare holds by the spare: spare_s22_sdfh_0
# holds u_regs.read_count_stop (build/g12e/pnr/spares_used.csv)
[[crossing]]
scheme = "qualified"
from = ["spare_s22_sdfh_0"]
reason = "COUNT_STOP's read-back is loaded with the read data register at each access and held, like it, until the next request"

# design review PR-1: one macro per lane dispatches stale instructions from a partial row
[[fault]]
patch = "build/g12f/cases/review_pr1_one_macro_per_lane.patch"
fails = "bench"

# a read clock gate held open by its test enable trips the wrappers' clock assertions
[[fault]]
patch = "build/g12f/cases/clock_gate_test_enable_mutant.patch"
fails = "bench"

# FULL_READ left out of copy 1's enable trips the assertion a_full_reads
[[fault]]
patch = "build/g12f/cases/eco_full_read_no_copy_one.patch"
fails = "bench"

# flush counters left counting while COUNT_STOP is 1 move under the count_stop run's hold check
[[fault]]
patch = "build/g12f/cases/count_stop_flush_counts.patch"
fails = "bench"

# the crossing's synchronizers cleared by their own domain's reset again let
# writes refused with apb_pslverr take effect in the reset_both run
[[fault]]
patch = "build/g12f/cases/reset_crossing_sync_reset.patch"
fails = "bench"
