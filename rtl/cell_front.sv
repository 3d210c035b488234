// ============================================================================
// cell_front.sv: cell intake and pillar point stepping
// ============================================================================

module cell_front #(
  parameter int LANES = 2
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        cell_in_valid,
  output logic                        cell_in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                 cell_in_data,
  input  bev_pkg::config_t            cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [bev_pkg::CAMERAS-1:0] camera_enable,
  input  logic                        configured,
  input  logic                        commit_request,
  output logic                        front_idle,
  input  logic                        pipe_idle,
  output logic                        flush_valid,
  output logic                        flush_frame,
  input  logic                        flush_done,
  input  logic                        context_free,
  input  logic [2:0]                  context_next,
  output logic                        context_alloc,
  output logic [5:0]                  context_points,
  output logic [LANES-1:0]            point_valid,
  output bev_pkg::point_t [LANES-1:0] point,
  input  logic [LANES-1:0]            point_ready
);

  import bev_pkg::*;

  localparam logic [2:0] LAST_POINT = 3'(POINTS - 1);

  // ==========================================================================
  // Cell intake
  // ==========================================================================

  // The ready is a flop, so it is set a cycle ahead for the word that waits
  // on the port, whose sender holds it until the transfer. A word is taken
  // only into an empty holding register, and a word of the other frame
  // parity only once its flush has completed. The held cell then waits for
  // the lanes and a context. The mask is held with its disabled cameras
  // cleared, so the lane split, the camera count and a cell with no camera
  // all see the enabled cameras alone.
  logic               ready_q;
  logic               held_q;
  logic [9:0]         held_grid_x_q;
  logic [9:0]         held_grid_y_q;
  logic [15:0]        held_ground_z_q;
  logic [CAMERAS-1:0] held_mask_q;
  logic               held_frame_q;

  logic take;
  logic dispatch;
  logic held_next;
  logic frame_change;

  assign cell_in_ready = ready_q & rst_n;
  assign take          = cell_in_valid & cell_in_ready;
  assign held_next     = take | (held_q & ~dispatch);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      held_q  <= 1'b0;
    end else begin
      ready_q <= cell_in_valid & ~held_next & ~frame_change & configured & ~commit_request;
      held_q  <= held_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      held_grid_x_q   <= cell_in_data[9:0];
      held_grid_y_q   <= cell_in_data[19:10];
      held_ground_z_q <= cell_in_data[35:20];
      held_mask_q     <= cell_in_data[41:36] & camera_enable;
      held_frame_q    <= cell_in_data[42];
    end
  end

  // ==========================================================================
  // Camera split between lanes
  // ==========================================================================

  logic [LANES-1:0][CAMERAS-1:0] lane_mask;
  logic [2:0]                    camera_count;

  always_comb begin
    lane_mask    = '0;
    camera_count = '0;
    for (int camera = 0; camera < CAMERAS; camera++) begin
      if (held_mask_q[camera]) begin
        lane_mask[int'(camera_count) % LANES][camera] = 1'b1;
        camera_count = camera_count + 3'd1;
      end
    end
  end

  function automatic logic [2:0] lowest_camera(input logic [CAMERAS-1:0] mask);
    lowest_camera = '0;
    for (int camera = CAMERAS - 1; camera >= 0; camera--) begin
      if (mask[camera]) begin
        lowest_camera = 3'(camera);
      end
    end
  endfunction

  function automatic logic [CAMERAS-1:0] without_lowest(input logic [CAMERAS-1:0] mask);
    without_lowest = mask & (mask - CAMERAS'(1));
  endfunction

  // ==========================================================================
  // Frame parity flush
  // ==========================================================================

  // The flush waits until every point of the accepted cells has passed the
  // lookup. The first cell after a reset needs none, since every slot is
  // invalid then.
  logic last_frame_q;
  logic last_frame_known_q;
  logic flush_valid_q;
  logic flush_frame_q;
  logic lanes_empty;

  logic [LANES-1:0] lane_valid_q;

  assign frame_change = last_frame_known_q & (cell_in_data[42] != last_frame_q);
  assign lanes_empty  = ~|lane_valid_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_valid_q      <= 1'b0;
      flush_frame_q      <= 1'b0;
      last_frame_q       <= 1'b0;
      last_frame_known_q <= 1'b0;
    end else begin
      if (flush_valid_q && flush_done) begin
        flush_valid_q <= 1'b0;
        last_frame_q  <= flush_frame_q;
      end else if (cell_in_valid && frame_change && !flush_valid_q && !held_q && lanes_empty && pipe_idle) begin
        flush_valid_q <= 1'b1;
        flush_frame_q <= cell_in_data[42];
      end
      if (take) begin
        last_frame_q       <= cell_in_data[42];
        last_frame_known_q <= 1'b1;
      end
    end
  end

  assign flush_valid = flush_valid_q;
  assign flush_frame = flush_frame_q;

  // ==========================================================================
  // Dispatch to the lanes
  // ==========================================================================

  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_step;

  logic [LANES-1:0][2:0]         lane_camera_q;
  logic [LANES-1:0][2:0]         lane_k_q;
  logic [LANES-1:0][CAMERAS-1:0] lane_pending_q;
  logic [LANES-1:0][15:0]        lane_z_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_done
    assign lane_step[lane] = lane_valid_q[lane] & point_ready[lane];
    assign lane_last[lane] = (lane_k_q[lane] == LAST_POINT) & (lane_pending_q[lane] == '0);
    assign lane_done[lane] = ~lane_valid_q[lane] | (lane_last[lane] & point_ready[lane]);
  end

  // A cell leaves the holding register in the cycle that the lanes take the
  // last point of the previous one, so back-to-back cells leave no gap.
  assign dispatch = held_q & (&lane_done) & context_free;

  assign context_alloc  = dispatch;
  assign context_points = 6'(int'(camera_count) * POINTS);

  assign front_idle = ~ready_q & ~held_q & lanes_empty & ~flush_valid_q;

  // ==========================================================================
  // Cell registers shared by the lanes
  // ==========================================================================

  logic [15:0] grid_x_scaled;
  logic [15:0] grid_y_scaled;
  logic [15:0] cell_x_q;
  logic [15:0] cell_y_q;
  logic [15:0] cell_ground_z_q;
  logic [2:0]  cell_context_q;
  logic        cell_frame_q;

  assign grid_x_scaled = 16'(held_grid_x_q) << cfg.grid_shift;
  assign grid_y_scaled = 16'(held_grid_y_q) << cfg.grid_shift;

  always_ff @(posedge core_clk) begin
    if (dispatch) begin
      cell_x_q        <= cfg.origin_x + grid_x_scaled;
      cell_y_q        <= cfg.origin_y + grid_y_scaled;
      cell_ground_z_q <= held_ground_z_q;
      cell_context_q  <= context_next;
      cell_frame_q    <= held_frame_q;
    end
  end

  // ==========================================================================
  // Point stepping
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        lane_valid_q[lane]   <= 1'b0;
        lane_camera_q[lane]  <= '0;
        lane_k_q[lane]       <= '0;
        lane_pending_q[lane] <= '0;
      end else if (dispatch) begin
        lane_valid_q[lane]   <= |lane_mask[lane];
        lane_camera_q[lane]  <= lowest_camera(lane_mask[lane]);
        lane_k_q[lane]       <= '0;
        lane_pending_q[lane] <= without_lowest(lane_mask[lane]);
      end else if (lane_step[lane]) begin
        if (lane_k_q[lane] != LAST_POINT) begin
          lane_k_q[lane] <= lane_k_q[lane] + 3'd1;
        end else if (lane_pending_q[lane] != '0) begin
          lane_camera_q[lane]  <= lowest_camera(lane_pending_q[lane]);
          lane_k_q[lane]       <= '0;
          lane_pending_q[lane] <= without_lowest(lane_pending_q[lane]);
        end else begin
          lane_valid_q[lane] <= 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (dispatch) begin
        lane_z_q[lane] <= held_ground_z_q;
      end else if (lane_step[lane]) begin
        if (lane_k_q[lane] != LAST_POINT) begin
          lane_z_q[lane] <= lane_z_q[lane] + cfg.pillar_step;
        end else begin
          lane_z_q[lane] <= cell_ground_z_q;
        end
      end
    end

    assign point_valid[lane]        = lane_valid_q[lane];
    assign point[lane].camera       = lane_camera_q[lane];
    assign point[lane].cell_context = cell_context_q;
    assign point[lane].frame        = cell_frame_q;
    assign point[lane].x            = cell_x_q;
    assign point[lane].y            = cell_y_q;
    assign point[lane].z            = lane_z_q[lane];

  end

endmodule
