// ============================================================================
// epoch_top.sv: fill epoch from several power-up values
// ============================================================================

module epoch_top;

  timeunit 1ps;
  timeprecision 100fs;

  import bev_tb_pkg::*;

  // Interface specification, section 11
  parameter int LATENCY_CYCLES = 8;

  localparam real CORE_HALF        = 471.5;
  localparam real RING_HALF        = 2500.0;
  localparam int  LANES            = 2;
  localparam int  TAGS             = 32;
  localparam int  BEATS            = 128;
  localparam int  WAIT_CYCLES      = 3000;
  localparam int  RING_WAIT_CYCLES = 2000;
  localparam int  WATCHDOG_CYCLES  = 100000;

  // Camera 0 sees nothing and keeps lane 0 busy, cameras 2 to 5 have one
  // bank each. Camera 0's offset of -32768 keeps it blind across the whole
  // image width, since the cases use tiles 0 to 33 of row 0.
  localparam int  BLIND_CAMERA     = 0;
  localparam int  FIRST_CAMERA     = 2;

  // Stale fills carry the pixels of another frame, so that a stale beat
  // that is written changes the cell's output.
  localparam int  STALE_FRAME      = 5;

  // Bank of the request owed across the core resets
  localparam int  STALE_BANK       = 1;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------

  logic          cell_in_valid   = 1'b0;
  logic          cell_in_ready;
  logic [63:0]   cell_in_data    = '0;
  logic          bev_out_valid;
  logic [127:0]  bev_out_data;
  logic          tile_req_valid;
  logic [31:0]   tile_req_data;
  logic          tile_fill_valid = 1'b0;
  logic          tile_fill_ready;
  logic [255:0]  tile_fill_data  = '0;
  logic [11:0]   tile_fill_tag   = '0;
  logic          tile_fill_last  = 1'b0;
  logic          alarm_p;
  logic          alarm_n;
  logic          ring_in_valid   = 1'b0;
  logic          ring_in_ready;
  logic [7:0]    ring_in_data    = '0;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic [31:0]   scan_out;

  bev_gather dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .cell_in_valid   (cell_in_valid),
    .cell_in_ready   (cell_in_ready),
    .cell_in_data    (cell_in_data),
    .bev_out_valid   (bev_out_valid),
    .bev_out_ready   (1'b1),
    .bev_out_data    (bev_out_data),
    .tile_req_valid  (tile_req_valid),
    .tile_req_ready  (1'b1),
    .tile_req_data   (tile_req_data),
    .tile_fill_valid (tile_fill_valid),
    .tile_fill_ready (tile_fill_ready),
    .tile_fill_data  (tile_fill_data),
    .tile_fill_tag   (tile_fill_tag),
    .tile_fill_last  (tile_fill_last),
    .alarm_p         (alarm_p),
    .alarm_n         (alarm_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (1'b1),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'd0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int errors = 0;
  int expected_epoch;

  function automatic string hex_byte(int value);
    string digits;
    digits = $sformatf("%02h", 8'(value));
    return {"0x", digits.toupper()};
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("epoch: FAIL, %s, %s", hex_byte(expected_epoch), message);
  endfunction

  // --------------------------------------------------------------------------
  // Power-up epoch
  // --------------------------------------------------------------------------

  // The epoch flops have no reset, so the power-up value is forced before
  // the first clock edge and released while the core is still in reset,
  // where nothing writes them. They hold it until the reset ends.
  int power_up_epoch;

  initial begin
    if (!$value$plusargs("epoch=%h", power_up_epoch)) begin
      $fatal(1, "epoch: FAIL, no +epoch=HH plusarg gives the power-up value");
    end
    power_up_epoch = power_up_epoch & 255;
    force dut.u_fill.epoch_q = 8'(power_up_epoch);
    repeat (4) @(posedge core_clk);
    release dut.u_fill.epoch_q;
  end

  // --------------------------------------------------------------------------
  // Latency taps
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_issue;
  bev_pkg::request_t      lane_request [LANES];
  logic [LANES-1:0]       accum_valid;
  logic [LANES-1:0][2:0]  accum_context;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_tap
    assign lane_valid[lane]    = dut.u_xbar.lane_valid_q[lane];
    assign lane_issue[lane]    = dut.u_xbar.issue[lane];
    assign lane_request[lane]  = dut.u_xbar.lane_request_q[lane];
    assign accum_valid[lane]   = dut.u_accum.return_valid_q[lane];
    assign accum_context[lane] = dut.u_accum.return_context_q[lane];
  end

  // Each tag is {lane, context}. Every tap is read before the edge, so a
  // register that holds a sample took it at the edge before.
  bit measuring = 1'b0;
  int core_edge = 0;
  int measured  = 0;
  int slowest   = 0;
  int fastest   = 0;
  int open_edge [TAGS];
  int sample_bank [TAGS];

  logic [LANES-1:0] lane_held = '0;

  initial begin
    foreach (open_edge[tag]) open_edge[tag] = -1;
  end

  always @(posedge core_clk) begin
    int tag;
    int cycles;
    core_edge++;
    if (measuring) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && !lane_held[lane]) begin
          tag = 8 * lane + int'(lane_request[lane].cell_context);
          if (open_edge[tag] >= 0) begin
            fail($sformatf("tag %0d taken again at edge %0d before its return", tag, core_edge - 1));
          end
          open_edge[tag]   = core_edge - 1;
          sample_bank[tag] = int'(lane_request[lane].bank);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (accum_valid[lane]) begin
          tag = 8 * lane + int'(accum_context[lane]);
          if (open_edge[tag] < 0) begin
            fail($sformatf("accumulator input of lane %0d took tag %0d, which no request carries", lane, tag));
          end else begin
            cycles = core_edge - 1 - open_edge[tag];
            if (cycles != LATENCY_CYCLES) begin
              fail($sformatf("bank %0d lane %0d, %0d cycles, expected %0d", sample_bank[tag], lane, cycles, LATENCY_CYCLES));
            end
            if (measured == 0 || cycles > slowest) slowest = cycles;
            if (measured == 0 || cycles < fastest) fastest = cycles;
            measured++;
            open_edge[tag] = -1;
          end
        end
      end
      if (dut.u_xbar.lane_waited_q != '0) begin
        fail($sformatf("a lane request register waited at edge %0d", core_edge - 1));
      end
      if (dut.u_xbar.fill_valid_q != '0) begin
        fail($sformatf("a fill beat reached a bank at edge %0d", core_edge - 1));
      end
    end
    lane_held = lane_valid & ~lane_issue;
  end

  // --------------------------------------------------------------------------
  // Beat writes and landings
  // --------------------------------------------------------------------------

  // Beats are counted for each slot at the fill controller's beat register,
  // which feeds the crossbar, so that a dropped beat is told from a written
  // one.
  int written [SLOTS];
  int landed  [SLOTS];

  function automatic void clear_counts();
    foreach (written[slot]) begin
      written[slot] = 0;
      landed[slot]  = 0;
    end
  endfunction

  always @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dut.u_fill.beat_valid[bank] === 1'b1) begin
        written[4 * bank + int'(dut.u_fill.beat_slot)]++;
      end
    end
    if (dut.u_fill.land_valid === 1'b1) begin
      landed[int'(dut.u_fill.land_slot)]++;
    end
  end

  // --------------------------------------------------------------------------
  // Tile supplier
  // --------------------------------------------------------------------------

  typedef struct {
    logic [11:0] tag;
    int          frame;
    int          camera;
    int          tile_x;
    int          tile_y;
    int          first_beat;
    int          last_beat;
  } fill_job_t;

  logic [31:0] tile_requests [$];
  int          requests_seen = 0;
  fill_job_t   fill_jobs [$];
  fill_job_t   fill_job;
  bit          filling   = 1'b0;
  int          fill_beat;
  int          jobs_done = 0;
  realtime     last_beat_time;

  always @(posedge core_clk) begin
    if (tile_req_valid === 1'b1) begin
      tile_requests.push_back(tile_req_data);
      requests_seen++;
      if (measuring) begin
        fail($sformatf("tile request 0x%h while the tiles are resident", tile_req_data));
      end
    end
    if (tile_fill_valid && tile_fill_ready === 1'b1) begin
      if (fill_beat == 127) begin
        last_beat_time = $realtime;
      end
      if (fill_beat == fill_job.last_beat) begin
        filling = 1'b0;
        jobs_done++;
      end else begin
        fill_beat++;
      end
    end
    if (!filling && fill_jobs.size() != 0) begin
      fill_job  = fill_jobs.pop_front();
      fill_beat = fill_job.first_beat;
      filling   = 1'b1;
    end
    if (filling) begin
      tile_fill_valid <= 1'b1;
      tile_fill_data  <= tile_beat(fill_job.frame, fill_job.camera, fill_job.tile_x, fill_job.tile_y, fill_beat);
      tile_fill_tag   <= fill_job.tag;
      tile_fill_last  <= fill_beat == 127;
    end else begin
      tile_fill_valid <= 1'b0;
      tile_fill_last  <= 1'b0;
    end
  end

  // The beats first to last of the tile that a request names
  function automatic fill_job_t request_job(logic [31:0] request, logic [11:0] tag, int frame, int first_beat, int last_beat);
    fill_job_t job;
    job.tag        = tag;
    job.frame      = frame;
    job.camera     = int'(request[18:16]);
    job.tile_x     = int'(request[7:0]);
    job.tile_y     = int'(request[15:8]);
    job.first_beat = first_beat;
    job.last_beat  = last_beat;
    return job;
  endfunction

  // Sends a job and waits for its last beat, and four edges more for the
  // beat register
  task automatic send_fill(fill_job_t job);
    int jobs_before;
    int count;
    jobs_before = jobs_done;
    fill_jobs.push_back(job);
    count = 0;
    while (jobs_done == jobs_before && count < WAIT_CYCLES) begin
      @(posedge core_clk);
      count++;
    end
    if (jobs_done == jobs_before) begin
      fail($sformatf("the fill with tag 0x%h was not taken in %0d cycles", job.tag, WAIT_CYCLES));
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_request(output logic [31:0] request, output bit found);
    int count;
    count = 0;
    while (tile_requests.size() == 0 && count < WAIT_CYCLES) begin
      @(posedge core_clk);
      count++;
    end
    found = tile_requests.size() != 0;
    if (!found) begin
      fail($sformatf("no tile request in %0d cycles", WAIT_CYCLES));
      return;
    end
    request = tile_requests.pop_front();
    if (int'(request[31:24]) != expected_epoch) begin
      fail($sformatf("tile request 0x%h carries epoch %s", request, hex_byte(int'(request[31:24]))));
    end
  endtask

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  logic [127:0] expected_out [$];
  int           outputs = 0;
  realtime      output_time;

  always @(posedge core_clk) begin
    if (bev_out_valid === 1'b1) begin
      outputs++;
      output_time = $realtime;
      if (expected_out.size() == 0) begin
        fail("bev_out transfer with no cell in flight");
      end else if (bev_out_data !== expected_out.pop_front()) begin
        fail($sformatf("cell %0d gave 0x%h on bev_out", outputs, bev_out_data));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring host
  // --------------------------------------------------------------------------

  logic [7:0] ring_bytes [$];
  int         ring_queued   = 0;
  int         ring_returned = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_returned++;
    end
    if (!ring_in_valid || ring_in_ready) begin
      if (ring_bytes.size() != 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= ring_bytes.pop_front();
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  function automatic void ring_packet(int op, int address, logic [15:0] data);
    ring_bytes.push_back({2'(op), 6'(RING_NODE)});
    ring_bytes.push_back(8'(address));
    ring_bytes.push_back(data[7:0]);
    ring_bytes.push_back(data[15:8]);
    ring_queued += 4;
  endfunction

  task automatic ring_wait();
    int count;
    count = 0;
    while (ring_returned < ring_queued && count < RING_WAIT_CYCLES) begin
      @(posedge ring_clk);
      count++;
    end
    if (ring_returned < ring_queued) begin
      fail($sformatf("the commit did not return, %0d of %0d ring bytes back", ring_returned, ring_queued));
    end
  endtask

  task automatic configure(config_t cfg);
    for (int address = 0; address <= REG_LAST; address++) begin
      if (register_mask(address) != 0) begin
        ring_packet(OP_WRITE, address, config_register(cfg, address) & register_mask(address));
      end
    end
    ring_packet(OP_COMMIT, 0, 16'd0);
    ring_wait();
  endtask

  // A core reset leaves the configuration unconfigured until a commit.
  task automatic commit();
    ring_packet(OP_COMMIT, 0, 16'd0);
    ring_wait();
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  // The pin moves a quarter period after an edge, is held low for six
  // cycles and high for six more, so that every reset has ended and
  // stepped the epoch before the next begins.
  task automatic core_reset();
    @(posedge core_clk);
    #(CORE_HALF / 2) core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #(CORE_HALF / 2) core_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    expected_epoch = (expected_epoch + 1) & 255;
  endtask

  // --------------------------------------------------------------------------
  // Cells
  // --------------------------------------------------------------------------

  logic [63:0] cell_queue [$];

  always @(posedge core_clk) begin
    if (!cell_in_valid || cell_in_ready) begin
      if (cell_queue.size() != 0) begin
        cell_in_valid <= 1'b1;
        cell_in_data  <= cell_queue.pop_front();
      end else begin
        cell_in_valid <= 1'b0;
      end
    end
  end

  // Direct cameras at depth 64, with u = x + 32 and v = z + 32. The pillar
  // step of -64 puts every point but the lowest above the image, so a cell
  // gives one sample, at pixel (7.5, 0.5) of tile (tile, 0).
  function automatic config_t epoch_config();
    config_t cfg;
    cfg = '0;
    cfg.image_width  = 11'd512;
    cfg.image_height = 11'd512;
    cfg.grid_shift   = 4'd6;
    cfg.pillar_step  = -16'sd64;
    cfg.depth_min    = 16'd1;
    cfg.depth_max    = 16'd1000;
    cfg = set_direct_camera(cfg, BLIND_CAMERA, 0, -32768, 1, 32);
    for (int camera = 0; camera < CAMERAS; camera++) begin
      cfg.bank_mask[camera] = 4'b1111;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      cfg = set_direct_camera(cfg, FIRST_CAMERA + bank, 0, 32, 2, 32);
      cfg.bank_mask[FIRST_CAMERA + bank] = 4'(1 << bank);
    end
    return cfg;
  endfunction

  // On lane 1 the blind camera goes first and takes lane 0.
  function automatic logic [63:0] epoch_cell(int bank, int lane, int tile);
    int mask;
    mask = 1 << (FIRST_CAMERA + bank);
    if (lane == 1) begin
      mask = mask | (1 << BLIND_CAMERA);
    end
    return cell_word(7 + 15 * tile, 0, 0, mask, 0);
  endfunction

  function automatic void send_cell(config_t cfg, logic [63:0] word);
    int samples;
    expected_out.push_back(cell_expected(cfg, word, 0, 1'b0, samples));
    if (samples != 1) begin
      fail($sformatf("cell 0x%h gives %0d samples, not one", word, samples));
    end
    cell_queue.push_back(word);
  endfunction

  task automatic wait_outputs(int target, string what);
    int count;
    count = 0;
    while (outputs < target && count < WAIT_CYCLES) begin
      @(posedge core_clk);
      count++;
    end
    if (outputs < target) begin
      fail($sformatf("%s gave no output in %0d cycles", what, WAIT_CYCLES));
    end
    repeat (20) @(posedge core_clk);
  endtask

  // The fill of a request must write all its beats and land its slot once.
  function automatic bit check_landed(logic [31:0] request, logic [11:0] tag);
    int slot;
    slot = int'(request[23:20]);
    if (written[slot] != BEATS || landed[slot] != 1) begin
      fail($sformatf("the fill of slot %0d with tag 0x%h wrote %0d of %0d beats and landed %0d times",
                     slot, tag, written[slot], BEATS, landed[slot]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  int miss_latency_low;
  int miss_latency_high;
  int misses;

  // A cell misses on tile (tile, 0) of the bank's camera. Its request is
  // answered with the request's own tag, and the slot must land and the
  // cell complete.

  task automatic miss_cell(config_t cfg, int bank, int tile, output bit ok);
    logic [31:0] request;
    logic [11:0] tag;
    bit          found;
    int          slot;
    int          target;
    int          cycles;
    ok = 1'b0;
    target = outputs + 1;
    send_cell(cfg, epoch_cell(bank, 0, tile));
    wait_request(request, found);
    if (!found) return;
    if (int'(request[23:22]) != bank) begin
      fail($sformatf("the tile of bank %0d went to slot %0d", bank, int'(request[23:20])));
    end
    slot = int'(request[23:20]);
    written[slot] = 0;
    landed[slot]  = 0;
    tag = request[31:20];
    send_fill(request_job(request, tag, 0, 0, BEATS - 1));
    if (!check_landed(request, tag)) return;
    wait_outputs(target, $sformatf("the cell of bank %0d tile %0d", bank, tile));
    cycles = int'((output_time - last_beat_time) / (2.0 * CORE_HALF));
    if (misses == 0 || cycles < miss_latency_low) miss_latency_low = cycles;
    if (misses == 0 || cycles > miss_latency_high) miss_latency_high = cycles;
    misses++;
    ok = outputs >= target;
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int cases  = 0;
  int passed = 0;

  // Every bank misses on a new tile, and then one resident sample at a
  // time goes through every bank and both lanes.
  task automatic fill_pass(config_t cfg, int tile, output bit ok, output string summary);
    int target;
    int measured_before;
    ok = 1'b0;
    misses = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      miss_cell(cfg, bank, tile, ok);
      if (!ok) return;
    end

    measured_before = measured;
    measuring = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        target = outputs + 1;
        send_cell(cfg, epoch_cell(bank, lane, tile));
        wait_outputs(target, $sformatf("the resident cell of bank %0d lane %0d", bank, lane));
      end
    end
    measuring = 1'b0;
    if (measured != measured_before + LANES * BANKS) begin
      fail($sformatf("%0d resident samples measured, expected %0d", measured - measured_before, LANES * BANKS));
      return;
    end
    if (miss_latency_low != miss_latency_high) begin
      fail($sformatf("misses out %0d to %0d cycles after the last beat", miss_latency_low, miss_latency_high));
      return;
    end
    ok = errors == 0;
    summary = $sformatf("%0d tiles landed, misses out %0d cycles after the last beat, %0d resident samples at %0d cycles",
                        BANKS, miss_latency_low, LANES * BANKS, LATENCY_CYCLES);
  endtask

  function automatic void case_result(bit ok, string summary);
    cases++;
    if (ok && errors == 0) begin
      passed++;
      $display("epoch: %s pass, %s", hex_byte(expected_epoch), summary);
    end
  endfunction

  // A request owed across core resets. The first early beats of its fill
  // arrive before the resets, while the slot is pending. After them, bank
  // STALE_BANK misses until a request names that slot again, and the rest
  // of the old fill, with another frame's pixels, must then be dropped
  // before the new fill lands.
  bit old_tag_fault;

  task automatic stale_case(config_t cfg, int resets, int early_beats, int tile, output bit ok, output string summary);
    logic [31:0] old_request;
    logic [31:0] request;
    logic [11:0] tag;
    int          old_epoch;
    int          old_slot;
    int          target;
    bit          found;
    bit          pending;
    int          dropped;
    int          next_tile;
    ok = 1'b0;
    pending = 1'b0;

    // Lost cell and its owed request
    cell_queue.push_back(epoch_cell(STALE_BANK, 0, tile));
    wait_request(old_request, found);
    if (!found) return;
    old_epoch = expected_epoch;
    old_slot  = int'(old_request[23:20]);
    written[old_slot] = 0;
    if (early_beats > 0) begin
      send_fill(request_job(old_request, old_request[31:20], 0, 0, early_beats - 1));
      if (written[old_slot] != early_beats) begin
        fail($sformatf("%0d of the %0d beats before the reset were written to pending slot %0d", written[old_slot], early_beats, old_slot));
        return;
      end
    end

    // Core resets, then a new commit
    for (int reset = 0; reset < resets; reset++) begin
      core_reset();
    end
    tile_requests.delete();
    clear_counts();
    commit();

    // Misses until the old slot is pending again
    next_tile = tile + 1;
    for (int attempt = 0; attempt < 4 && !pending; attempt++) begin
      target = outputs + 1;
      send_cell(cfg, epoch_cell(STALE_BANK, 0, next_tile));
      next_tile++;
      wait_request(request, found);
      if (!found) return;
      if (int'(request[23:20]) == old_slot) begin
        pending = 1'b1;
      end else begin
        send_fill(request_job(request, request[31:20], 0, 0, BEATS - 1));
        if (!check_landed(request, request[31:20])) return;
        wait_outputs(target, $sformatf("the cell of tile %0d after the reset", next_tile - 1));
      end
    end
    if (!pending) begin
      fail($sformatf("no request after the reset named slot %0d again", old_slot));
      return;
    end

    // Rest of the old fill
    written[old_slot] = 0;
    landed[old_slot]  = 0;
    send_fill(request_job(old_request, old_request[31:20], STALE_FRAME, early_beats, BEATS - 1));
    dropped = BEATS - early_beats;
    if (written[old_slot] != 0 || landed[old_slot] != 0 || outputs >= target) begin
      fail($sformatf("%0d stale beats with tag 0x%h were written to pending slot %0d, which landed %0d times",
                     written[old_slot], old_request[31:20], old_slot, landed[old_slot]));
      return;
    end

    // New fill, sent with the old epoch in the fault case
    tag = request[31:20];
    if (old_tag_fault) begin
      tag = {8'(old_epoch), request[23:20]};
    end
    send_fill(request_job(request, tag, 0, 0, BEATS - 1));
    if (!check_landed(request, tag)) return;
    wait_outputs(target, "the cell on the old slot");
    if (errors != 0) return;

    fill_pass(cfg, next_tile, ok, summary);
    summary = $sformatf("%0d core reset%s from %s, %0d stale beats to pending slot %0d dropped, %s",
                        resets, resets == 1 ? "" : "s", hex_byte(old_epoch), dropped, old_slot, summary);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $fatal(1, "epoch: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
  end

  initial begin
    config_t cfg;
    bit      ok;
    string   summary;

    old_tag_fault = $test$plusargs("old_tag_fault");
    clear_counts();

    // Both resets low together, as at power-up
    repeat (8) @(posedge core_clk);
    #(CORE_HALF / 2) core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_HALF / 2) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expected_epoch = (power_up_epoch + 1) & 255;

    cfg = epoch_config();
    configure(cfg);

    // Fills at the epoch after power-up
    fill_pass(cfg, 0, ok, summary);
    case_result(ok, $sformatf("power-up %s, %s", hex_byte(power_up_epoch), summary));

    // One core reset in the middle of a fill
    if (errors == 0) begin
      stale_case(cfg, 1, 40, 1, ok, summary);
      case_result(ok, summary);
    end

    // 255 core resets, the most that the epoch tells apart
    if (errors == 0) begin
      stale_case(cfg, 255, 0, 10, ok, summary);
      case_result(ok, summary);
    end

    if (errors == 0 && passed == 3) begin
      $display("epoch: pass, %0d cases", passed);
    end else begin
      $error("epoch: FAIL, %0d of %0d cases passed, %0d errors", passed, cases, errors);
    end
    $finish;
  end

endmodule
