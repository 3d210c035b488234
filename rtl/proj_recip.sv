// ============================================================================
// proj_recip.sv: pipelined depth reciprocal divider
// ============================================================================

module proj_recip #(
  parameter int PAYLOAD_W = 1
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [15:0]          in_depth,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic                 idle,
  output logic                 out_valid,
  output logic [3:0]           out_exponent,
  output logic [16:0]          out_quotient,
  output logic [PAYLOAD_W-1:0] out_payload
);

  // The quotient floor(2^31 / m), with m = w << (15 - n), is
  // 2^15 + floor(2^15 (2^16 - m) / m) for m above 2^15, so bit 15 is set
  // and bits 14 to 0 come from restoring steps on the remainder 2^16 - m.
  // The first stage normalizes w and takes the first radix-4 step, six
  // stages take one radix-4 step each, and the last bit is decided after the
  // last register. For m = 2^15 the quotient is 2^16, which the first stage
  // sets up with a remainder of 0.
  localparam int STEPS  = 6;
  localparam int STAGES = STEPS + 1;

  logic                 valid      [STAGES];
  logic [16:0]          known_bits [STAGES];
  logic [15:0]          divisor    [STAGES];
  logic [15:0]          remainder  [STAGES];
  logic [3:0]           exponent   [STAGES];
  logic [PAYLOAD_W-1:0] payload    [STAGES];

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else if (advance) begin
      valid[0] <= in_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_comb begin
    idle = 1'b1;
    for (int stage = 0; stage < STAGES; stage++) begin
      idle = idle & !valid[stage];
    end
  end

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  logic [STAGES-1:0] stage_clk;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    logic source_valid;

    if (stage == 0) begin : g_source
      assign source_valid = in_valid;
    end else begin : g_source
      assign source_valid = valid[stage-1];
    end

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (advance & source_valid),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Normalization and first step
  // --------------------------------------------------------------------------

  // The first step on 2^16 - m gives the remainder 2^18 - (4 + d) m, which
  // is the low 16 bits of -(4 + d) w shifted as w is. Its digit d is the
  // largest with (4 + d) m <= 2^18, so it compares m with three constants.
  logic [15:0] normalized;
  logic [15:0] candidate [4];
  logic [3:0]  lead_shift;
  logic        power;
  logic [1:0]  first_digit;

  always_comb begin
    normalized   = in_depth;
    candidate[0] = 16'd0 - (in_depth << 2);
    candidate[1] = 16'd0 - (in_depth << 2) - in_depth;
    candidate[2] = 16'd0 - (in_depth << 2) - (in_depth << 1);
    candidate[3] = in_depth - (in_depth << 3);
    lead_shift   = 4'd0;
    if (normalized[15:8] == 8'd0) begin
      normalized    = normalized << 8;
      candidate[0]  = candidate[0] << 8;
      candidate[1]  = candidate[1] << 8;
      candidate[2]  = candidate[2] << 8;
      candidate[3]  = candidate[3] << 8;
      lead_shift[3] = 1'b1;
    end
    if (normalized[15:12] == 4'd0) begin
      normalized    = normalized << 4;
      candidate[0]  = candidate[0] << 4;
      candidate[1]  = candidate[1] << 4;
      candidate[2]  = candidate[2] << 4;
      candidate[3]  = candidate[3] << 4;
      lead_shift[2] = 1'b1;
    end
    if (normalized[15:14] == 2'd0) begin
      normalized    = normalized << 2;
      candidate[0]  = candidate[0] << 2;
      candidate[1]  = candidate[1] << 2;
      candidate[2]  = candidate[2] << 2;
      candidate[3]  = candidate[3] << 2;
      lead_shift[1] = 1'b1;
    end
    if (!normalized[15]) begin
      normalized    = normalized << 1;
      candidate[0]  = candidate[0] << 1;
      candidate[1]  = candidate[1] << 1;
      candidate[2]  = candidate[2] << 1;
      candidate[3]  = candidate[3] << 1;
      lead_shift[0] = 1'b1;
    end
  end

  assign power = (in_depth & (in_depth - 16'd1)) == 16'd0;

  always_comb begin
    if (normalized <= 16'd37449) begin
      first_digit = 2'd3;
    end else if (normalized <= 16'd43690) begin
      first_digit = 2'd2;
    end else if (normalized <= 16'd52428) begin
      first_digit = 2'd1;
    end else begin
      first_digit = 2'd0;
    end
  end

  logic [3:0]  first_bits_q;
  logic [15:0] first_divisor_q;
  logic [15:0] first_remainder_q;

  always_ff @(posedge stage_clk[0]) begin
    first_bits_q      <= power ? 4'b1000 : {2'b01, first_digit};
    first_divisor_q   <= normalized;
    first_remainder_q <= power ? 16'd0 : candidate[first_digit];
    exponent[0]       <= ~lead_shift;
    payload[0]        <= in_payload;
  end

  assign known_bits[0] = 17'(first_bits_q);
  assign divisor[0]    = first_divisor_q;
  assign remainder[0]  = first_remainder_q;

  // --------------------------------------------------------------------------
  // Radix-4 steps
  // --------------------------------------------------------------------------

  // The three differences fall with the digit, so the digit is the count of
  // those that are not negative.
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_step
    localparam int KNOWN_W = 4 + 2 * (stage - 1);

    logic [KNOWN_W-1:0]   known;
    logic [17:0]          shifted;
    logic [18:0]          difference [1:3];
    logic [3:1]           reached;
    logic [1:0]           digit;
    logic [15:0]          next_remainder;
    logic [KNOWN_W+1:0]   quotient_q;
    logic [15:0]          divisor_q;
    logic [15:0]          remainder_q;
    logic [3:0]           exponent_q;
    logic [PAYLOAD_W-1:0] payload_q;

    assign known         = known_bits[stage-1][KNOWN_W-1:0];
    assign shifted       = {remainder[stage-1], 2'b00};
    assign difference[1] = 19'(shifted) - 19'(divisor[stage-1]);
    assign difference[2] = 19'(shifted) - 19'({divisor[stage-1], 1'b0});
    assign difference[3] = 19'(shifted) - 19'({divisor[stage-1], 1'b0}) - 19'(divisor[stage-1]);

    assign reached[1] = !difference[1][18];
    assign reached[2] = !difference[2][18];
    assign reached[3] = !difference[3][18];

    assign digit[1] = reached[2];
    assign digit[0] = reached[3] | (reached[1] & !reached[2]);

    always_comb begin
      case (digit)
        2'd0:    next_remainder = shifted[15:0];
        2'd1:    next_remainder = difference[1][15:0];
        2'd2:    next_remainder = difference[2][15:0];
        default: next_remainder = difference[3][15:0];
      endcase
    end

    always_ff @(posedge stage_clk[stage]) begin
      quotient_q  <= {known, digit};
      divisor_q   <= divisor[stage-1];
      remainder_q <= next_remainder;
      exponent_q  <= exponent[stage-1];
      payload_q   <= payload[stage-1];
    end

    assign known_bits[stage] = 17'(quotient_q);
    assign divisor[stage]    = divisor_q;
    assign remainder[stage]  = remainder_q;
    assign exponent[stage]   = exponent_q;
    assign payload[stage]    = payload_q;
  end

  // --------------------------------------------------------------------------
  // Last bit
  // --------------------------------------------------------------------------

  // Bit 0 is set when 2 r >= m. It leaves the last register through this
  // comparison, so it arrives late in the cycle and the reader takes it as
  // a row of its own.
  logic last_bit;

  assign last_bit = {remainder[STAGES-1], 1'b0} >= 17'(divisor[STAGES-1]);

  assign out_valid    = valid[STAGES-1];
  assign out_exponent = exponent[STAGES-1];
  assign out_quotient = {known_bits[STAGES-1][15:0], last_bit};
  assign out_payload  = payload[STAGES-1];

endmodule
