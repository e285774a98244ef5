# Centaury-SF bank partition after the zero-count victim ECO
# The ECO stage writes the cells that it removed, as the frozen check's
# exceptions, beside its layout.
include = ["signoff/sf_bank.limits.toml", "$build/sf_bank/power_sources.toml", "$build/sf_bank_eco/frozen_except.toml"]
design = "designs/sf_bank.json"

[vars]
build = "build"

[files]
synth = "$build/sf_bank_eco/synth.v"
def = "$build/sf_bank_eco/final.def"
gds = "$build/sf_bank_eco/final.gds"

# Only the victim select's gates are replaced, so everything else must stand
# as it was in the signed-off bank.
[frozen]
start = "$build/sf_bank/final.def"
keep = ["outline", "ports", "pins", "pin_order", "clock_tree", "placement"]
reason = "the old victim select gates are replaced by the new ones, and the fillers around the new gates are removed and placed again"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank_shift.sdc"]

# port budgets, derived in the budgets document
[[timing.port]]
name = ["rst_n", "snoop_in_*", "local_in_*", "decision_done", "backinv_done",
        "snoop_credit", "local_credit", "response_out_*", "decision_out_*", "backinv_out_*", "error_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# test pins in functional mode
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# committed hand-off views, equal to those of a fresh make handoff
[[rebuilt]]
committed = "views/sf_bank/*.lef"
built = "$build/handoff/sf_bank/*.lef"

[[rebuilt]]
committed = "views/sf_bank/*.lib"
built = "$build/handoff/sf_bank/*.lib"

[[rebuilt]]
committed = "views/sf_bank/*.sdc"
built = "$build/handoff/sf_bank/*.sdc"

[[rebuilt]]
committed = "views/sf_bank/*.csv"
built = "$build/handoff/sf_bank/*.csv"
