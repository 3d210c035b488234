// ============================================================================
// accum.sv: per-cell sample sums and INT8 averaging
// ============================================================================

module accum #(
  parameter int LANES = 2
) (
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  output logic                    context_free,
  output logic [2:0]              context_next,
  input  logic                    context_alloc,
  input  logic [5:0]              context_points,
  input  logic [LANES-1:0]        outside_valid,
  input  logic [LANES-1:0][2:0]   outside_context,
  input  logic [LANES-1:0]        return_valid,
  input  logic [LANES-1:0][2:0]   return_context,
  input  logic [LANES-1:0][255:0] return_data,
  output logic                    bev_out_valid,
  input  logic                    bev_out_ready,
  output logic [127:0]            bev_out_data
);

  import bev_pkg::*;

  localparam int SUM_W    = 22;
  localparam int SAMPLE_W = 16;
  localparam int RECIP_W  = 17;
  localparam int GROUP    = 4;

  typedef logic signed [SUM_W-1:0] sum_t;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [LANES-1:0]                             return_valid_q;
  logic [LANES-1:0][2:0]                        return_context_q;
  logic [LANES-1:0][CHANNELS-1:0][SAMPLE_W-1:0] return_sample_q;
  logic [LANES-1:0]                             outside_valid_q;
  logic [LANES-1:0][2:0]                        outside_context_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid_q  <= '0;
      outside_valid_q <= '0;
    end else begin
      return_valid_q  <= return_valid;
      outside_valid_q <= outside_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_context_q  <= return_context;
    return_sample_q   <= return_data;
    outside_context_q <= outside_context;
  end

  // ==========================================================================
  // Context allocation
  // ==========================================================================

  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [3:0] used_q;
  logic       release_head;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      used_q <= '0;
    end else begin
      if (context_alloc) begin
        tail_q <= tail_q + 3'd1;
      end
      if (release_head) begin
        head_q <= head_q + 3'd1;
      end
      used_q <= used_q + 4'(context_alloc) - 4'(release_head);
    end
  end

  assign context_free = ~used_q[3];
  assign context_next = tail_q;

  // ==========================================================================
  // Lane merge
  // ==========================================================================

  // Returns of several lanes for one context are added by the update unit of
  // the lowest such lane, so no two units write one context.
  logic [LANES-1:0]            unit_active;
  logic [LANES-1:0][LANES-1:0] unit_takes;

  always_comb begin
    unit_active = '0;
    unit_takes  = '0;
    for (int unit = 0; unit < LANES; unit++) begin
      unit_active[unit] = return_valid_q[unit];
      for (int lower = 0; lower < unit; lower++) begin
        if (return_valid_q[lower] && return_context_q[lower] == return_context_q[unit]) begin
          unit_active[unit] = 1'b0;
        end
      end
      for (int lane = unit; lane < LANES; lane++) begin
        unit_takes[unit][lane] = return_valid_q[lane] && return_context_q[lane] == return_context_q[unit];
      end
    end
  end

  // ==========================================================================
  // Context counters
  // ==========================================================================

  logic [CONTEXTS-1:0][5:0] points_q;
  logic [CONTEXTS-1:0][5:0] samples_q;
  logic [CONTEXTS-1:0][5:0] resolved_q;
  logic [CONTEXTS-1:0]      sum_write;

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : gen_count

    logic [2:0] returns;
    logic [2:0] outsides;

    always_comb begin
      returns  = '0;
      outsides = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (return_valid_q[lane] && return_context_q[lane] == 3'(entry)) begin
          returns = returns + 3'd1;
        end
        if (outside_valid_q[lane] && outside_context_q[lane] == 3'(entry)) begin
          outsides = outsides + 3'd1;
        end
      end
    end

    assign sum_write[entry] = returns != '0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        points_q[entry]   <= '0;
        samples_q[entry]  <= '0;
        resolved_q[entry] <= '0;
      end else if (context_alloc && tail_q == 3'(entry)) begin
        points_q[entry]   <= context_points;
        samples_q[entry]  <= '0;
        resolved_q[entry] <= '0;
      end else begin
        samples_q[entry]  <= samples_q[entry] + 6'(returns);
        resolved_q[entry] <= resolved_q[entry] + 6'(returns) + 6'(outsides);
      end
    end

  end

  // ==========================================================================
  // Channel sums
  // ==========================================================================

  sum_t [CONTEXTS-1:0][CHANNELS-1:0] sum_q;
  sum_t [LANES-1:0][CHANNELS-1:0]    unit_base;
  sum_t [LANES-1:0][CHANNELS-1:0]    unit_sum;

  // A context with no sample yet reads as zero, so allocation clears nothing.
  always_comb begin
    for (int unit = 0; unit < LANES; unit++) begin
      unit_base[unit] = '0;
      for (int entry = 0; entry < CONTEXTS; entry++) begin
        if (return_context_q[unit] == 3'(entry) && samples_q[entry] != '0) begin
          unit_base[unit] = unit_base[unit] | sum_q[entry];
        end
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < LANES; unit++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        unit_sum[unit][channel] = unit_base[unit][channel];
        for (int lane = 0; lane < LANES; lane++) begin
          unit_sum[unit][channel] = unit_sum[unit][channel] + (unit_takes[unit][lane] ? SUM_W'($signed(return_sample_q[lane][channel])) : '0);
        end
      end
    end
  end

  for (genvar entry = 0; entry < CONTEXTS; entry++) begin : gen_sum

    logic                           sum_clock;
    logic [CHANNELS-1:0][SUM_W-1:0] sum_next;
    logic [CHANNELS-1:0][SUM_W-1:0] sums;

    clock_gate u_sum_gate (
      .clk         (core_clk),
      .enable      (sum_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (sum_clock)
    );

    always_comb begin
      sum_next = '0;
      for (int unit = 0; unit < LANES; unit++) begin
        if (unit_active[unit] && return_context_q[unit] == 3'(entry)) begin
          sum_next = sum_next | unit_sum[unit];
        end
      end
    end

    always_ff @(posedge sum_clock) begin
      sums <= sum_next;
    end

    assign sum_q[entry] = sums;

  end

  // ==========================================================================
  // Normalization sequence
  // ==========================================================================

  // The head context is read four channels a cycle. It is released after its
  // last group is read, and the next starts once the output register is free.
  logic       norm_active_q;
  logic [1:0] norm_group_q;
  logic       head_complete;
  logic       norm_start;
  logic       stage_a_valid_q;
  logic       stage_b_valid_q;
  logic       out_valid_q;
  logic       out_take;

  assign head_complete = (used_q != '0) && (resolved_q[head_q] == points_q[head_q]);
  assign norm_start    = ~norm_active_q & head_complete & ~out_valid_q & ~stage_a_valid_q & ~stage_b_valid_q;
  assign release_head  = norm_active_q & (norm_group_q == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      norm_active_q <= 1'b0;
      norm_group_q  <= '0;
    end else if (norm_start || norm_active_q) begin
      norm_active_q <= norm_group_q != 2'd3;
      norm_group_q  <= norm_group_q + 2'd1;
    end
  end

  // ==========================================================================
  // Stage A: operand select and reciprocal
  // ==========================================================================

  function automatic logic [63:0][RECIP_W-1:0] reciprocal_table();
    reciprocal_table = '0;
    for (int count = 1; count <= 48; count++) begin
      reciprocal_table[count] = RECIP_W'((131072 + count) / (2 * count));
    end
  endfunction

  localparam logic [63:0][RECIP_W-1:0] RECIPROCAL = reciprocal_table();

  logic [5:0]         head_samples;
  sum_t [GROUP-1:0]   stage_a_sum_q;
  logic [RECIP_W-1:0] stage_a_recip_q;
  logic [1:0]         stage_a_group_q;

  assign head_samples = samples_q[head_q];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_a_valid_q <= 1'b0;
    end else begin
      stage_a_valid_q <= norm_start | norm_active_q;
    end
  end

  // A context without samples holds stale sums, which are replaced by zero.
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < GROUP; index++) begin
      if (head_samples == '0) begin
        stage_a_sum_q[index] <= '0;
      end else begin
        stage_a_sum_q[index] <= sum_q[head_q][GROUP * norm_group_q + index];
      end
    end
    stage_a_recip_q <= RECIPROCAL[head_samples];
    stage_a_group_q <= norm_group_q;
  end

  // ==========================================================================
  // Stage B: partial products
  // ==========================================================================

  // The 22 x 17 product is split at bit 9 of the reciprocal, and the two
  // halves are added in stage C.
  logic signed [GROUP-1:0][SUM_W+8:0] stage_b_low_q;
  logic signed [GROUP-1:0][SUM_W+7:0] stage_b_high_q;
  logic [1:0]                         stage_b_group_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_b_valid_q <= 1'b0;
    end else begin
      stage_b_valid_q <= stage_a_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < GROUP; index++) begin
      stage_b_low_q[index]  <= stage_a_sum_q[index] * $signed({1'b0, stage_a_recip_q[8:0]});
      stage_b_high_q[index] <= stage_a_sum_q[index] * $signed({1'b0, stage_a_recip_q[16:9]});
    end
    stage_b_group_q <= stage_a_group_q;
  end

  // ==========================================================================
  // Stage C: rounding, clamp and output register
  // ==========================================================================

  logic signed [GROUP-1:0][39:0] scaled;
  logic [GROUP-1:0][7:0]         clamped;

  always_comb begin
    for (int index = 0; index < GROUP; index++) begin
      scaled[index] = (40'($signed(stage_b_high_q[index])) <<< 9) + 40'($signed(stage_b_low_q[index])) + 40'sd8388608;
      if (scaled[index][39:31] == '0 || scaled[index][39:31] == '1) begin
        clamped[index] = scaled[index][31:24];
      end else if (scaled[index][39]) begin
        clamped[index] = 8'h80;
      end else begin
        clamped[index] = 8'h7f;
      end
    end
  end

  logic [127:0] out_data_q;

  assign out_take = out_valid_q & bev_out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (stage_b_valid_q && stage_b_group_q == 2'd3) begin
      out_valid_q <= 1'b1;
    end else if (out_take) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int group = 0; group < 4; group++) begin
      if (stage_b_valid_q && stage_b_group_q == 2'(group)) begin
        out_data_q[32 * group +: 32] <= clamped;
      end
    end
  end

  assign bev_out_valid = out_valid_q & rst_n;
  assign bev_out_data  = out_data_q;

endmodule
