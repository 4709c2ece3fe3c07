# the part that the 1.1 GHz configurations share: the specification's limits
# at 1.1 GHz, the 909 ps constraints and the 95 mW goal
include = ["signoff/balta_ibuf.limits.toml", "signoff/balta_ibuf_block.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports carry no budget in the specification's limits; these follow the shift constraints
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.365]

# release 1.1: each macro's read clock follows the lanes that the window can take
[[goal]]
figure = "power_mw"
max = 95
