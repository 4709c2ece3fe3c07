# the part of the 1.2 GHz grade that releases 1.3 to 1.5 share: modes and
# port budgets of the scan ports and the shift mode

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
