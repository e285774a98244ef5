# Centaury-SF bank partition
# The flow writes the power sources, at the points below the top's M8 straps.
include = ["signoff/sf_bank.limits.toml", "$build/sf_bank/power_sources.toml"]
design = "designs/sf_bank.json"

[vars]
build = "build"

[files]
synth = "$build/sf_bank/synth.v"
def = "$build/sf_bank/final.def"
gds = "$build/sf_bank/final.gds"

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
