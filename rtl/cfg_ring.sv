// ============================================================================
// cfg_ring.sv: configuration ring node and commit handshake
// ============================================================================

module cfg_ring (
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_in_valid,
  output logic                        ring_in_ready,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  input  logic                        ring_out_ready,
  output logic [7:0]                  ring_out_data,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        test_mode,
  output bev_pkg::config_t            cfg,
  output logic [bev_pkg::CAMERAS-1:0] camera_enable,
  output logic                        configured,
  output logic                        commit_request,
  input  logic                        commit_ok
);

  import bev_pkg::*;

  localparam logic [1:0] OP_WRITE  = 2'd1;
  localparam logic [1:0] OP_READ   = 2'd2;
  localparam logic [1:0] OP_COMMIT = 2'd3;

  localparam logic [7:0] ADDRESS_BANK_MASK     = 8'h48;
  localparam logic [7:0] ADDRESS_ORIGIN_X      = 8'h50;
  localparam logic [7:0] ADDRESS_ORIGIN_Y      = 8'h51;
  localparam logic [7:0] ADDRESS_GRID_SHIFT    = 8'h52;
  localparam logic [7:0] ADDRESS_PILLAR_STEP   = 8'h53;
  localparam logic [7:0] ADDRESS_IMAGE_WIDTH   = 8'h54;
  localparam logic [7:0] ADDRESS_IMAGE_HEIGHT  = 8'h55;
  localparam logic [7:0] ADDRESS_DEPTH_MIN     = 8'h56;
  localparam logic [7:0] ADDRESS_DEPTH_MAX     = 8'h57;
  localparam logic [7:0] ADDRESS_SELF_TEST     = 8'h58;
  localparam logic [7:0] ADDRESS_CAMERA_ENABLE = 8'h59;

  localparam logic [7:0] COMMIT_BYTE = {OP_COMMIT, 6'(RING_NODE)};

  // ==========================================================================
  // Packet decode (ring_clk)
  // ==========================================================================

  logic        in_take;
  logic [1:0]  position_q;
  logic [1:0]  op_q;
  logic        mine_q;
  logic [7:0]  address_q;
  logic [7:0]  data_low_q;
  logic [7:0]  data_high_q;
  logic        commit_arrives;
  logic        write_shadow;
  logic        read_replace;
  logic [15:0] write_data;
  logic [15:0] read_value;
  logic [7:0]  forward_data;

  assign in_take        = ring_in_valid & ring_in_ready;
  assign commit_arrives = in_take & (position_q == 2'd0) & (ring_in_data == COMMIT_BYTE);
  assign write_shadow   = in_take & (position_q == 2'd3) & (op_q == OP_WRITE) & mine_q;
  assign read_replace   = position_q[1] & (op_q == OP_READ) & mine_q;
  assign write_data     = {ring_in_data, data_low_q};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position_q <= '0;
      op_q       <= '0;
      mine_q     <= 1'b0;
    end else if (in_take) begin
      position_q <= position_q + 2'd1;
      if (position_q == 2'd0) begin
        op_q   <= ring_in_data[7:6];
        mine_q <= ring_in_data[5:0] == 6'(RING_NODE);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_take && position_q == 2'd1) begin
      address_q <= ring_in_data;
    end
    if (in_take && position_q == 2'd2) begin
      data_low_q <= ring_in_data;
    end
    if (in_take && position_q == 2'd3) begin
      data_high_q <= ring_in_data;
    end
  end

  always_comb begin
    if (!read_replace) begin
      forward_data = ring_in_data;
    end else if (position_q[0]) begin
      forward_data = read_value[15:8];
    end else begin
      forward_data = read_value[7:0];
    end
  end

  // ==========================================================================
  // Shadow registers (ring_clk, no reset)
  // ==========================================================================

  config_t shadow;

  for (genvar camera = 0; camera < CAMERAS; camera++) begin : gen_shadow_camera

    for (genvar entry = 0; entry < 12; entry++) begin : gen_entry
      cfg_word #(.WIDTH(16)) u_matrix (
        .clk       (ring_clk),
        .test_mode (test_mode),
        .enable    (write_shadow && address_q == 8'(12 * camera + entry)),
        .d         (write_data),
        .q         (shadow.matrix[camera][entry])
      );
    end

    cfg_word #(.WIDTH(4)) u_bank_mask (
      .clk       (ring_clk),
      .test_mode (test_mode),
      .enable    (write_shadow && address_q == ADDRESS_BANK_MASK + 8'(camera)),
      .d         (write_data[3:0]),
      .q         (shadow.bank_mask[camera])
    );

  end

  cfg_word #(.WIDTH(16)) u_origin_x (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_ORIGIN_X),
    .d         (write_data),
    .q         (shadow.origin_x)
  );

  cfg_word #(.WIDTH(16)) u_origin_y (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_ORIGIN_Y),
    .d         (write_data),
    .q         (shadow.origin_y)
  );

  cfg_word #(.WIDTH(4)) u_grid_shift (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_GRID_SHIFT),
    .d         (write_data[3:0]),
    .q         (shadow.grid_shift)
  );

  cfg_word #(.WIDTH(16)) u_pillar_step (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_PILLAR_STEP),
    .d         (write_data),
    .q         (shadow.pillar_step)
  );

  cfg_word #(.WIDTH(11)) u_image_width (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_IMAGE_WIDTH),
    .d         (write_data[10:0]),
    .q         (shadow.image_width)
  );

  cfg_word #(.WIDTH(11)) u_image_height (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_IMAGE_HEIGHT),
    .d         (write_data[10:0]),
    .q         (shadow.image_height)
  );

  cfg_word #(.WIDTH(16)) u_depth_min (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_DEPTH_MIN),
    .d         (write_data),
    .q         (shadow.depth_min)
  );

  cfg_word #(.WIDTH(16)) u_depth_max (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_DEPTH_MAX),
    .d         (write_data),
    .q         (shadow.depth_max)
  );

  cfg_word #(.WIDTH(7)) u_self_test (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .enable    (write_shadow && address_q == ADDRESS_SELF_TEST),
    .d         (write_data[6:0]),
    .q         (shadow.self_test)
  );

  // The camera enable is the one shadow register with a reset, so that a
  // host that never writes 0x59 sees every camera enabled. It is a plain
  // flop register, which needs no clock gate of its own. Its reset waits
  // until the commit request has been low for a cycle, so that a core copy
  // still under a falling request never samples it while it changes.
  logic [CAMERAS-1:0] shadow_camera_enable_q;
  logic               request_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !request_q) begin
      shadow_camera_enable_q <= '1;
    end else if (write_shadow && address_q == ADDRESS_CAMERA_ENABLE) begin
      shadow_camera_enable_q <= write_data[CAMERAS-1:0];
    end
  end

  // Register read
  always_comb begin
    read_value = '0;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      for (int entry = 0; entry < 12; entry++) begin
        if (address_q == 8'(12 * camera + entry)) begin
          read_value = shadow.matrix[camera][entry];
        end
      end
      if (address_q == ADDRESS_BANK_MASK + 8'(camera)) begin
        read_value = 16'(shadow.bank_mask[camera]);
      end
    end
    case (address_q)
      ADDRESS_ORIGIN_X:      read_value = shadow.origin_x;
      ADDRESS_ORIGIN_Y:      read_value = shadow.origin_y;
      ADDRESS_GRID_SHIFT:    read_value = 16'(shadow.grid_shift);
      ADDRESS_PILLAR_STEP:   read_value = shadow.pillar_step;
      ADDRESS_IMAGE_WIDTH:   read_value = 16'(shadow.image_width);
      ADDRESS_IMAGE_HEIGHT:  read_value = 16'(shadow.image_height);
      ADDRESS_DEPTH_MIN:     read_value = shadow.depth_min;
      ADDRESS_DEPTH_MAX:     read_value = shadow.depth_max;
      ADDRESS_SELF_TEST:     read_value = 16'(shadow.self_test);
      ADDRESS_CAMERA_ENABLE: read_value = 16'(shadow_camera_enable_q);
      default:               ;
    endcase
  end

  // ==========================================================================
  // Commit request (ring_clk)
  // ==========================================================================

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_COLLECT,
    COMMIT_REQUEST,
    COMMIT_RELEASE,
    COMMIT_FORWARD
  } commit_state_t;

  commit_state_t commit_state_q;
  logic          ack_seen;
  logic          withhold;
  logic          inject;
  logic [1:0]    inject_position_q;
  logic [7:0]    inject_data;
  logic          skid_valid_q;

  // A commit packet is taken in whole and kept out of the output buffer.
  // The request rises once its last byte is in, and the packet leaves once
  // the acknowledge has risen and fallen again. Input stops from its last
  // byte on, so no shadow register changes under a pending copy.
  assign withhold = commit_arrives | (commit_state_q == COMMIT_COLLECT);
  assign inject   = (commit_state_q == COMMIT_FORWARD) & ~skid_valid_q;

  always_comb begin
    case (inject_position_q)
      2'd0:    inject_data = COMMIT_BYTE;
      2'd1:    inject_data = address_q;
      2'd2:    inject_data = data_low_q;
      default: inject_data = data_high_q;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_state_q <= COMMIT_IDLE;
      request_q      <= 1'b0;
    end else begin
      case (commit_state_q)
        COMMIT_IDLE: begin
          if (commit_arrives) begin
            commit_state_q <= COMMIT_COLLECT;
          end
        end
        COMMIT_COLLECT: begin
          if (in_take && position_q == 2'd3) begin
            commit_state_q <= COMMIT_REQUEST;
          end
        end
        COMMIT_REQUEST: begin
          if (!request_q && !ack_seen) begin
            request_q <= 1'b1;
          end else if (request_q && ack_seen) begin
            request_q      <= 1'b0;
            commit_state_q <= COMMIT_RELEASE;
          end
        end
        COMMIT_RELEASE: begin
          if (!ack_seen) begin
            commit_state_q <= COMMIT_FORWARD;
          end
        end
        default: begin
          if (inject && inject_position_q == 2'd3) begin
            commit_state_q <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      inject_position_q <= '0;
    end else if (inject) begin
      inject_position_q <= inject_position_q + 2'd1;
    end
  end

  // ==========================================================================
  // Output buffer (ring_clk)
  // ==========================================================================

  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic [7:0] skid_data_q;
  logic       push;
  logic [7:0] push_data;
  logic       pop;

  assign push      = (in_take & ~withhold) | inject;
  assign push_data = inject ? inject_data : forward_data;
  assign pop       = out_valid_q & ring_out_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (!out_valid_q || pop) begin
      out_valid_q  <= skid_valid_q | push;
      skid_valid_q <= 1'b0;
    end else if (push) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!out_valid_q || pop) begin
      out_data_q <= skid_valid_q ? skid_data_q : push_data;
    end else if (push) begin
      skid_data_q <= push_data;
    end
  end

  assign ring_in_ready  = ring_rst_n & ~skid_valid_q & (commit_state_q <= COMMIT_COLLECT);
  assign ring_out_valid = ring_rst_n & out_valid_q;
  assign ring_out_data  = out_data_q;

  // ==========================================================================
  // Commit acknowledge (core_clk)
  // ==========================================================================

  logic request_seen;
  logic ack_q;
  logic configured_q;
  logic copy;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_seen)
  );

  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  assign copy = core_rst_n & request_seen & ~ack_q & commit_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q        <= 1'b0;
      configured_q <= 1'b0;
    end else begin
      if (copy) begin
        ack_q        <= 1'b1;
        configured_q <= 1'b1;
      end else if (!request_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign commit_request = request_seen & ~ack_q;
  assign configured     = configured_q;

  // ==========================================================================
  // Active configuration (core_clk, no reset)
  // ==========================================================================

  // The shadow is stable while the synchronized request is high, and the
  // copy is enabled only then. The camera enable takes the word's top bits,
  // so that the bits of release 1.0 keep their positions.
  for (genvar camera = 0; camera < CAMERAS; camera++) begin : gen_active_camera

    cfg_word #(.WIDTH(12 * 16 + 4)) u_camera (
      .clk       (core_clk),
      .test_mode (test_mode),
      .enable    (copy),
      .d         ({shadow.matrix[camera], shadow.bank_mask[camera]}),
      .q         ({cfg.matrix[camera], cfg.bank_mask[camera]})
    );

  end

  cfg_word #(.WIDTH(CAMERAS + 16 + 16 + 4 + 16 + 11 + 11 + 16 + 16 + 7)) u_geometry (
    .clk       (core_clk),
    .test_mode (test_mode),
    .enable    (copy),
    .d         ({shadow_camera_enable_q,
                 shadow.origin_x, shadow.origin_y, shadow.grid_shift, shadow.pillar_step,
                 shadow.image_width, shadow.image_height, shadow.depth_min, shadow.depth_max,
                 shadow.self_test}),
    .q         ({camera_enable,
                 cfg.origin_x, cfg.origin_y, cfg.grid_shift, cfg.pillar_step,
                 cfg.image_width, cfg.image_height, cfg.depth_min, cfg.depth_max,
                 cfg.self_test})
  );

endmodule
