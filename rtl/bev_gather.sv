// ============================================================================
// bev_gather.sv: bird's-eye-view feature gather unit, top level
// ============================================================================

module bev_gather #(
  parameter int LANES = 2
) (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             ring_clk,
  input  logic                             ring_rst_n,
  input  logic                             cell_in_valid,
  output logic                             cell_in_ready,
  input  logic [63:0]                      cell_in_data,
  output logic                             bev_out_valid,
  input  logic                             bev_out_ready,
  output logic [127:0]                     bev_out_data,
  output logic                             tile_req_valid,
  input  logic                             tile_req_ready,
  output logic [31:0]                      tile_req_data,
  input  logic                             tile_fill_valid,
  output logic                             tile_fill_ready,
  input  logic [255:0]                     tile_fill_data,
  input  logic [11:0]                      tile_fill_tag,
  input  logic                             tile_fill_last,
  output logic                             alarm_p,
  output logic                             alarm_n,
  input  logic                             ring_in_valid,
  output logic                             ring_in_ready,
  input  logic [7:0]                       ring_in_data,
  output logic                             ring_out_valid,
  input  logic                             ring_out_ready,
  output logic [7:0]                       ring_out_data,
  input  logic                             scan_en,
  input  logic                             test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [bev_pkg::SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [bev_pkg::SCAN_CHAINS-1:0]  scan_out
);

  import bev_pkg::*;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // Each bank takes its reset from a register of its own, which is placed
  // near the bank's pins. The register copies the synchronized reset, so an
  // unknown reset stays unknown in simulation rather than releasing a bank.
  logic [BANKS-1:0] bank_reset_n_q;

  always_ff @(posedge core_clk) begin
    bank_reset_n_q <= {BANKS{core_reset_n}};
  end

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  config_t            cfg;
  logic [CAMERAS-1:0] camera_enable;
  logic               configured;
  logic               commit_request;
  logic               front_idle;
  logic               pipe_idle;

  cfg_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .test_mode      (test_mode),
    .cfg            (cfg),
    .camera_enable  (camera_enable),
    .configured     (configured),
    .commit_request (commit_request),
    .commit_ok      (front_idle & pipe_idle)
  );

  // ==========================================================================
  // Cell front end
  // ==========================================================================

  logic                 flush_valid;
  logic                 flush_frame;
  logic                 flush_done;
  logic                 context_free;
  logic [2:0]           context_next;
  logic                 context_alloc;
  logic [5:0]           context_points;
  logic [LANES-1:0]     point_valid;
  point_t [LANES-1:0]   point;
  logic [LANES-1:0]     point_ready;

  cell_front #(
    .LANES (LANES)
  ) u_front (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .cell_in_valid  (cell_in_valid),
    .cell_in_ready  (cell_in_ready),
    .cell_in_data   (cell_in_data),
    .cfg            (cfg),
    .camera_enable  (camera_enable),
    .configured     (configured),
    .commit_request (commit_request),
    .front_idle     (front_idle),
    .pipe_idle      (pipe_idle),
    .flush_valid    (flush_valid),
    .flush_frame    (flush_frame),
    .flush_done     (flush_done),
    .context_free   (context_free),
    .context_next   (context_next),
    .context_alloc  (context_alloc),
    .context_points (context_points),
    .point_valid    (point_valid),
    .point          (point),
    .point_ready    (point_ready)
  );

  // ==========================================================================
  // Projection lanes and residue check
  // ==========================================================================

  logic [LANES-1:0]                    sample_valid;
  sample_t [LANES-1:0]                 sample;
  logic [LANES-1:0]                    sample_ready;
  logic [LANES-1:0][2*MULTS-1:0][1:0]  residue_rails;
  logic [LANES-1:0]                    lane_idle;
  logic                                lookup_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane

    proj_lane #(
      .LANE (lane)
    ) u_proj (
      .core_clk      (core_clk),
      .rst_n         (core_reset_n),
      .test_mode     (test_mode),
      .cfg           (cfg),
      .in_valid      (point_valid[lane]),
      .in_ready      (point_ready[lane]),
      .in_point      (point[lane]),
      .idle          (lane_idle[lane]),
      .out_valid     (sample_valid[lane]),
      .out_ready     (sample_ready[lane]),
      .out_sample    (sample[lane]),
      .residue_rails (residue_rails[lane])
    );

  end

  assign pipe_idle = (&lane_idle) & lookup_idle;

  residue_check #(
    .LANES (LANES)
  ) u_residue (
    .core_clk (core_clk),
    .rst_n    (core_reset_n),
    .rails    (residue_rails),
    .alarm_p  (alarm_p),
    .alarm_n  (alarm_n)
  );

  // ==========================================================================
  // Tile cache
  // ==========================================================================

  logic [LANES-1:0]       outside_valid;
  logic [LANES-1:0][2:0]  outside_context;
  logic [7:0]             epoch;
  logic [SLOTS-1:0]       slot_pending;
  logic [SLOTS-1:0]       slot_resident;
  logic                   land_valid;
  logic [3:0]             land_slot;
  logic [LANES-1:0]       request_valid;
  request_t [LANES-1:0]   request;
  logic [LANES-1:0]       request_ready;
  logic [LANES-1:0]       park_valid;
  request_t [LANES-1:0]   park_request;
  logic [SLOTS-1:0]       region_full;
  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0][3:0]  issue_slot;
  logic                   replay_valid;
  request_t               replay_request;
  logic                   replay_taken;
  logic [BANKS-1:0]       beat_valid;
  logic [1:0]             beat_slot;
  logic [6:0]             beat_index;
  logic [255:0]           beat_data;

  tile_dir #(
    .LANES (LANES)
  ) u_tile_dir (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .cfg             (cfg),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_ready    (sample_ready),
    .outside_valid   (outside_valid),
    .outside_context (outside_context),
    .flush_valid     (flush_valid),
    .flush_frame     (flush_frame),
    .flush_done      (flush_done),
    .lookup_idle     (lookup_idle),
    .tile_req_valid  (tile_req_valid),
    .tile_req_ready  (tile_req_ready),
    .tile_req_data   (tile_req_data),
    .epoch           (epoch),
    .slot_pending    (slot_pending),
    .slot_resident   (slot_resident),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .point_valid     (request_valid),
    .point_request   (request),
    .point_ready     (request_ready),
    .park_valid      (park_valid),
    .park_request    (park_request),
    .region_full     (region_full),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot)
  );

  fill_ctrl u_fill (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .tile_fill_valid (tile_fill_valid),
    .tile_fill_ready (tile_fill_ready),
    .tile_fill_data  (tile_fill_data),
    .tile_fill_tag   (tile_fill_tag),
    .tile_fill_last  (tile_fill_last),
    .epoch           (epoch),
    .slot_pending    (slot_pending),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .beat_valid      (beat_valid),
    .beat_slot       (beat_slot),
    .beat_index      (beat_index),
    .beat_data       (beat_data)
  );

  park_store #(
    .LANES (LANES)
  ) u_park (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .park_valid     (park_valid),
    .park_request   (park_request),
    .region_full    (region_full),
    .slot_resident  (slot_resident),
    .replay_valid   (replay_valid),
    .replay_request (replay_request),
    .replay_taken   (replay_taken)
  );

  // ==========================================================================
  // Crossbar and banks
  // ==========================================================================

  logic [BANKS-1:0]               bank_req_valid;
  logic [BANKS-1:0][1:0]          bank_req_slot;
  logic [BANKS-1:0][3:0]          bank_req_pixel_x;
  logic [BANKS-1:0][3:0]          bank_req_pixel_y;
  logic [BANKS-1:0][5:0]          bank_req_frac_x;
  logic [BANKS-1:0][5:0]          bank_req_frac_y;
  logic [BANKS-1:0][TAG_W-1:0]    bank_req_tag;
  logic [BANKS-1:0]               bank_fill_valid;
  logic [1:0]                     bank_fill_slot;
  logic [6:0]                     bank_fill_beat;
  logic [BEAT_W-1:0]              bank_fill_data;
  logic [BANKS-1:0]               bank_ret_valid;
  logic [BANKS-1:0][TAG_W-1:0]    bank_ret_tag;
  logic [BANKS-1:0][RETURN_W-1:0] bank_ret_data;
  logic [LANES-1:0]               return_valid;
  logic [LANES-1:0][2:0]          return_context;
  logic [LANES-1:0][255:0]        return_data;

  xbar #(
    .LANES (LANES)
  ) u_xbar (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .point_valid    (request_valid),
    .point_request  (request),
    .point_ready    (request_ready),
    .replay_valid   (replay_valid),
    .replay_request (replay_request),
    .replay_taken   (replay_taken),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .req_valid      (bank_req_valid),
    .req_slot       (bank_req_slot),
    .req_pixel_x    (bank_req_pixel_x),
    .req_pixel_y    (bank_req_pixel_y),
    .req_frac_x     (bank_req_frac_x),
    .req_frac_y     (bank_req_frac_y),
    .req_tag        (bank_req_tag),
    .fill_valid     (bank_fill_valid),
    .fill_slot      (bank_fill_slot),
    .fill_beat      (bank_fill_beat),
    .fill_data      (bank_fill_data),
    .ret_valid      (bank_ret_valid),
    .ret_tag        (bank_ret_tag),
    .ret_data       (bank_ret_data),
    .return_valid   (return_valid),
    .return_context (return_context),
    .return_data    (return_data)
  );

  bev_bank u_bank0 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n_q[0]),
    .req_valid   (bank_req_valid[0]),
    .req_slot    (bank_req_slot[0]),
    .req_pixel_x (bank_req_pixel_x[0]),
    .req_pixel_y (bank_req_pixel_y[0]),
    .req_frac_x  (bank_req_frac_x[0]),
    .req_frac_y  (bank_req_frac_y[0]),
    .req_tag     (bank_req_tag[0]),
    .fill_valid  (bank_fill_valid[0]),
    .fill_slot   (bank_fill_slot),
    .fill_beat   (bank_fill_beat),
    .fill_data   (bank_fill_data),
    .ret_valid   (bank_ret_valid[0]),
    .ret_tag     (bank_ret_tag[0]),
    .ret_data    (bank_ret_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  bev_bank u_bank1 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n_q[1]),
    .req_valid   (bank_req_valid[1]),
    .req_slot    (bank_req_slot[1]),
    .req_pixel_x (bank_req_pixel_x[1]),
    .req_pixel_y (bank_req_pixel_y[1]),
    .req_frac_x  (bank_req_frac_x[1]),
    .req_frac_y  (bank_req_frac_y[1]),
    .req_tag     (bank_req_tag[1]),
    .fill_valid  (bank_fill_valid[1]),
    .fill_slot   (bank_fill_slot),
    .fill_beat   (bank_fill_beat),
    .fill_data   (bank_fill_data),
    .ret_valid   (bank_ret_valid[1]),
    .ret_tag     (bank_ret_tag[1]),
    .ret_data    (bank_ret_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  bev_bank u_bank2 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n_q[2]),
    .req_valid   (bank_req_valid[2]),
    .req_slot    (bank_req_slot[2]),
    .req_pixel_x (bank_req_pixel_x[2]),
    .req_pixel_y (bank_req_pixel_y[2]),
    .req_frac_x  (bank_req_frac_x[2]),
    .req_frac_y  (bank_req_frac_y[2]),
    .req_tag     (bank_req_tag[2]),
    .fill_valid  (bank_fill_valid[2]),
    .fill_slot   (bank_fill_slot),
    .fill_beat   (bank_fill_beat),
    .fill_data   (bank_fill_data),
    .ret_valid   (bank_ret_valid[2]),
    .ret_tag     (bank_ret_tag[2]),
    .ret_data    (bank_ret_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  bev_bank u_bank3 (
    .core_clk    (core_clk),
    .core_rst_n  (bank_reset_n_q[3]),
    .req_valid   (bank_req_valid[3]),
    .req_slot    (bank_req_slot[3]),
    .req_pixel_x (bank_req_pixel_x[3]),
    .req_pixel_y (bank_req_pixel_y[3]),
    .req_frac_x  (bank_req_frac_x[3]),
    .req_frac_y  (bank_req_frac_y[3]),
    .req_tag     (bank_req_tag[3]),
    .fill_valid  (bank_fill_valid[3]),
    .fill_slot   (bank_fill_slot),
    .fill_beat   (bank_fill_beat),
    .fill_data   (bank_fill_data),
    .ret_valid   (bank_ret_valid[3]),
    .ret_tag     (bank_ret_tag[3]),
    .ret_data    (bank_ret_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  accum #(
    .LANES (LANES)
  ) u_accum (
    .core_clk        (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .context_free    (context_free),
    .context_next    (context_next),
    .context_alloc   (context_alloc),
    .context_points  (context_points),
    .outside_valid   (outside_valid),
    .outside_context (outside_context),
    .return_valid    (return_valid),
    .return_context  (return_context),
    .return_data     (return_data),
    .bev_out_valid   (bev_out_valid),
    .bev_out_ready   (bev_out_ready),
    .bev_out_data    (bev_out_data)
  );

endmodule
