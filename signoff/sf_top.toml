# Centaury-SF top level
include = "signoff/sf_top.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/sf_top/synth.v"
def = "$build/sf_top/final.def"
gds = "$build/sf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_top_shift.sdc"]

# test pins in functional mode
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# scan shift, every port at a fifth of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_256x34"
model = ["tb/sf_fault_pkg.sv", "tb/fakeram7_256x34.sv"]

# the hardened bank, from its own build
[[macro]]
name = "sf_bank"
lef = "$build/sf_bank/views/sf_bank.lef"
gds = "$build/sf_bank/final.gds"
lib = { slow = "$build/sf_bank/views/sf_bank_slow.lib", typical = "$build/sf_bank/views/sf_bank_typ.lib", fast = "$build/sf_bank/views/sf_bank_fast.lib" }
report = "$build/signoff/sf_bank/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# inputs that the interface specification carries but the filter never reads
[[allow]]
what = "unread_input"
names = ["snoop_addr[0]", "snoop_addr[1]", "snoop_addr[2]", "snoop_addr[3]", "snoop_addr[4]", "snoop_addr[5]", "snoop_addr[6]", "snoop_addr[7]", "snoop_addr[8]"]
reason = "a snoop is answered for its whole 512-byte region, so the address bits below the region are not read"

[[allow]]
what = "unread_input"
names = ["local_addr[0]", "local_addr[1]", "local_addr[2]", "local_addr[3]", "local_addr[4]", "local_addr[5]", "local_addr[6]", "local_addr[7]", "local_addr[8]"]
reason = "every local operation is tracked for its whole 512-byte region, so the line and byte bits below the region are not read"

[[allow]]
what = "unread_input"
names = ["snoop_tag"]
reason = "the ring transaction tag travels with the snoop but is not used by the filter, as the interface specification gives it"


# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through the two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes the core reset pin around its synchronizer, straight to the registers"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*", "u_registers.done_level*"]
reason = "request and done levels of the four-phase crossing between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write*", "u_register_port.request_address*", "u_register_port.request_wdata*",
        "u_registers.read_data*"]
reason = "register fields and read data, held steady from the rise of the request or done level that they travel with until the other side has captured them, a core reset included"

# coverage
[[coverage.exclude]]
module = "sf_reset_sync"
text = ["test_mode ? rst_n : synced"]
reason = "test_mode takes the reset pin around the synchronizer for scan only, and the functional bench holds test_mode at 0"

# committed hand-off views, equal to those of a fresh make handoff
[[rebuilt]]
committed = "views/sf_top/*.lef"
built = "$build/handoff/sf_top/*.lef"

[[rebuilt]]
committed = "views/sf_top/*.lib"
built = "$build/handoff/sf_top/*.lib"

[[rebuilt]]
committed = "views/sf_top/*.sdc"
built = "$build/handoff/sf_top/*.sdc"

[[rebuilt]]
committed = "views/sf_top/*.csv"
built = "$build/handoff/sf_top/*.csv"
