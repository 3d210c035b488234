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

  localparam int STAGES    = 7;
  localparam int LABEL_W   = 7;
  localparam int PAYLOAD_W = 2 * 24 + 1 + LABEL_W;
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

  // Three words to a sum and a carry word of the same total, modulo 2^34
  function automatic logic [67:0] compress(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] sum;
    logic [33:0] carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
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

  // Stage 3 feeds the divider, whose output feeds stage 4
  assign stage_source = {stage_valid[5:4], recip_valid, stage_valid[2:0], in_valid};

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
  // Matrix select
  // --------------------------------------------------------------------------

  // The point goes straight into the matrix select, with no register of its
  // own. The label holds camera, context and frame, the leading fields of
  // both the point and the sample.
  logic signed [15:0]   point_coord [3];
  logic [1:0]           point_residue [3];

  assign point_coord[0] = in_point.x;
  assign point_coord[1] = in_point.y;
  assign point_coord[2] = in_point.z;

  for (genvar coord = 0; coord < 3; coord++) begin : g_coord_residue
    mod3_residue #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_residue (
      .value   (point_coord[coord]),
      .residue (point_residue[coord])
    );
  end

  logic signed [15:0]   p0_entry         [9];
  logic signed [15:0]   p0_coord         [3];
  logic [1:0]           p0_coord_residue [3];
  logic [LABEL_W-1:0]   p0_label;

  always_ff @(posedge stage_clk[0]) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        p0_entry[3*row+column] <= camera_matrix(in_point.camera, 4 * row + column);
      end
    end
    p0_coord         <= point_coord;
    p0_coord_residue <= point_residue;
    p0_label         <= in_point[$bits(point_t)-1 -: LABEL_W];
  end

  // --------------------------------------------------------------------------
  // Matrix products
  // --------------------------------------------------------------------------

  // Each 16 x 16 product is split over two stages: the point coordinate's
  // low and high bytes give two partial products, which the next stage
  // adds. Product index 3r + j is M[r][j] * p[j].
  logic [1:0]           entry_residue [9];

  for (genvar index = 0; index < 9; index++) begin : g_entry_residue
    mod3_residue #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_residue (
      .value   (p0_entry[index]),
      .residue (entry_residue[index])
    );
  end

  logic signed [23:0]   p1_low       [9];
  logic signed [23:0]   p1_high      [9];
  logic [1:0]           p1_predicted [9];
  logic [LABEL_W-1:0]   p1_label;

  always_ff @(posedge stage_clk[1]) begin
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        logic signed [15:0] entry;
        logic signed [15:0] coord;

        entry = p0_entry[3*row+column];
        coord = p0_coord[column];
        p1_low[3*row+column]       <= entry * $signed({1'b0, coord[7:0]});
        p1_high[3*row+column]      <= entry * $signed(coord[15:8]);
        p1_predicted[3*row+column] <= multiply_mod3(entry_residue[3*row+column], p0_coord_residue[column]);
      end
    end
    p1_label <= p0_label;
  end

  // The full products are formed for their residue checks alone. Each row
  // sum is taken from the six partial products and the offset directly, in
  // carry-save form, so that the next stage adds two words. Of the low ten
  // bits, which a[r] drops, only their carry is kept. Bit 0 of a product is
  // bit 0 of its low part, so the self-test inverts it there as well.
  logic signed [31:0]   p2_product   [9];
  logic [1:0]           p2_predicted [9];
  logic [23:0]          p2_sum       [3];
  logic [23:0]          p2_carry     [3];
  logic                 p2_low_carry [3];
  logic [LABEL_W-1:0]   p2_label;

  always_ff @(posedge stage_clk[2]) begin
    for (int index = 0; index < 9; index++) begin
      logic signed [31:0] product;

      product           = $signed({p1_high[index], 8'd0}) + 32'(p1_low[index]);
      p2_product[index] <= product ^ 32'(inject[index]);
    end
    for (int row = 0; row < 3; row++) begin
      logic [33:0] term [7];
      logic [33:0] sum;
      logic [33:0] carry;

      for (int column = 0; column < 3; column++) begin
        term[2*column]   = 34'($signed(p1_low[3*row+column] ^ 24'(inject[3*row+column])));
        term[2*column+1] = 34'($signed({p1_high[3*row+column], 8'd0}));
      end
      term[6] = 34'($signed({camera_matrix(p1_label[LABEL_W-1 -: 3], 4 * row + 3), 12'd0}));

      {term[0], term[1]} = compress(term[0], term[1], term[2]);
      {term[2], term[3]} = compress(term[3], term[4], term[5]);
      {term[0], term[1]} = compress(term[0], term[1], term[2]);
      {term[2], term[4]} = compress(term[3], term[6], term[0]);
      {sum, carry}       = compress(term[1], term[2], term[4]);

      p2_sum[row]       <= sum[33:10];
      p2_carry[row]     <= carry[33:10];
      p2_low_carry[row] <= 11'(sum[9:0]) + 11'(carry[9:0]) >= 11'd1024;
    end
    p2_predicted <= p1_predicted;
    p2_label     <= p1_label;
  end

  // Residue checks of the matrix products
  logic [8:0][1:0][1:0] matrix_rails_next;
  logic [8:0][1:0][1:0] matrix_rails;

  for (genvar index = 0; index < 9; index++) begin : g_matrix_check
    mod3_check #(
      .WIDTH (32)
    ) u_check (
      .valid     (stage_valid[2]),
      .predicted (p2_predicted[index]),
      .product   (p2_product[index]),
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
  // Matrix sums
  // --------------------------------------------------------------------------

  logic signed [23:0]   p3_a [3];
  logic [LABEL_W-1:0]   p3_label;

  always_ff @(posedge stage_clk[3]) begin
    for (int row = 0; row < 3; row++) begin
      p3_a[row] <= p2_sum[row] + p2_carry[row] + 24'(p2_low_carry[row]);
    end
    p3_label <= p2_label;
  end

  // --------------------------------------------------------------------------
  // Depth test and reciprocal
  // --------------------------------------------------------------------------

  logic [15:0]          depth;
  logic [15:0]          depth_least;
  logic                 depth_ok;

  assign depth       = p3_a[2][15:0];
  assign depth_least = (cfg.depth_min == 16'd0) ? 16'd1 : cfg.depth_min;
  assign depth_ok    = (p3_a[2][23:16] == 8'd0) && (depth >= depth_least) && (depth <= cfg.depth_max);

  logic [3:0]           recip_exponent;
  logic [16:0]          recip_quotient;
  logic [PAYLOAD_W-1:0] recip_payload;

  proj_recip #(
    .PAYLOAD_W (PAYLOAD_W)
  ) u_recip (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .advance      (run),
    .in_valid     (stage_valid[3]),
    .in_depth     (depth),
    .in_payload   ({p3_a[0], p3_a[1], depth_ok, p3_label}),
    .idle         (recip_idle),
    .out_valid    (recip_valid),
    .out_exponent (recip_exponent),
    .out_quotient (recip_quotient),
    .out_payload  (recip_payload)
  );

  // --------------------------------------------------------------------------
  // Image coordinate products
  // --------------------------------------------------------------------------

  // U = a0 * rcp and V = a1 * rcp, split on the reciprocal's bits 16 to 9
  // and 8 to 1. Bit 0 is decided late in the cycle, so it only selects a
  // third row, a0 or a1, which the next stage adds. The reciprocal's
  // residue is likewise taken from bits 16 to 1 first.
  logic signed [23:0]   recip_a [2];
  logic                 recip_depth_ok;
  logic [LABEL_W-1:0]   recip_label;
  logic [1:0]           a_residue [2];
  logic [1:0]           quotient_high_residue;
  logic [1:0]           rcp_residue;

  assign {recip_a[0], recip_a[1], recip_depth_ok, recip_label} = recip_payload;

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
    .WIDTH  (16),
    .SIGNED (1'b0)
  ) u_quotient_high_residue (
    .value   (recip_quotient[16:1]),
    .residue (quotient_high_residue)
  );

  mod3_residue #(
    .WIDTH  (3),
    .SIGNED (1'b0)
  ) u_rcp_residue (
    .value   ({quotient_high_residue, recip_quotient[0]}),
    .residue (rcp_residue)
  );

  logic signed [31:0]   p4_high      [2];
  logic signed [31:0]   p4_low       [2];
  logic signed [23:0]   p4_row       [2];
  logic [1:0]           p4_predicted [2];
  logic [3:0]           p4_exponent;
  logic                 p4_depth_ok;
  logic [LABEL_W-1:0]   p4_label;

  always_ff @(posedge stage_clk[4]) begin
    for (int axis = 0; axis < 2; axis++) begin
      p4_high[axis]      <= recip_a[axis] * $signed({1'b0, recip_quotient[16:9]});
      p4_low[axis]       <= recip_a[axis] * $signed({1'b0, recip_quotient[8:1]});
      p4_row[axis]       <= recip_quotient[0] ? recip_a[axis] : 24'sd0;
      p4_predicted[axis] <= multiply_mod3(a_residue[axis], rcp_residue);
    end
    p4_exponent <= recip_exponent;
    p4_depth_ok <= recip_depth_ok;
    p4_label    <= recip_label;
  end

  logic signed [40:0]   p5_product   [2];
  logic [1:0]           p5_predicted [2];
  logic [3:0]           p5_exponent;
  logic                 p5_depth_ok;
  logic [LABEL_W-1:0]   p5_label;

  always_ff @(posedge stage_clk[5]) begin
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [40:0] product;

      product          = 41'($signed({p4_high[axis], 9'd0})) + 41'($signed({p4_low[axis], 1'b0})) + 41'(p4_row[axis]);
      p5_product[axis] <= product ^ 41'(inject[U_INDEX+axis]);
    end
    p5_predicted <= p4_predicted;
    p5_exponent  <= p4_exponent;
    p5_depth_ok  <= p4_depth_ok;
    p5_label     <= p4_label;
  end

  // Residue checks of U and V
  logic [1:0][1:0][1:0] image_rails_next;
  logic [1:0][1:0][1:0] image_rails;

  for (genvar axis = 0; axis < 2; axis++) begin : g_image_check
    mod3_check #(
      .WIDTH (41)
    ) u_check (
      .valid     (stage_valid[5]),
      .predicted (p5_predicted[axis]),
      .product   (p5_product[axis]),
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
  logic [16:0]          p6_coord    [2];
  logic                 p6_inside;
  logic [LABEL_W-1:0]   p6_label;

  assign image_limit[0] = cfg.image_width - 11'd1;
  assign image_limit[1] = cfg.image_height - 11'd1;

  always_ff @(posedge stage_clk[6]) begin
    logic passes;

    passes = p5_depth_ok;
    for (int axis = 0; axis < 2; axis++) begin
      logic signed [30:0] scaled;

      scaled = 31'(p5_product[axis] >>> 10) >>> p5_exponent;
      if (scaled[30:17] != 14'd0 || scaled[16:6] >= image_limit[axis]) begin
        passes = 1'b0;
      end
      p6_coord[axis] <= scaled[16:0];
    end
    p6_inside <= passes;
    p6_label  <= p5_label;
  end

  // --------------------------------------------------------------------------
  // Tile, footprint and weights
  // --------------------------------------------------------------------------

  logic [7:0]           tile  [2];
  logic [3:0]           pixel [2];
  sample_t              result;

  for (genvar axis = 0; axis < 2; axis++) begin : g_tile
    proj_tile_index u_tile (
      .coordinate (p6_coord[axis][16:6]),
      .tile       (tile[axis]),
      .pixel      (pixel[axis])
    );
  end

  assign result = {p6_label, p6_inside, tile[0], tile[1], pixel[0], pixel[1], p6_coord[0][5:0], p6_coord[1][5:0]};

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic                 push;
  logic                 pop;
  logic                 head_free;
  logic                 spare_valid_next;
  sample_t              spare;

  assign push = run && stage_valid[STAGES-1];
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
