# ============================================================================
# bev_bank.toml: signoff configuration of the bank partition
# ============================================================================

include = ["signoff/bev_bank.limits.toml", "signoff/power_$window.toml"]
design  = "designs/bev_bank.json"

[files]
synth = "build/bev_bank/synth/bev_bank.v"
def   = "build/bev_bank/flow/final.def"
gds   = "build/bev_bank/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bev_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bev_bank.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the old word; the project's replaces it.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The top's park RAM, which the bank's bench, the top's, instantiates.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Windows that hold in all four placements: -max from the farthest bank,
# -min from the nearest. The bank's constraints derive them.
[[timing.port]]
name      = ["core_rst_n", "req_*", "fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = ["ret_*"]
modes     = ["func"]
output_ns = [-0.020, 0.450]

# The scan outputs feed the top's scan ports directly, with their budget.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [-0.020, 0.700]

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 50.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement; test_mode drives only the clock gates' test pins, is 0 in function mode, and is exercised by the scan shift simulation"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# -D window=stream takes the power of the workload's cell stream alone
# (make power-window), the default that of the whole workload.
[vars]
window = "whole"
