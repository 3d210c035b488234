// ============================================================================
// reset_x_top.sv: four-state reset check of bev_gather
// ============================================================================

module reset_x_top;

  timeunit 1ps;
  timeprecision 100fs;

  localparam real CORE_HALF    = 471.5;
  localparam real RING_HALF    = 2500.0;
  localparam int  RESET_EDGES  = 4;
  localparam int  RUN_CYCLES   = 50;

  // Each domain leaves reset at the second edge that samples its pin high,
  // behind the two-stage synchronizer.
  localparam int  LEAVE_EDGES  = 2;
  localparam int  RING_JUDGED  = int'($floor(RUN_CYCLES * CORE_HALF / RING_HALF)) - LEAVE_EDGES;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  int core_low_edges  = 0;
  int core_high_edges = 0;
  int ring_low_edges  = 0;
  int ring_high_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_high_edges <= core_high_edges + 1;
    end else begin
      core_low_edges <= core_low_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_high_edges <= ring_high_edges + 1;
    end else begin
      ring_low_edges <= ring_low_edges + 1;
    end
  end

  // Each pin is released just after the edge of its own clock that samples
  // it low for the last time.
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_EDGES) @(posedge ring_clk);
    #(RING_HALF / 2);
    ring_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Unit at idle
  // --------------------------------------------------------------------------

  logic         cell_in_ready;
  logic         bev_out_valid;
  logic [127:0] bev_out_data;
  logic         tile_req_valid;
  logic [31:0]  tile_req_data;
  logic         tile_fill_ready;
  logic         alarm_p;
  logic         alarm_n;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [31:0]  scan_out;

  bev_gather dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .cell_in_valid   (1'b0),
    .cell_in_ready   (cell_in_ready),
    .cell_in_data    (64'd0),
    .bev_out_valid   (bev_out_valid),
    .bev_out_ready   (1'b1),
    .bev_out_data    (bev_out_data),
    .tile_req_valid  (tile_req_valid),
    .tile_req_ready  (1'b1),
    .tile_req_data   (tile_req_data),
    .tile_fill_valid (1'b0),
    .tile_fill_ready (tile_fill_ready),
    .tile_fill_data  (256'd0),
    .tile_fill_tag   (12'd0),
    .tile_fill_last  (1'b0),
    .alarm_p         (alarm_p),
    .alarm_n         (alarm_n),
    .ring_in_valid   (1'b0),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (1'b1),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic [5:0] core_controls;
  logic [1:0] ring_controls;

  assign core_controls = {cell_in_ready, bev_out_valid, tile_req_valid, tile_fill_ready, alarm_p, alarm_n};
  assign ring_controls = {ring_in_ready, ring_out_valid};

  // Judged from the edge at which the domain leaves reset
  logic core_judged;
  logic ring_judged;

  assign core_judged = core_low_edges >= RESET_EDGES && core_high_edges + 1 >= LEAVE_EDGES;
  assign ring_judged = ring_low_edges >= RESET_EDGES && ring_high_edges + 1 >= LEAVE_EDGES;

  int core_judged_edges  = 0;
  int ring_judged_edges  = 0;
  int core_unknown_edges = 0;
  int ring_unknown_edges = 0;

  always @(posedge core_clk) begin
    if (core_judged) begin
      core_judged_edges <= core_judged_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_judged) begin
      ring_judged_edges <= ring_judged_edges + 1;
    end
  end

  assert property (@(posedge core_clk) core_judged |-> !$isunknown(core_controls))
    else begin
      core_unknown_edges++;
      $error("reset-x: at %t cell_in_ready %b bev_out_valid %b tile_req_valid %b tile_fill_ready %b alarm_p %b alarm_n %b",
             $realtime, $sampled(cell_in_ready), $sampled(bev_out_valid), $sampled(tile_req_valid),
             $sampled(tile_fill_ready), $sampled(alarm_p), $sampled(alarm_n));
    end

  assert property (@(posedge ring_clk) ring_judged |-> !$isunknown(ring_controls))
    else begin
      ring_unknown_edges++;
      $error("reset-x: at %t ring_in_ready %b ring_out_valid %b",
             $realtime, $sampled(ring_in_ready), $sampled(ring_out_valid));
    end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-12, 1, " ps", 0);
    wait (core_rst_n && ring_rst_n);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;
    if (core_judged_edges < RUN_CYCLES || ring_judged_edges < RING_JUDGED) begin
      $error("reset-x: FAIL, bev_gather, only %0d core and %0d ring edges judged",
             core_judged_edges, ring_judged_edges);
    end else if (core_unknown_edges > 0 || ring_unknown_edges > 0) begin
      $error("reset-x: FAIL, bev_gather, %0d of %0d core and %0d of %0d ring edges with an unknown control output",
             core_unknown_edges, core_judged_edges, ring_unknown_edges, ring_judged_edges);
    end else begin
      $display("reset-x: pass, bev_gather, %0d core and %0d ring edges judged, no control output unknown",
               core_judged_edges, ring_judged_edges);
    end
    $finish;
  end

endmodule
