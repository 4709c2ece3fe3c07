# the part of the 1.2 GHz grade that releases 1.3 and 1.4 share: modes,
# port budgets of the scan ports and the shift mode, and the faults

[[mode]]
name = "func"
sdc = ["constraints/func_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g2.sdc"]

# scan ports carry no budget in the specification's limits: in func they take
# the fetch port's share of the grade's period, as the grade's constraints do
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.335]

# in shift every port keeps the budgets of releases 1.1 and 1.2
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.365]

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
