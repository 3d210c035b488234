// ============================================================================
// reset_sync.sv: reset pin synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synchronized_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (synchronized_n)
  );

  assign rst_n = test_mode ? rst_pin_n : synchronized_n;

endmodule
