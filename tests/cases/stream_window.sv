// ============================================================================
// stream_window.sv: times of the workload's cell stream
// ============================================================================

module stream_window;

  timeunit 1ns;
  timeprecision 1ps;

  bev_gather_tb bench ();

  realtime stream_start;
  int      streams;

  // The bench records outputs only while it streams resident cells, and the
  // workload's stream is its first.
  always @(bench.record_outputs) begin
    if (bench.record_outputs) begin
      stream_start = $realtime;
    end else if (stream_start > 0.0 && streams == 0) begin
      streams = 1;
      $display("stream: from %0.3f ns to %0.3f ns", stream_start, $realtime);
    end
  end

  final begin
    if (streams == 0) $display("stream: none found");
  end

endmodule
