// ============================================================================
// proj_lane.sv: camera projection of one point per cycle
// ============================================================================

module proj_lane #(
  parameter int LANE = 0
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bev_pkg::config_t                    cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                in_valid,
  output logic                                in_ready,
  input  bev_pkg::point_t                     in_point,
  output logic                                idle,
  output logic                                out_valid,
  input  logic                                out_ready,
  output bev_pkg::sample_t                    out_sample,
  output logic [2*bev_pkg::MULTS-1:0][1:0]    residue_rails
);

  import bev_pkg::*;

  localparam int STAGES    = 9;
  localparam int LABEL_W   = 7;
  localparam int PAYLOAD_W = 2 * 24 + 4 + 1 + LABEL_W;
  localparam int U_INDEX   = 9;

  // Matrix entry of a camera. The active configuration holds still while
  // points are in the lane, so it is read at the stage that uses it.
  function automatic logic [15:0] camera_matrix(input logic [2:0] camera, input int entry);
    logic [15:0] value;

    value = '0;
    for (int index = 0; index < CAMERAS; index++) begin
      if (camera == 3'(index)) begin
        value = cfg.matrix[index][entry];
      end
    end
    return value;
  endfunction

  function automatic logic [1:0] multiply_mod3(input logic [1:0] a, input logic [1:0] b);
    if (a == 2'd0 || b == 2'd0) begin
      return 2'd0;
    end else if (a == b) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  // Every stage moves on the registered run bit. The output buffer holds
  // two samples: run falls once the second entry fills, and the sample that
  // is still in flight in that cycle lands in the second entry. out_ready
  // only steers the buffer and the run register.
  logic                 run;
  logic [STAGES-1:0]    stage_valid;
  logic [STAGES-1:0]    stage_source;
  logic [STAGES-1:0]    stage_clk;
  logic                 recip_valid;
  logic                 recip_idle;
  logic                 head_valid;
  logic                 spare_valid;

  assign in_ready = run;

  // Stage 5 feeds the divider, whose output feeds stage 6
  assign stage_source = {stage_valid[7:6], recip_valid, stage_valid[4:0], in_valid};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (run) begin
      stage_valid <= stage_source;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (run & stage_source[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // The spare entry fills only while the head entry is full.
  assign idle = (stage_valid == '0) && recip_idle && !head_valid;

  // --------------------------------------------------------------------------
  // Self-test
  // --------------------------------------------------------------------------

  logic [MULTS-1:0] inject;

  always_comb begin
    for (int index = 0; index < MULTS; index++) begin
      inject[index] = cfg.self_test[0] && (cfg.self_test[2:1] == 2'(LANE)) && (cfg.self_test[6:3] == 4'(index));
    end
  end

  // --------------------------------------------------------------------------
  // Input register and matrix select
  // --------------------------------------------------------------------------

  // The label holds camera, context and frame, the leading fields of both
  // the point and the sample.
  point_t               p0_point;
  logic signed [15:0]   p1_entry  [9];
  logic signed [15:0]   p1_coord  [3];
  logic [LABEL_W-1:0]   p1_label;

  always_ff @(posedge stage_clk[0]) begin
    p0_point <= in_point;
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        p1_entry[3*row+column] <= camera_matrix(p0_point.camera, 4 * row + column);
      end
    end
    p1_coord[0] <= p0_point.x;
    p1_coord[1] <= p0_point.y;
    p1_coord[2] <= p0_point.z;
    p1_label    <= p0_point[$bits(point_t)-1 -: LABEL_W];
  end

  // --------------------------------------------------------------------------
  // Matrix products
  // --------------------------------------------------------------------------

  // Each 16 x 16 product is split over two stages: the point coordinate's
  // low and high bytes give two partial products, which the next stage
  // adds. Product index 3r + j is M[r][j] * p[j].
  logic [1:0]           entry_residue [9];
  logic [1:0]           coord_residue [3];

  for (genvar coord = 0; coord < 3; coord++) begin : g_coord_residue
    mod3_residue #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_residue (
      .value   (p1_coord[coord]),
      .residue (coord_residue[coord])
    );
  end

  for (genvar index = 0; index < 9; index++) begin : g_entry_residue
    mod3_residue #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_residue (
      .value   (p1_entry[index]),
      .residue (entry_residue[index])
    );
  end

  logic signed [23:0]   p2_low       [9];
  logic signed [23:0]   p2_high      [9];
  logic [1:0]           p2_predicted [9];
  logic [LABEL_W-1:0]   p2_label;

  always_ff @(posedge stage_clk[2]) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        logic signed [15:0] entry;
        logic signed [15:0] coord;

        entry = p1_entry[3*row+column];
        coord = p1_coord[column];
        p2_low[3*row+column]       <= entry * $signed({1'b0, coord[7:0]});
        p2_high[3*row+column]      <= entry * $signed(coord[15:8]);
        p2_predicted[3*row+column] <= multiply_mod3(entry_residue[3*row+column], coord_residue[column]);
      end
    end
    p2_label <= p1_label;
  end

  logic signed [31:0]   p3_product   [9];
  logic [1:0]           p3_predicted [9];
  logic [15:0]          p3_offset    [3];
  logic [LABEL_W-1:0]   p3_label;

  always_ff @(posedge stage_clk[3]) begin
    for (int index = 0; index < 9; index++) begin
      logic signed [31:0] product;

      product           = $signed({p2_high[index], 8'd0}) + 32'(p2_low[index]);
      p3_product[index] <= product ^ 32'(inject[index]);
    end
    for (int row = 0; row < 3; row++) begin
      p3_offset[row] <= camera_matrix(p2_label[LABEL_W-1 -: 3], 4 * row + 3);
    end
    p3_predicted <= p2_predicted;
    p3_label     <= p2_label;
  end

  // --------------------------------------------------------------------------
  // Matrix sums
  // --------------------------------------------------------------------------

  logic signed [23:0]   p4_a [3];
  logic [LABEL_W-1:0]   p4_label;

  always_ff @(posedge stage_clk[4]) begin
    for (int row = 0; row < 3; row++) begin
      logic signed [33:0] sum;

      sum = 34'(p3_product[3*row]) + 34'(p3_product[3*row+1]) + 34'(p3_product[3*row+2]) + 34'($signed({p3_offset[row], 12'd0}));
      p4_a[row] <= 24'(sum >>> 10);
    end
    p4_label <= p3_label;
  end

  // Residue checks of the matrix products
  logic [8:0][1:0][1:0] matrix_rails_next;
  logic [8:0][1:0][1:0] matrix_rails;

  for (genvar index = 0; index < 9; index++) begin : g_matrix_check
    mod3_check #(
      .WIDTH (32)
    ) u_check (
      .valid     (stage_valid[3]),
      .predicted (p3_predicted[index]),
      .product   (p3_product[index]),
      .rails     (matrix_rails_next[index])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      matrix_rails <= {18{2'b01}};
    end else begin
      matrix_rails <= matrix_rails_next;
    end
  end

  // --------------------------------------------------------------------------
  // Depth test and normalization
  // --------------------------------------------------------------------------

  logic [15:0]          depth;
  logic [15:0]          depth_least;
  logic                 depth_ok;
  logic [15:0]          normalized;
  logic [3:0]           lead_shift;

  assign depth       = p4_a[2][15:0];
  assign depth_least = (cfg.depth_min == 16'd0) ? 16'd1 : cfg.depth_min;
  assign depth_ok    = (p4_a[2][23:16] == 8'd0) && (depth >= depth_least) && (depth <= cfg.depth_max);

  // m = w << (15 - n), with n = floor(log2 w) = 15 - lead_shift
  always_comb begin
    normalized = depth;
    lead_shift = 4'd0;
    if (normalized[15:8] == 8'd0) begin
      normalized    = normalized << 8;
      lead_shift[3] = 1'b1;
    end
    if (normalized[15:12] == 4'd0) begin
      normalized    = normalized << 4;
      lead_shift[2] = 1'b1;
    end
    if (normalized[15:14] == 2'd0) begin
      normalized    = normalized << 2;
      lead_shift[1] = 1'b1;
    end
    if (!normalized[15]) begin
      normalized    = normalized << 1;
      lead_shift[0] = 1'b1;
    end
  end

  logic [15:0]          p5_divisor;
  logic [PAYLOAD_W-1:0] p5_payload;

  always_ff @(posedge stage_clk[5]) begin
    p5_divisor <= normalized;
    p5_payload <= {p4_a[0], p4_a[1], ~lead_shift, depth_ok, p4_label};
  end

  // --------------------------------------------------------------------------
  // Depth reciprocal
  // --------------------------------------------------------------------------

  logic [16:0]          recip_quotient;
  logic [PAYLOAD_W-1:0] recip_payload;

  proj_recip #(
    .PAYLOAD_W (PAYLOAD_W)
  ) u_recip (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .advance      (run),
    .in_valid     (stage_valid[5]),
    .in_divisor   (p5_divisor),
    .in_payload   (p5_payload),
    .idle         (recip_idle),
    .out_valid    (recip_valid),
    .out_quotient (recip_quotient),
    .out_payload  (recip_payload)
  );

  // --------------------------------------------------------------------------
  // Image coordinate products
  // --------------------------------------------------------------------------

  // U = a0 * rcp and V = a1 * rcp, split on the reciprocal's low byte and
  // high nine bits.
  logic signed [23:0]   recip_a [2];
  logic [3:0]           recip_exponent;
  logic                 recip_depth_ok;
  logic [LABEL_W-1:0]   recip_label;
  logic [1:0]           a_residue [2];
  logic [1:0]           rcp_residue;

  assign {recip_a[0], recip_a[1], recip_exponent, recip_depth_ok, recip_label} = recip_payload;

  for (genvar axis = 0; axis < 2; axis++) begin : g_a_residue
    mod3_residue #(
      .WIDTH  (24),
      .SIGNED (1'b1)
    ) u_residue (
      .value   (recip_a[axis]),
      .residue (a_residue[axis])
    );
  end

  mod3_residue #(
    .WIDTH  (17),
    .SIGNED (1'b0)
  ) u_rcp_residue (
    .value   (recip_quotient),
    .residue (rcp_residue)
  );

  logic signed [31:0]   p6_low       [2];
  logic signed [32:0]   p6_high      [2];
  logic [1:0]           p6_predicted [2];
  logic [3:0]           p6_exponent;
  logic                 p6_depth_ok;
  logic [LABEL_W-1:0]   p6_label;

  always_ff @(posedge stage_clk[6]) begin
    for (int axis = 0; axis < 2; axis++) begin
      p6_low[axis]       <= recip_a[axis] * $signed({1'b0, recip_quotient[7:0]});
      p6_high[axis]      <= recip_a[axis] * $signed({1'b0, recip_quotient[16:8]});
      p6_predicted[axis] <= multiply_mod3(a_residue[axis], rcp_residue);
    end
    p6_exponent    <= recip_exponent;
    p6_depth_ok <= recip_depth_ok;
    p6_label    <= recip_label;
  end

  logic signed [40:0]   p7_product   [2];
  logic [1:0]           p7_predicted [2];
  logic [3:0]           p7_exponent;
  logic                 p7_depth_ok;
  logic [LABEL_W-1:0]   p7_label;

  always_ff @(posedge stage_clk[7]) begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [40:0] product;

      product          = $signed({p6_high[axis], 8'd0}) + 41'(p6_low[axis]);
      p7_product[axis] <= product ^ 41'(inject[U_INDEX+axis]);
    end
    p7_predicted  <= p6_predicted;
    p7_exponent      <= p6_exponent;
    p7_depth_ok   <= p6_depth_ok;
    p7_label      <= p6_label;
  end

  // Residue checks of U and V
  logic [1:0][1:0][1:0] image_rails_next;
  logic [1:0][1:0][1:0] image_rails;

  for (genvar axis = 0; axis < 2; axis++) begin : g_image_check
    mod3_check #(
      .WIDTH (41)
    ) u_check (
      .valid     (stage_valid[7]),
      .predicted (p7_predicted[axis]),
      .product   (p7_product[axis]),
      .rails     (image_rails_next[axis])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      image_rails <= {4{2'b01}};
    end else begin
      image_rails <= image_rails_next;
    end
  end

  assign residue_rails = {image_rails, matrix_rails};

  // --------------------------------------------------------------------------
  // Image bounds
  // --------------------------------------------------------------------------

  // u = U >>> (10 + n) passes when it lies below 2^17 and u >> 6 is below
  // image_width - 1, which is the same as u < (image_width - 1) * 64.
  logic [10:0]          image_limit [2];
  logic [16:0]          p8_coord    [2];
  logic                 p8_inside;
  logic [LABEL_W-1:0]   p8_label;

  assign image_limit[0] = cfg.image_width - 11'd1;
  assign image_limit[1] = cfg.image_height - 11'd1;

  always_ff @(posedge stage_clk[8]) begin
    logic passes;

    passes = p7_depth_ok;
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [30:0] scaled;

      scaled = 31'(p7_product[axis] >>> 10) >>> p7_exponent;
      if (scaled[30:17] != 14'd0 || scaled[16:6] >= image_limit[axis]) begin
        passes = 1'b0;
      end
      p8_coord[axis] <= scaled[16:0];
    end
    p8_inside <= passes;
    p8_label  <= p7_label;
  end

  // --------------------------------------------------------------------------
  // Tile, footprint and weights
  // --------------------------------------------------------------------------

  logic [7:0]           tile  [2];
  logic [3:0]           pixel [2];
  sample_t              result;

  for (genvar axis = 0; axis < 2; axis++) begin : g_tile
    proj_tile_index u_tile (
      .coordinate (p8_coord[axis][16:6]),
      .tile       (tile[axis]),
      .pixel      (pixel[axis])
    );
  end

  assign result = {p8_label, p8_inside, tile[0], tile[1], pixel[0], pixel[1], p8_coord[0][5:0], p8_coord[1][5:0]};

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic                 push;
  logic                 pop;
  logic                 head_free;
  logic                 spare_valid_next;
  sample_t              spare;

  assign push = run && stage_valid[8];
  assign pop  = head_valid && out_ready;

  assign head_free = !head_valid || pop;

  // A push finds the spare entry empty, because run is low while it is full.
  always_comb begin
    spare_valid_next = spare_valid;
    if (head_free) begin
      spare_valid_next = spare_valid && push;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  // out_ready can arrive late, so it reaches the two entries through their
  // clock gates rather than through 88 enable multiplexers.
  logic                 head_clk;
  logic                 spare_clk;

  clock_gate u_gate_head (
    .clk         (core_clk),
    .enable      (head_free && (spare_valid || push)),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  clock_gate u_gate_spare (
    .clk         (core_clk),
    .enable      (push && !(head_free && !spare_valid)),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_sample <= spare_valid ? spare : result;
  end

  always_ff @(posedge spare_clk) begin
    spare <= result;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      run         <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || push;
      end
      spare_valid <= spare_valid_next;
      run         <= !spare_valid_next;
    end
  end

  assign out_valid = head_valid;

endmodule
