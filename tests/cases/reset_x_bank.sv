// ============================================================================
// reset_x_bank.sv: four-state reset check of bev_bank
// ============================================================================

module reset_x_bank;

  timeunit 1ps;
  timeprecision 100fs;

  localparam real CORE_HALF    = 471.5;
  localparam int  RESET_EDGES  = 4;
  localparam int  RUN_CYCLES   = 50;

  // The bank's reset pin feeds one register, so the bank leaves reset at
  // the first edge that samples the pin high.
  localparam int  LEAVE_EDGES  = 1;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  int core_low_edges  = 0;
  int core_high_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_high_edges <= core_high_edges + 1;
    end else begin
      core_low_edges <= core_low_edges + 1;
    end
  end

  // Released just after the edge that samples it low for the last time
  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    #(CORE_HALF / 2);
    core_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Bank at idle
  // --------------------------------------------------------------------------

  logic         ret_valid;
  logic [4:0]   ret_tag;
  logic [255:0] ret_data;
  logic [3:0]   scan_out;

  bev_bank dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (1'b0),
    .req_slot    (2'd0),
    .req_pixel_x (4'd0),
    .req_pixel_y (4'd0),
    .req_frac_x  (6'd0),
    .req_frac_y  (6'd0),
    .req_tag     (5'd0),
    .fill_valid  (1'b0),
    .fill_slot   (2'd0),
    .fill_beat   (7'd0),
    .fill_data   (256'd0),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_data    (ret_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Judged from the edge at which the bank leaves reset
  logic judged;
  int   judged_edges  = 0;
  int   unknown_edges = 0;

  assign judged = core_low_edges >= RESET_EDGES && core_high_edges + 1 >= LEAVE_EDGES;

  always @(posedge core_clk) begin
    if (judged) begin
      judged_edges <= judged_edges + 1;
    end
  end

  assert property (@(posedge core_clk) judged |-> !$isunknown(ret_valid))
    else begin
      unknown_edges++;
      $error("reset-x: ret_valid is %b at %t", $sampled(ret_valid), $realtime);
    end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-12, 1, " ps", 0);
    wait (core_rst_n);
    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;
    if (judged_edges < RUN_CYCLES) begin
      $error("reset-x: FAIL, bev_bank, only %0d core edges judged", judged_edges);
    end else if (unknown_edges > 0) begin
      $error("reset-x: FAIL, bev_bank, %0d of %0d core edges with an unknown control output",
             unknown_edges, judged_edges);
    end else begin
      $display("reset-x: pass, bev_bank, %0d core edges judged, no control output unknown", judged_edges);
    end
    $finish;
  end

endmodule
