// ============================================================================
// mod3_check.sv: product residue comparison as two-rail pairs
// ============================================================================

module mod3_check #(
  parameter int WIDTH = 32
) (
  input  logic             valid,
  input  logic [1:0]       predicted,
  input  logic [WIDTH-1:0] product,
  output logic [1:0][1:0]  rails
);

  logic [1:0] actual;

  mod3_residue #(
    .WIDTH  (WIDTH),
    .SIGNED (1'b1)
  ) u_residue (
    .value   (product),
    .residue (actual)
  );

  // Each residue bit gives the pair (predicted, not actual), which is
  // complementary when the two agree. An empty stage gives (1, 0), because
  // the product register has no reset.
  always_comb begin
    for (int position = 0; position < 2; position++) begin
      rails[position][0] = !valid || predicted[position];
      rails[position][1] = valid && !actual[position];
    end
  end

endmodule
