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
  logic bypass_n;
  logic functional_n;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (synchronized_n)
  );

  // Written as AND-OR on named wires: a mux lets synthesis merge the pin
  // into the reset tree, so that the raw pin reaches flops with test_mode at 0.
  assign bypass_n     = test_mode & rst_pin_n;
  assign functional_n = ~test_mode & synchronized_n;
  assign rst_n        = bypass_n | functional_n;

endmodule
