# the block's part that every configuration shares, whatever its clock:
# macros, inserted scan ports, crossings and the power run

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and enters through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_regs.acknowledge", "u_core_reset.stage[3]"]
reason = "the four-phase handshake levels and the core's internal reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.held_address", "u_apb_slave.held_write", "u_apb_slave.held_write_data"]
reason = "held by the APB side from before the request rises until after the acknowledge is seen, and read by the core only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error"]
reason = "held by the core side from before the acknowledge rises until the next request, and taken by the APB side only behind the synchronized acknowledge"

# the power run, which -D power_run=... changes for a measurement with other settings
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
