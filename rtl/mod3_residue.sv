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

  localparam int COUNT_W = $clog2(2 * WIDTH + 1);

  // Bit i weighs 2^i, which is 1 modulo 3 for even i and 2 for odd i. The
  // sign bit weighs -2^i, which swaps the two. The weighted bit count has
  // the residue of the word.
  logic [COUNT_W-1:0] count;

  always_comb begin
    count = '0;
    for (int index = 0; index < WIDTH; index++) begin
      logic odd;

      odd   = index[0] ^ (SIGNED && index == WIDTH - 1);
      count = count + (odd ? COUNT_W'({value[index], 1'b0}) : COUNT_W'(value[index]));
    end
  end

  assign residue = 2'(count % COUNT_W'(3));

endmodule
