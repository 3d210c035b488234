// ============================================================================
// residue_check.sv: two-rail checker tree and safety alarm
// ============================================================================

module residue_check #(
  parameter int LANES = 2,
  parameter int PAIRS = 2 * bev_pkg::MULTS
) (
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic [LANES-1:0][PAIRS-1:0][1:0] rails,
  output logic                             alarm_p,
  output logic                             alarm_n
);

  localparam int INPUTS = LANES * PAIRS;
  localparam int LEAVES = 1 << $clog2(INPUTS);

  // --------------------------------------------------------------------------
  // Checker tree
  // --------------------------------------------------------------------------

  // Heap order, root at node 1. The pair (1, 0) passes the other input of a
  // cell unchanged, so it pads the unused leaves.
  logic [1:0] node [1:2*LEAVES-1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < INPUTS) begin : g_input
      assign node[LEAVES+leaf] = rails[leaf/PAIRS][leaf%PAIRS];
    end else begin : g_pad
      assign node[LEAVES+leaf] = 2'b01;
    end
  end

  for (genvar parent = 1; parent < LEAVES; parent++) begin : g_cell
    two_rail_checker u_checker (
      .a (node[2*parent]),
      .b (node[2*parent+1]),
      .z (node[parent])
    );
  end

  // --------------------------------------------------------------------------
  // Alarm
  // --------------------------------------------------------------------------

  // With every lane idle the tree gives (1, 0), which drives the alarm pair
  // as (0, 1). A non-code word sets both outputs to 1 until reset.
  logic [1:0] checked;
  logic       code_error;
  logic       fault_seen;

  assign code_error = checked[0] ~^ checked[1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checked    <= 2'b01;
      fault_seen <= 1'b0;
      alarm_p    <= 1'b0;
      alarm_n    <= 1'b1;
    end else begin
      checked    <= node[1];
      fault_seen <= fault_seen | code_error;
      alarm_p    <= checked[1] | code_error | fault_seen;
      alarm_n    <= checked[0] | code_error | fault_seen;
    end
  end

endmodule
