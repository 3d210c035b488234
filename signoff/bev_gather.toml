# ============================================================================
# bev_gather.toml: signoff configuration of the top level
# ============================================================================

include = ["signoff/bev_gather.limits.toml", "signoff/power_$window.toml"]
design  = "designs/bev_gather.json"

[files]
synth = "build/bev_gather/synth/bev_gather.v"
def   = "build/bev_gather/flow/final.def"
gds   = "build/bev_gather/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bev_gather.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bev_gather.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's park RAM model has the wrong ports, and its pixel RAM model ORs
# a write into the old word, so both use the project's models.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The hardened bank, by the views of its own routed layout.
[[macro]]
name = "bev_bank"
lef  = "build/bev_bank/flow/bev_bank.lef"
gds  = "build/bev_bank/flow/final.gds"
lib  = { slow = "build/bev_bank/flow/bev_bank_slow.lib", typical = "build/bev_bank/flow/bev_bank_typical.lib", fast = "build/bev_bank/flow/bev_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_q*"]
to     = ["u_ring.u_request_sync.metastable*"]
reason = "the ring's commit request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ack_q*"]
to     = ["u_ring.u_ack_sync.metastable*"]
reason = "the core's commit acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.gen_shadow_camera*.q*", "u_ring.u_origin_*.q*", "u_ring.u_grid_shift.q*",
          "u_ring.u_pillar_step.q*", "u_ring.u_image_*.q*", "u_ring.u_depth_*.q*",
          "u_ring.u_self_test.q*", "u_ring.shadow_camera_enable_q*"]
reason = "shadow words stay still while the request is up, and the core copies them only under the synchronized request; the camera enable's ring reset waits one ring_clk cycle after the request is low, which outlasts the core's request synchronizer while the core_clk period is below a third of the ring_clk period (interface specification, section 2)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset as a synchronous input"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
modes  = ["func"]
reason = "in func mode scan_en is 0 and every scan mux passes D, so no value on a scan input reaches a register; the constraints time only their hold there, and shift mode times them against core_clk and ring_clk"

# ----------------------------------------------------------------------------
# Scan and reserved inputs
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[retimed]]
registers = ["u_lane*.u_proj.u_recip.exponent*"]
reason    = "the reciprocal's first exponent stage is the one register element of an array whose other elements are wires: the RTL reader names its bit 3 by the flat array (exponent[27]) and synthesis by element (exponent[0][3]), so the two have no partner and the next stage's exponent_q[3] was compared through them; equivalence proves the netlist equal to the RTL"

[[allow]]
what   = "unread_input"
names  = ["cell_in_data[43]", "cell_in_data[44]", "cell_in_data[45]", "cell_in_data[46]",
          "cell_in_data[47]", "cell_in_data[48]", "cell_in_data[49]", "cell_in_data[50]",
          "cell_in_data[51]", "cell_in_data[52]", "cell_in_data[53]", "cell_in_data[54]",
          "cell_in_data[55]", "cell_in_data[56]", "cell_in_data[57]", "cell_in_data[58]",
          "cell_in_data[59]", "cell_in_data[60]", "cell_in_data[61]", "cell_in_data[62]",
          "cell_in_data[63]"]
reason = "reserved field: bits 63:43 of the cell word are ignored"

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# -D window=stream takes the power of the workload's cell stream alone
# (make power-window), the default that of the whole workload.
[vars]
window = "whole"
