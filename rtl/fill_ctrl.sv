// ============================================================================
// fill_ctrl.sv: tile fill reception, tag and epoch check
// ============================================================================

module fill_ctrl (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      tile_fill_valid,
  output logic                      tile_fill_ready,
  input  logic [255:0]              tile_fill_data,
  input  logic [11:0]               tile_fill_tag,
  input  logic                      tile_fill_last,
  output logic [7:0]                epoch,
  input  logic [bev_pkg::SLOTS-1:0] slot_pending,
  output logic                      land_valid,
  output logic [3:0]                land_slot,
  output logic [bev_pkg::BANKS-1:0] beat_valid,
  output logic [1:0]                beat_slot,
  output logic [6:0]                beat_index,
  output logic [255:0]              beat_data
);

  // ==========================================================================
  // Fill epoch
  // ==========================================================================

  // The epoch has no reset, so that fills requested before a core reset can
  // be told apart after it. It advances in the first cycle out of reset,
  // before any request can carry it.
  logic       reset_seen_q;
  logic [7:0] epoch_q;

  always_ff @(posedge core_clk) begin
    reset_seen_q <= rst_n;
    if (rst_n && !reset_seen_q) begin
      epoch_q <= epoch_q + 8'd1;
    end
  end

  assign epoch = epoch_q;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // The port takes a beat in every cycle out of reset, so its ready is the
  // synchronized reset itself.
  assign tile_fill_ready = rst_n;

  logic         input_valid_q;
  logic [11:0]  input_tag_q;
  logic         input_last_q;
  logic [255:0] input_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= tile_fill_valid;
    end
  end

  // The data flops load in every cycle, so the late port valid drives the
  // valid flop alone
  always_ff @(posedge core_clk) begin
    input_tag_q  <= tile_fill_tag;
    input_last_q <= tile_fill_last;
    input_data_q <= tile_fill_data;
  end

  // ==========================================================================
  // Tag check and beat count
  // ==========================================================================

  // Beats of a tile arrive in order and tiles are not interleaved, so one
  // count serves every slot. It restarts after each last beat, written or
  // dropped, and at reset, which may have lost a last beat in the register.
  logic       input_match;
  logic [6:0] beat_count_q;

  assign input_match = input_valid_q && input_tag_q[11:4] == epoch_q && slot_pending[input_tag_q[3:0]];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
    end else if (input_valid_q) begin
      if (input_last_q) begin
        beat_count_q <= '0;
      end else begin
        beat_count_q <= beat_count_q + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic [bev_pkg::BANKS-1:0] beat_bank_q;
  logic [3:0]                beat_slot_q;
  logic [6:0]                beat_index_q;
  logic                      beat_last_q;
  logic [255:0]              beat_data_q;

  // One valid a bank, so the crossbar blocks the bank straight from a flop
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_bank_q <= '0;
    end else begin
      for (int b = 0; b < bev_pkg::BANKS; b++) begin
        beat_bank_q[b] <= input_match && input_tag_q[3:2] == 2'(b);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (input_match) begin
      beat_slot_q  <= input_tag_q[3:0];
      beat_index_q <= beat_count_q;
      beat_last_q  <= input_last_q;
      beat_data_q  <= input_data_q;
    end
  end

  // The slot lands at the edge where its last beat enters the bank request
  // register, so every later read of the slot follows that beat to the RAM.
  assign land_valid = (beat_bank_q != '0) & beat_last_q;
  assign land_slot  = beat_slot_q;
  assign beat_valid = beat_bank_q;
  assign beat_slot  = beat_slot_q[1:0];
  assign beat_index = beat_index_q;
  assign beat_data  = beat_data_q;

endmodule
