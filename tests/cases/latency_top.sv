// ============================================================================
// latency_top.sv: request-to-accumulator latency of every bank
// ============================================================================

module latency_top;

  timeunit 1ps;
  timeprecision 100fs;

  import bev_tb_pkg::*;

  // Interface specification, section 11
  parameter int LATENCY_CYCLES = 8;

  localparam real CORE_HALF        = 471.5;
  localparam real RING_HALF        = 2500.0;
  localparam int  LANES            = 2;
  localparam int  STAGES           = 9;
  localparam int  TAGS             = 32;
  localparam int  WAIT_CYCLES      = 3000;
  localparam int  RING_WAIT_CYCLES = 2000;
  localparam int  WATCHDOG_CYCLES  = 40000;

  // Camera 0 sees nothing and keeps lane 0 busy, cameras 2 to 5 have one
  // bank each.
  localparam int  BLIND_CAMERA     = 0;
  localparam int  FIRST_CAMERA     = 2;

  // Edges of the request-to-accumulator pipeline, as the block
  // specification numbers them
  localparam string STAGE_NAMES [STAGES] = '{
    "lane request register",
    "crossbar bank request register",
    "bank input register",
    "RAM address captured",
    "rotated footprint register",
    "weighted products",
    "bank output register",
    "crossbar return register",
    "accumulator input register"
  };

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
  // Power-up epoch
  // --------------------------------------------------------------------------

  // The epoch flops have no reset. +epoch=HH forces their power-up value
  // before the first clock edge and releases it while the core is still in
  // reset. The first tile request must then carry that value plus one.
  initial begin
    int    power_up_epoch;
    int    carried;
    string power_up_text;
    string carried_text;
    if ($value$plusargs("epoch=%h", power_up_epoch)) begin
      power_up_epoch = power_up_epoch & 255;
      force dut.u_fill.epoch_q = 8'(power_up_epoch);
      repeat (4) @(posedge core_clk);
      release dut.u_fill.epoch_q;
      @(posedge core_clk iff tile_req_valid);
      carried = int'(tile_req_data[31:24]);
      power_up_text = $sformatf("%02h", 8'(power_up_epoch));
      carried_text  = $sformatf("%02h", 8'(carried));
      if (carried != ((power_up_epoch + 1) & 255)) begin
        fail($sformatf("power-up epoch 0x%s, the first tile request carries 0x%s", power_up_text.toupper(), carried_text.toupper()));
      end else begin
        $display("latency: power-up epoch 0x%s, requests carry 0x%s", power_up_text.toupper(), carried_text.toupper());
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline taps
  // --------------------------------------------------------------------------

  // Lane registers and accumulator inputs, one a lane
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

  // Edges 1 to 7, one set a bank; each tag is {lane, context}
  logic [BANKS-1:0][7:1]      stage_valid;
  logic [BANKS-1:0][7:1][4:0] stage_tag;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_xbar_tap
    assign stage_valid[bank][1] = dut.u_xbar.req_valid_q[bank];
    assign stage_tag[bank][1]   = dut.u_xbar.req_tag[bank];
    assign stage_valid[bank][7] = dut.u_xbar.ret_valid_q[bank];
    assign stage_tag[bank][7]   = dut.u_xbar.ret_tag_q[bank];
  end

  assign stage_valid[0][6:2] = {dut.u_bank0.ret_valid, dut.u_bank0.s4_valid, dut.u_bank0.s3_valid,
                                dut.u_bank0.s2_valid, dut.u_bank0.s1_request_valid};
  assign stage_tag[0][6:2]   = {dut.u_bank0.ret_tag, dut.u_bank0.s4_tag, dut.u_bank0.s3_tag,
                                dut.u_bank0.s2_tag, dut.u_bank0.s1_tag};
  assign stage_valid[1][6:2] = {dut.u_bank1.ret_valid, dut.u_bank1.s4_valid, dut.u_bank1.s3_valid,
                                dut.u_bank1.s2_valid, dut.u_bank1.s1_request_valid};
  assign stage_tag[1][6:2]   = {dut.u_bank1.ret_tag, dut.u_bank1.s4_tag, dut.u_bank1.s3_tag,
                                dut.u_bank1.s2_tag, dut.u_bank1.s1_tag};
  assign stage_valid[2][6:2] = {dut.u_bank2.ret_valid, dut.u_bank2.s4_valid, dut.u_bank2.s3_valid,
                                dut.u_bank2.s2_valid, dut.u_bank2.s1_request_valid};
  assign stage_tag[2][6:2]   = {dut.u_bank2.ret_tag, dut.u_bank2.s4_tag, dut.u_bank2.s3_tag,
                                dut.u_bank2.s2_tag, dut.u_bank2.s1_tag};
  assign stage_valid[3][6:2] = {dut.u_bank3.ret_valid, dut.u_bank3.s4_valid, dut.u_bank3.s3_valid,
                                dut.u_bank3.s2_valid, dut.u_bank3.s1_request_valid};
  assign stage_tag[3][6:2]   = {dut.u_bank3.ret_tag, dut.u_bank3.s4_tag, dut.u_bank3.s3_tag,
                                dut.u_bank3.s2_tag, dut.u_bank3.s1_tag};

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("latency: FAIL, %s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Sample records
  // --------------------------------------------------------------------------

  bit measuring = 1'b0;
  int core_edge = 0;
  int in_flight = 0;
  int measured  = 0;

  bit record_active [TAGS];
  int record_bank   [TAGS];
  int record_edge   [TAGS][STAGES];

  int bank_samples  [BANKS];
  int bank_lowest   [BANKS];
  int bank_highest  [BANKS];
  int last_bank;
  int last_lane;

  logic [LANES-1:0] lane_held = '0;

  function automatic void open_record(int lane, bev_pkg::request_t request, int edge_number);
    int tag;
    tag = 8 * lane + int'(request.cell_context);
    if (in_flight != 0) begin
      fail($sformatf("lane %0d took tag %0d at edge %0d with %0d samples in flight", lane, tag, edge_number, in_flight));
    end
    if (record_active[tag]) begin
      fail($sformatf("tag %0d taken again at edge %0d before its return", tag, edge_number));
    end
    record_active[tag] = 1'b1;
    record_bank[tag]   = int'(request.bank);
    for (int stage = 0; stage < STAGES; stage++) begin
      record_edge[tag][stage] = -1;
    end
    record_edge[tag][0] = edge_number;
    in_flight++;
  endfunction

  function automatic void mark_stage(int bank, int stage, int tag, int edge_number);
    if (!record_active[tag]) begin
      fail($sformatf("bank %0d %s holds tag %0d, which no request carries", bank, STAGE_NAMES[stage], tag));
    end else if (record_bank[tag] != bank) begin
      fail($sformatf("tag %0d requested bank %0d and reached the %s of bank %0d", tag, record_bank[tag], STAGE_NAMES[stage], bank));
    end else if (record_edge[tag][stage] < 0) begin
      record_edge[tag][stage] = edge_number;
    end
  endfunction

  function automatic void close_record(int lane, int tag, int edge_number);
    int    bank;
    int    cycles;
    string edges;
    if (!record_active[tag]) begin
      fail($sformatf("accumulator input of lane %0d took tag %0d, which no request carries", lane, tag));
      return;
    end
    bank = record_bank[tag];
    record_edge[tag][STAGES-1] = edge_number;
    cycles = edge_number - record_edge[tag][0];
    edges = "";
    for (int stage = 0; stage < STAGES; stage++) begin
      if (record_edge[tag][stage] < 0) begin
        edges = {edges, " -"};
        fail($sformatf("tag %0d of bank %0d passed no %s", tag, bank, STAGE_NAMES[stage]));
      end else begin
        edges = {edges, $sformatf(" %0d", record_edge[tag][stage] - record_edge[tag][0])};
        if (stage > 0 && record_edge[tag][stage] <= record_edge[tag][stage-1]) begin
          fail($sformatf("tag %0d of bank %0d reached the %s no later than the stage before", tag, bank, STAGE_NAMES[stage]));
        end
      end
    end
    $display("sample: bank %0d, lane %0d, context %0d, edges%s", bank, lane, tag % 8, edges);
    if (bank_samples[bank] == 0 || cycles < bank_lowest[bank]) bank_lowest[bank] = cycles;
    if (bank_samples[bank] == 0 || cycles > bank_highest[bank]) bank_highest[bank] = cycles;
    bank_samples[bank]++;
    last_bank = bank;
    last_lane = lane;
    record_active[tag] = 1'b0;
    in_flight--;
    measured++;
  endfunction

  // Every tap is read before the edge, so a register that holds a sample
  // took it at the edge before. A lane register holds a new sample when it
  // was empty or issued at that edge.
  always @(posedge core_clk) begin
    core_edge++;
    if (measuring) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && !lane_held[lane]) begin
          open_record(lane, lane_request[lane], core_edge - 1);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int stage = 1; stage < STAGES - 1; stage++) begin
          if (stage_valid[bank][stage]) begin
            mark_stage(bank, stage, int'(stage_tag[bank][stage]), core_edge - 1);
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (accum_valid[lane]) begin
          close_record(lane, 8 * lane + int'(accum_context[lane]), core_edge - 1);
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
  // Tile supplier
  // --------------------------------------------------------------------------

  logic [31:0] tile_requests [$];
  int          requests_seen = 0;
  int          request_bank  = -1;
  bit          filling       = 1'b0;
  logic [31:0] fill_request;
  int          fill_beat;

  always @(posedge core_clk) begin
    if (tile_req_valid) begin
      tile_requests.push_back(tile_req_data);
      requests_seen++;
      request_bank = int'(tile_req_data[23:22]);
      if (measuring) begin
        fail($sformatf("tile request %h while the tiles are resident", tile_req_data));
      end
    end
    if (tile_fill_valid && tile_fill_ready) begin
      fill_beat++;
      if (fill_beat == 128) begin
        filling = 1'b0;
      end
    end
    if (!filling && tile_requests.size() != 0) begin
      fill_request = tile_requests.pop_front();
      fill_beat    = 0;
      filling      = 1'b1;
    end
    if (filling) begin
      tile_fill_valid <= 1'b1;
      tile_fill_data  <= tile_beat(0, int'(fill_request[18:16]), int'(fill_request[7:0]), int'(fill_request[15:8]), fill_beat);
      tile_fill_tag   <= fill_request[31:20];
      tile_fill_last  <= fill_beat == 127;
    end else begin
      tile_fill_valid <= 1'b0;
      tile_fill_last  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  logic [127:0] expected_out [$];
  int           outputs = 0;

  always @(posedge core_clk) begin
    if (bev_out_valid) begin
      outputs++;
      if (expected_out.size() == 0) begin
        fail("bev_out transfer with no cell in flight");
      end else if (bev_out_data !== expected_out.pop_front()) begin
        fail($sformatf("cell %0d gave %h on bev_out", outputs, bev_out_data));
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

  task automatic configure(config_t cfg);
    int count;
    for (int address = 0; address <= REG_LAST; address++) begin
      if (register_mask(address) != 0) begin
        ring_packet(OP_WRITE, address, config_register(cfg, address) & register_mask(address));
      end
    end
    ring_packet(OP_COMMIT, 0, 16'd0);
    count = 0;
    while (ring_returned < ring_queued && count < RING_WAIT_CYCLES) begin
      @(posedge ring_clk);
      count++;
    end
    if (ring_returned < ring_queued) begin
      fail($sformatf("the commit did not return, %0d of %0d ring bytes back", ring_returned, ring_queued));
    end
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
  // gives one sample, at pixel (7.5, 0.5) of tile (0, 0).
  function automatic config_t latency_config();
    config_t cfg;
    cfg = '0;
    cfg.image_width  = 11'd512;
    cfg.image_height = 11'd512;
    cfg.grid_shift   = 4'd6;
    cfg.pillar_step  = -16'sd64;
    cfg.depth_min    = 16'd1;
    cfg.depth_max    = 16'd1000;
    cfg = set_direct_camera(cfg, BLIND_CAMERA, 0, -4096, 1, 32);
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
  function automatic logic [63:0] latency_cell(int bank, int lane);
    int mask;
    mask = 1 << (FIRST_CAMERA + bank);
    if (lane == 1) begin
      mask = mask | (1 << BLIND_CAMERA);
    end
    return cell_word(7, 0, 0, mask, 0);
  endfunction

  task automatic run_cell(config_t cfg, int bank, int lane);
    logic [63:0] word;
    int          samples;
    int          count;
    int          cell_outputs;
    word = latency_cell(bank, lane);
    expected_out.push_back(cell_expected(cfg, word, 0, 1'b0, samples));
    if (samples != 1) begin
      fail($sformatf("the cell of bank %0d lane %0d gives %0d samples, not one", bank, lane, samples));
    end
    cell_outputs = outputs + 1;
    cell_queue.push_back(word);
    count = 0;
    while ((outputs < cell_outputs || filling || tile_requests.size() != 0) && count < WAIT_CYCLES) begin
      @(posedge core_clk);
      count++;
    end
    if (outputs < cell_outputs) begin
      fail($sformatf("the cell of bank %0d lane %0d gave no output in %0d cycles", bank, lane, WAIT_CYCLES));
    end
    repeat (20) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $fatal(1, "latency: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
  end

  initial begin
    config_t cfg;
    int      requests_before;
    int      measured_before;
    int      banks_off;

    // Both resets low together, as at power-up
    repeat (8) @(posedge core_clk);
    #(CORE_HALF / 2) core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_HALF / 2) ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    cfg = latency_config();
    configure(cfg);

    // First pass: each bank's tile is requested, filled and made resident
    for (int bank = 0; bank < BANKS; bank++) begin
      requests_before = requests_seen;
      run_cell(cfg, bank, 0);
      if (requests_seen != requests_before + 1) begin
        fail($sformatf("the first cell of bank %0d made %0d tile requests", bank, requests_seen - requests_before));
      end else if (request_bank != bank) begin
        fail($sformatf("the tile of bank %0d went to bank %0d", bank, request_bank));
      end
    end

    // Second pass: one resident sample at a time, through both lanes
    measuring = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        measured_before = measured;
        run_cell(cfg, bank, lane);
        if (measured != measured_before + 1) begin
          fail($sformatf("%0d samples measured for the cell of bank %0d lane %0d", measured - measured_before, bank, lane));
        end else if (last_bank != bank || last_lane != lane) begin
          fail($sformatf("the cell of bank %0d lane %0d returned through bank %0d lane %0d", bank, lane, last_bank, last_lane));
        end
      end
    end
    measuring = 1'b0;
    if (in_flight != 0) begin
      fail($sformatf("%0d samples never reached the accumulator", in_flight));
    end

    banks_off = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_samples[bank] == 0) begin
        banks_off++;
        $display("latency: FAIL, bank %0d, no sample measured", bank);
      end else if (bank_lowest[bank] != bank_highest[bank]) begin
        banks_off++;
        $display("latency: FAIL, bank %0d, %0d to %0d cycles, expected %0d", bank, bank_lowest[bank], bank_highest[bank], LATENCY_CYCLES);
      end else if (bank_lowest[bank] != LATENCY_CYCLES) begin
        banks_off++;
        $display("latency: FAIL, bank %0d, %0d cycles, expected %0d", bank, bank_lowest[bank], LATENCY_CYCLES);
      end else begin
        $display("latency: bank %0d, %0d cycles", bank, bank_lowest[bank]);
      end
    end
    if (banks_off == 0 && errors == 0) begin
      $display("latency: pass, %0d banks, %0d cycles", BANKS, LATENCY_CYCLES);
    end else begin
      $error("latency: FAIL, %0d of %0d banks, %0d other errors", banks_off, BANKS, errors);
    end
    $finish;
  end

endmodule
