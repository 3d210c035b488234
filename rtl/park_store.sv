// ============================================================================
// park_store.sv: park regions of pending slots and their replay
// ============================================================================

module park_store #(
  parameter int LANES = 2
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0]              park_valid,
  input  bev_pkg::request_t [LANES-1:0] park_request,
  output logic [bev_pkg::SLOTS-1:0]     region_full,
  input  logic [bev_pkg::SLOTS-1:0]     slot_resident,
  output logic                          replay_valid,
  output bev_pkg::request_t             replay_request,
  input  logic                          replay_taken
);

  import bev_pkg::*;

  localparam int INDEX_W = $clog2(PARK_DEPTH);
  localparam int COUNT_W = INDEX_W + 1;
  localparam int ENTRY_W = $bits(request_t);

  // ==========================================================================
  // Region pointers
  // ==========================================================================

  logic [SLOTS-1:0][INDEX_W-1:0] region_head;
  logic [SLOTS-1:0][INDEX_W-1:0] region_tail;
  logic [SLOTS-1:0][COUNT_W-1:0] region_count;

  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      region_full[r] = region_count[r] == COUNT_W'(PARK_DEPTH);
    end
  end

  // ==========================================================================
  // Park writes
  // ==========================================================================

  // The directory parks at most one sample a bank in a cycle
  logic [BANKS-1:0]              write_enable;
  logic [BANKS-1:0][6:0]         write_address;
  logic [BANKS-1:0][63:0]        write_data;
  logic [SLOTS-1:0]              region_write;

  always_comb begin
    write_enable  = '0;
    write_address = '0;
    write_data    = '0;
    region_write  = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      for (int b = 0; b < BANKS; b++) begin
        if (park_valid[l] && park_request[l].bank == 2'(b)) begin
          write_enable[b]  = 1'b1;
          write_address[b] = {park_request[l].slot, region_tail[{park_request[l].bank, park_request[l].slot}]};
          write_data[b]    = 64'(park_request[l]);
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < BANK_SLOTS; s++) begin
        region_write[b * BANK_SLOTS + s] = write_enable[b] && write_address[b][6:5] == 2'(s);
      end
    end
  end

  // ==========================================================================
  // Replay reads
  // ==========================================================================

  // A resident slot replays while its region holds entries, so a sample
  // parked after the landing is still replayed. The RAM's read data holds
  // until the next read, so a replay waits there for a lane register.
  logic [SLOTS-1:0]       region_ready;
  logic [SLOTS-1:0]       region_read;
  logic                   read_start;
  logic [3:0]             read_region;
  logic [BANKS-1:0]       read_enable;
  logic [BANKS-1:0][6:0]  read_address;
  logic                   replay_valid_q;
  logic [1:0]             replay_bank_q;

  always_comb begin
    region_ready = slot_resident;
    for (int r = 0; r < SLOTS; r++) begin
      if (region_count[r] == '0) begin
        region_ready[r] = 1'b0;
      end
    end
    read_start  = (region_ready != '0) && (!replay_valid_q || replay_taken);
    region_read = '0;
    read_region = '0;
    for (int r = SLOTS - 1; r >= 0; r--) begin
      if (region_ready[r]) begin
        read_region = 4'(r);
      end
    end
    if (read_start) begin
      region_read[read_region] = 1'b1;
    end
    read_enable  = '0;
    read_address = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b]  = read_start && read_region[3:2] == 2'(b);
      read_address[b] = {read_region[1:0], region_head[read_region]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
    end else if (read_start) begin
      replay_valid_q <= 1'b1;
    end else if (replay_taken) begin
      replay_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_start) begin
      replay_bank_q <= read_region[3:2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      region_head  <= '0;
      region_tail  <= '0;
      region_count <= '0;
    end else begin
      for (int r = 0; r < SLOTS; r++) begin
        if (region_read[r]) begin
          region_head[r] <= region_head[r] + INDEX_W'(1);
        end
        if (region_write[r]) begin
          region_tail[r] <= region_tail[r] + INDEX_W'(1);
        end
        if (region_write[r] && !region_read[r]) begin
          region_count[r] <= region_count[r] + COUNT_W'(1);
        end else if (region_read[r] && !region_write[r]) begin
          region_count[r] <= region_count[r] - COUNT_W'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Park RAMs
  // ==========================================================================

  logic [BANKS-1:0][63:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_ram
    park_ram u_ram (
      .clk           (core_clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b])
    );
  end

  assign replay_valid   = replay_valid_q;
  assign replay_request = request_t'(read_data[replay_bank_q][ENTRY_W-1:0]);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // No park into a full region, and no replay of an empty one
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
                   ((region_write & region_full) == '0) && ((region_read & ~region_ready) == '0));

endmodule
