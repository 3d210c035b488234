// ============================================================================
// clock_gate_enable.sv: clock gate as a load enable, formal only
// ============================================================================

// The gate's output is the load enable of the flops that it clocks, which
// the copies made by bank_cut.sed read on core_clk. The kit cell
// latches its enable while the clock is low, so a flop behind it loads at
// exactly the edges at which enable or test_enable is 1.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable | test_enable;

endmodule
