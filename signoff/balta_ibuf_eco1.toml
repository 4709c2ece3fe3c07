include = "signoff/balta_ibuf_common.toml"
name = "balta_ibuf_eco1"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/balta_ibuf.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# release 1.2 is a functional change on release 1.1's routed database
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_control_gate.u_cell", "u_regs.full_read*"]
reason = "fill cells give way to the change's cells, which take only those sites; the CONTROL register's clock gate is a new sink of the clock net of the PRIORITY register's gate, and its flop hangs behind it"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

# design review PR-1: one macro per lane dispatches stale instructions from a partial row
[[fault]]
patch = "build/eco/cases/review_pr1_one_macro_per_lane.patch"
fails = "bench"

# a read clock gate held open by its test enable trips the wrappers' clock assertions
[[fault]]
patch = "build/eco/cases/clock_gate_test_enable_mutant.patch"
fails = "bench"

# FULL_READ left out of copy 1's enable trips the assertion a_full_reads
[[fault]]
patch = "build/eco/cases/eco_full_read_no_copy_one.patch"
fails = "bench"
