// ============================================================================
// tile_cache.sv: tile directory, fill, park store and crossbar
// ============================================================================

module tile_cache #(
  parameter int LANES = 2
) (
  input  logic                                   core_clk,
  input  logic                                   rst_n,
  input  bev_pkg::config_t                       cfg,
  input  logic [LANES-1:0]                       sample_valid,
  input  bev_pkg::sample_t [LANES-1:0]           sample,
  output logic [LANES-1:0]                       sample_ready,
  input  logic                                   flush_valid,
  input  logic                                   flush_frame,
  output logic                                   flush_done,
  output logic                                   lookup_idle,
  output logic [LANES-1:0]                       return_valid,
  output logic [LANES-1:0][2:0]                  return_context,
  output logic [LANES-1:0][255:0]                return_data,
  output logic [LANES-1:0]                       outside_valid,
  output logic [LANES-1:0][2:0]                  outside_context,
  output logic                                   tile_req_valid,
  input  logic                                   tile_req_ready,
  output logic [31:0]                            tile_req_data,
  input  logic                                   tile_fill_valid,
  output logic                                   tile_fill_ready,
  input  logic [255:0]                           tile_fill_data,
  input  logic [11:0]                            tile_fill_tag,
  input  logic                                   tile_fill_last,
  output logic [bev_pkg::BANKS-1:0]              req_valid,
  output logic [bev_pkg::BANKS-1:0][1:0]         req_slot,
  output logic [bev_pkg::BANKS-1:0][3:0]         req_pixel_x,
  output logic [bev_pkg::BANKS-1:0][3:0]         req_pixel_y,
  output logic [bev_pkg::BANKS-1:0][5:0]         req_frac_x,
  output logic [bev_pkg::BANKS-1:0][5:0]         req_frac_y,
  output logic [bev_pkg::BANKS-1:0][4:0]         req_tag,
  output logic [bev_pkg::BANKS-1:0]              fill_valid,
  output logic [1:0]                             fill_slot,
  output logic [6:0]                             fill_beat,
  output logic [255:0]                           fill_data,
  input  logic [bev_pkg::BANKS-1:0]              ret_valid,
  input  logic [bev_pkg::BANKS-1:0][4:0]         ret_tag,
  input  logic [bev_pkg::BANKS-1:0][255:0]       ret_data
);

  import bev_pkg::*;

  logic [7:0]                 epoch;
  logic [SLOTS-1:0]           slot_pending;
  logic [SLOTS-1:0]           slot_resident;
  logic                       land_valid;
  logic [3:0]                 land_slot;
  logic [LANES-1:0]           point_valid;
  request_t [LANES-1:0]       point_request;
  logic [LANES-1:0]           point_ready;
  logic [LANES-1:0]           park_valid;
  request_t [LANES-1:0]       park_request;
  logic [SLOTS-1:0]           region_full;
  logic [LANES-1:0]           issue_valid;
  logic [LANES-1:0][3:0]      issue_slot;
  logic                       replay_valid;
  request_t                   replay_request;
  logic                       replay_taken;
  logic [BANKS-1:0]           beat_valid;
  logic [1:0]                 beat_slot;
  logic [6:0]                 beat_index;
  logic [255:0]               beat_data;

  tile_dir #(
    .LANES (LANES)
  ) u_tile_dir (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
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
    .point_valid     (point_valid),
    .point_request   (point_request),
    .point_ready     (point_ready),
    .park_valid      (park_valid),
    .park_request    (park_request),
    .region_full     (region_full),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot)
  );

  fill_ctrl u_fill_ctrl (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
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
  ) u_park_store (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .park_valid     (park_valid),
    .park_request   (park_request),
    .region_full    (region_full),
    .slot_resident  (slot_resident),
    .replay_valid   (replay_valid),
    .replay_request (replay_request),
    .replay_taken   (replay_taken)
  );

  xbar #(
    .LANES (LANES)
  ) u_xbar (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .point_valid    (point_valid),
    .point_request  (point_request),
    .point_ready    (point_ready),
    .replay_valid   (replay_valid),
    .replay_request (replay_request),
    .replay_taken   (replay_taken),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .req_valid      (req_valid),
    .req_slot       (req_slot),
    .req_pixel_x    (req_pixel_x),
    .req_pixel_y    (req_pixel_y),
    .req_frac_x     (req_frac_x),
    .req_frac_y     (req_frac_y),
    .req_tag        (req_tag),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .return_valid   (return_valid),
    .return_context (return_context),
    .return_data    (return_data)
  );

endmodule
