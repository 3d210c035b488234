// ============================================================================
// park_store.sv: park regions of pending slots and their replay
// ============================================================================

module park_store #(
  parameter int LANES = 2
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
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
  localparam int ENTRY_W = $bits(request_t);

  // ==========================================================================
  // Region pointers
  // ==========================================================================

  // Each pointer carries one bit above the index, so that a region with
  // equal indexes is full when the top bits differ. No count is kept, and
  // the late park and replay decisions only enable the pointer increments.
  // The empty flag is a flop, so the replay choice starts from flops.
  logic [SLOTS-1:0][INDEX_W:0] region_head;
  logic [SLOTS-1:0][INDEX_W:0] region_tail;
  logic [SLOTS-1:0]            region_empty;
  logic [SLOTS-1:0]            region_last;

  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      region_full[r] = region_head[r] == {~region_tail[r][INDEX_W], region_tail[r][INDEX_W-1:0]};
      region_last[r] = region_head[r] + (INDEX_W + 1)'(1) == region_tail[r];
    end
  end

  // ==========================================================================
  // Park writes
  // ==========================================================================

  // The directory parks at most one sample a bank in a cycle. The write
  // reaches the RAM one cycle later from a register. A replay reads the entry
  // no earlier than the cycle after that, because a region is chosen one
  // cycle before it is read.
  logic [BANKS-1:0]              write_enable;
  logic [BANKS-1:0][6:0]         write_address;
  request_t [BANKS-1:0]          write_data;
  logic [SLOTS-1:0]              region_write;
  logic [BANKS-1:0]              write_enable_q;
  logic [BANKS-1:0][6:0]         write_address_q;
  request_t [BANKS-1:0]          write_data_q;

  always_comb begin
    write_enable  = '0;
    write_address = '0;
    write_data    = '0;
    region_write  = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      for (int b = 0; b < BANKS; b++) begin
        if (park_valid[l] && park_request[l].bank == 2'(b)) begin
          write_enable[b]  = 1'b1;
          write_address[b] = {park_request[l].slot, region_tail[{park_request[l].bank, park_request[l].slot}][INDEX_W-1:0]};
          write_data[b]    = park_request[l];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < SLOTS; r++) begin
        if (park_valid[l] && {park_request[l].bank, park_request[l].slot} == 4'(r)) begin
          region_write[r] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_enable_q <= '0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // ==========================================================================
  // Replay reads
  // ==========================================================================

  // A resident slot replays while its region holds entries, so a sample
  // parked after the landing is still replayed. A region is chosen into an
  // empty choice register and read the next cycle from it, so the choice
  // never waits on the crossbar. That gives one replay every two cycles,
  // against one tile landing in 128. The region's head moves at the read,
  // and no region is chosen while the choice register is full, so a region
  // is never chosen twice for one entry. The RAM's read data holds until the
  // next read, so a replay waits there for a lane register.
  logic [SLOTS-1:0]       region_ready;
  logic [SLOTS-1:0]       empty_next;
  logic [SLOTS-1:0]       region_read;
  logic [BANKS-1:0]       bank_ready;
  logic [BANKS-1:0]       bank_first;
  logic [SLOTS-1:0]       pick_one_hot;
  logic [3:0]             pick_region;
  logic [INDEX_W-1:0]     pick_index;
  logic                   pick_start;
  logic                   choice_valid_q;
  logic [SLOTS-1:0]       choice_one_hot_q;
  logic [3:0]             choice_region_q;
  logic [INDEX_W-1:0]     choice_index_q;
  logic                   read_start;
  logic [BANKS-1:0]       read_enable;
  logic [BANKS-1:0][6:0]  read_address;
  logic                   replay_valid_q;
  logic [1:0]             replay_bank_q;

  assign read_start = choice_valid_q & (~replay_valid_q | replay_taken);
  assign pick_start = (region_ready != '0) & ~choice_valid_q;

  always_comb begin
    // Lowest bank with a ready region, then its lowest ready region
    for (int b = 0; b < BANKS; b++) begin
      bank_ready[b] = region_ready[b * BANK_SLOTS +: BANK_SLOTS] != '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_first[b] = bank_ready[b] & ~|(bank_ready & ((BANKS'(1) << b) - BANKS'(1)));
      for (int s = 0; s < BANK_SLOTS; s++) begin
        pick_one_hot[b * BANK_SLOTS + s] = bank_first[b] & region_ready[b * BANK_SLOTS + s]
                                           & ~|(region_ready[b * BANK_SLOTS +: BANK_SLOTS] & ((BANK_SLOTS'(1) << s) - BANK_SLOTS'(1)));
      end
    end
    pick_region = '0;
    pick_index  = '0;
    for (int r = 0; r < SLOTS; r++) begin
      if (pick_one_hot[r]) begin
        pick_region = pick_region | 4'(r);
        pick_index  = pick_index | region_head[r][INDEX_W-1:0];
      end
    end
  end

  assign region_read = read_start ? choice_one_hot_q : '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b]  = read_start && choice_region_q[3:2] == 2'(b);
      read_address[b] = {choice_region_q[1:0], choice_index_q};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      choice_valid_q <= 1'b0;
      replay_valid_q <= 1'b0;
    end else begin
      if (pick_start) begin
        choice_valid_q <= 1'b1;
      end else if (read_start) begin
        choice_valid_q <= 1'b0;
      end
      if (read_start) begin
        replay_valid_q <= 1'b1;
      end else if (replay_taken) begin
        replay_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick_start) begin
      choice_one_hot_q <= pick_one_hot;
      choice_region_q  <= pick_region;
      choice_index_q   <= pick_index;
    end
    if (read_start) begin
      replay_bank_q <= choice_region_q[3:2];
    end
  end

  // The ready flags are flops too, one cycle behind a landing. A region
  // written in this cycle is not made ready, because its slot may have been
  // taken as a victim in this cycle and still read resident. Any other slot
  // leaves the resident state only with an empty region.
  always_comb begin
    for (int r = 0; r < SLOTS; r++) begin
      empty_next[r] = region_empty[r];
      if (region_write[r]) begin
        empty_next[r] = 1'b0;
      end else if (region_read[r]) begin
        empty_next[r] = region_last[r];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      region_head  <= '0;
      region_tail  <= '0;
      region_empty <= '1;
      region_ready <= '0;
    end else begin
      region_empty <= empty_next;
      region_ready <= slot_resident & ~empty_next & ~region_write;
      for (int r = 0; r < SLOTS; r++) begin
        if (region_read[r]) begin
          region_head[r] <= region_head[r] + (INDEX_W + 1)'(1);
        end
        if (region_write[r]) begin
          region_tail[r] <= region_tail[r] + (INDEX_W + 1)'(1);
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
      .test_mode     (test_mode),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable_q[b]),
      .write_address (write_address_q[b]),
      .write_data    (64'(write_data_q[b]))
    );
  end

  assign replay_valid   = replay_valid_q;
  assign replay_request = request_t'(read_data[replay_bank_q][ENTRY_W-1:0]);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  function automatic logic empty_flags_agree(input logic [SLOTS-1:0][INDEX_W:0] head, input logic [SLOTS-1:0][INDEX_W:0] tail, input logic [SLOTS-1:0] empty);
    empty_flags_agree = 1'b1;
    for (int r = 0; r < SLOTS; r++) begin
      if (empty[r] != (head[r] == tail[r])) begin
        empty_flags_agree = 1'b0;
      end
    end
  endfunction

  // The checks hold from the first reset on, since a random start state
  // breaks them before any reset has acted. The initial value is for
  // simulation; the flag drives nothing but the checks.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // No park into a full region, and no read of an empty one
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   ((region_write & region_full) == '0) && ((region_read & region_empty) == '0));

  // The empty flags follow the pointers
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   empty_flags_agree(region_head, region_tail, region_empty));

endmodule
