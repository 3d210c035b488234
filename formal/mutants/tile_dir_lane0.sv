// ============================================================================
// tile_dir_lane0.sv: empty lane-0 commit stage property of tile_dir
// ============================================================================

module tile_dir_lane0 #(
  parameter int MIN_RESET   = 2,
  parameter int FIRST_RESET = MIN_RESET
) (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  bev_pkg::config_t               cfg,
  input  logic [1:0]                     sample_valid,
  input  bev_pkg::sample_t [1:0]         sample,
  input  logic                           flush_valid,
  input  logic                           flush_frame,
  input  logic                           tile_req_ready,
  input  logic [7:0]                     epoch,
  input  logic                           land_valid,
  input  logic [3:0]                     land_slot,
  input  logic [1:0]                     point_ready,
  input  logic [bev_pkg::SLOTS-1:0]      region_full,
  input  logic [1:0]                     issue_valid,
  input  logic [1:0][3:0]                issue_slot
);

  tile_dir #(
    .LANES (2)
  ) u_dir (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_ready    (),
    .outside_valid   (),
    .outside_context (),
    .flush_valid     (flush_valid),
    .flush_frame     (flush_frame),
    .flush_done      (),
    .lookup_idle     (),
    .tile_req_valid  (),
    .tile_req_ready  (tile_req_ready),
    .tile_req_data   (),
    .epoch           (epoch),
    .slot_pending    (),
    .slot_resident   (),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .point_valid     (),
    .point_request   (),
    .point_ready     (point_ready),
    .park_valid      (),
    .park_request    (),
    .region_full     (region_full),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot)
  );

  // --------------------------------------------------------------------------
  // Reset length
  // --------------------------------------------------------------------------

  // The start state is arbitrary, so the property holds from the first
  // reset on, as the interface specification requires one at power-up.
  logic reset_seen = 1'b0;
  logic released   = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      released <= 1'b1;
    end
  end

  // rst_n is the core reset pin behind its two-flop synchronizer, so it is
  // low for as many cycles as the pin is sampled low. The interface
  // specification (section 2.1) asks 4 cycles of the pin, which leaves at
  // least 3 when the pin changes inside the capture window. The proof
  // asks 2 of every reset, counted from the first cycle of the trace, so
  // a reset there can't claim cycles before the trace.
  logic [1:0] low_cycles = 2'd0;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  always_comb begin
    if (low_cycles != 2'd0 && 32'(low_cycles) < (released ? MIN_RESET : FIRST_RESET)) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Property
  // --------------------------------------------------------------------------

  // The mutant's commit_now[0] differs only where commit_valid[0] is 0, and
  // commit_now reaches the tables only ANDed with commit_one_hot[0]. While
  // rst_n is low the tables are cleared, so they need it only with rst_n 1.
  always_comb begin
    if (reset_seen && rst_n && !u_dir.commit_valid[0]) begin
      lane0_empty_holds_nothing: assert (u_dir.commit_one_hot[0] == '0 && !u_dir.commit_allocate[0]);
    end
  end

endmodule
