// ============================================================================
// two_rail_checker.sv: two-rail code checker cell
// ============================================================================

module two_rail_checker (
  input  logic [1:0] a,
  input  logic [1:0] b,
  output logic [1:0] z
);

  assign z[0] = (a[0] & b[0]) | (a[1] & b[1]);
  assign z[1] = (a[0] & b[1]) | (a[1] & b[0]);

endmodule
