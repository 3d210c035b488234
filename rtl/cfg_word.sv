// ============================================================================
// cfg_word.sv: clock-gated configuration register without reset
// ============================================================================

module cfg_word #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    q <= d;
  end

endmodule
