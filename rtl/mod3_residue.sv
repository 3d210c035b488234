// ============================================================================
// mod3_residue.sv: residue modulo 3 of a word
// ============================================================================

module mod3_residue #(
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0] value,
  output logic [1:0]       residue
);

  localparam int PAIRS  = (WIDTH + 1) / 2;
  localparam int LEAVES = 1 << $clog2(PAIRS + 1);

  // A sign bit weighs 2^WIDTH less than it would unsigned, which is 2
  // modulo 3 for an even width and 1 for an odd one.
  localparam logic [1:0] SIGN_WEIGHT = (WIDTH % 2 == 0) ? 2'd2 : 2'd1;

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;

    sum = 3'(a) + 3'(b);
    if (sum >= 3'd3) begin
      return 2'(sum - 3'd3);
    end
    return sum[1:0];
  endfunction

  // Each pair of bits weighs a power of 4, which is 1 modulo 3, so the pairs'
  // residues and the sign's weight are added in a balanced tree.
  logic [2*PAIRS-1:0] padded;
  logic [1:0]         partial [LEAVES];

  assign padded = (2 * PAIRS)'(value);

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      partial[leaf] = 2'd0;
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      partial[pair] = (padded[2*pair +: 2] == 2'd3) ? 2'd0 : padded[2*pair +: 2];
    end
    if (SIGNED && value[WIDTH-1]) begin
      partial[PAIRS] = SIGN_WEIGHT;
    end
    for (int count = LEAVES / 2; count >= 1; count = count / 2) begin
      for (int index = 0; index < count; index++) begin
        partial[index] = add_mod3(partial[2*index], partial[2*index+1]);
      end
    end
  end

  assign residue = partial[0];

endmodule
