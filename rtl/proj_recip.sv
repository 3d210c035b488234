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
  input  logic [15:0]          in_divisor,
  input  logic [PAYLOAD_W-1:0] in_payload,
  output logic                 idle,
  output logic                 out_valid,
  output logic [16:0]          out_quotient,
  output logic [PAYLOAD_W-1:0] out_payload
);

  // The quotient floor(2^31 / m) for 2^15 <= m < 2^16 lies between 2^15 and
  // 2^16. Bit 16 is set only for m = 2^15, which the first stage decides.
  // The remaining 16 bits come from eight restoring radix-4 steps, two in
  // each later stage.
  localparam int STAGES = 5;
  localparam int STEPS  = 2;

  // One step gives the digit and the new remainder, which is below m, so
  // only the sign and the low 16 bits of each difference are used.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [17:0] divide_step(input logic [15:0] rest,
                                              input logic [15:0] m,
                                              input logic [17:0] m3);
    logic [17:0] shifted;
    logic [18:0] minus1;
    logic [18:0] minus2;
    logic [18:0] minus3;

    shifted = {rest, 2'b00};
    minus1  = {1'b0, shifted} - {3'b000, m};
    minus2  = {1'b0, shifted} - {2'b00, m, 1'b0};
    minus3  = {1'b0, shifted} - {1'b0, m3};
    if (!minus3[18]) begin
      return {2'd3, minus3[15:0]};
    end else if (!minus2[18]) begin
      return {2'd2, minus2[15:0]};
    end else if (!minus1[18]) begin
      return {2'd1, minus1[15:0]};
    end
    return {2'd0, shifted[15:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 valid     [STAGES];
  logic [15:0]          divisor   [STAGES];
  logic [17:0]          divisor3  [STAGES];
  logic [15:0]          remainder [STAGES];
  logic [16:0]          quotient  [STAGES];
  logic [PAYLOAD_W-1:0] payload   [STAGES];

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
  // Stage registers
  // --------------------------------------------------------------------------

  // Stage s holds 1 + 4 (s - 1) quotient bits and, before the last, the
  // remainder. The first stage keeps only whether m is 2^15.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DIGITS_W = (stage == 0) ? 1 : 1 + 2 * STEPS * stage;

    logic                 stage_clk;
    logic                 source_valid;
    logic [15:0]          divisor_q;
    logic [17:0]          divisor3_q;
    logic [DIGITS_W-1:0]  quotient_q;
    logic [PAYLOAD_W-1:0] payload_q;

    if (stage == 0) begin : g_source
      assign source_valid = in_valid;
    end else begin : g_source
      assign source_valid = valid[stage-1];
    end

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (advance & source_valid),
      .test_enable (test_mode),
      .gated_clk   (stage_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        divisor_q  <= in_divisor;
        divisor3_q <= {2'b00, in_divisor} + {1'b0, in_divisor, 1'b0};
        quotient_q <= (in_divisor == 16'h8000);
        payload_q  <= in_payload;
      end

      assign remainder[stage] = {!quotient_q[0], 15'd0};
    end else begin : g_steps
      logic [15:0] remainder_q;

      always_ff @(posedge stage_clk) begin
        logic [15:0]         partial;
        logic [DIGITS_W-1:0] digits;
        logic [17:0]         step;

        partial = remainder[stage-1];
        digits  = DIGITS_W'(quotient[stage-1]);
        for (int count = 0; count < STEPS; count++) begin
          step    = divide_step(partial, divisor[stage-1], divisor3[stage-1]);
          partial = step[15:0];
          digits  = {digits[DIGITS_W-3:0], step[17:16]};
        end
        divisor_q   <= divisor[stage-1];
        divisor3_q  <= divisor3[stage-1];
        remainder_q <= partial;
        quotient_q  <= digits;
        payload_q   <= payload[stage-1];
      end

      assign remainder[stage] = remainder_q;
    end

    assign divisor[stage]  = divisor_q;
    assign divisor3[stage] = divisor3_q;
    assign quotient[stage] = 17'(quotient_q);
    assign payload[stage]  = payload_q;
  end

  assign out_valid    = valid[STAGES-1];
  assign out_quotient = quotient[STAGES-1];
  assign out_payload  = payload[STAGES-1];

endmodule
