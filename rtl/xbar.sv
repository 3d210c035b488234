// ============================================================================
// xbar.sv: lane request registers, bank ports and return routing
// ============================================================================

module xbar #(
  parameter int LANES = 2
) (
  input  logic                                   core_clk,
  input  logic                                   rst_n,
  input  logic [LANES-1:0]                       point_valid,
  input  bev_pkg::request_t [LANES-1:0]          point_request,
  output logic [LANES-1:0]                       point_ready,
  input  logic                                   replay_valid,
  input  bev_pkg::request_t                      replay_request,
  output logic                                   replay_taken,
  input  logic [bev_pkg::BANKS-1:0]              beat_valid,
  input  logic [1:0]                             beat_slot,
  input  logic [6:0]                             beat_index,
  input  logic [255:0]                           beat_data,
  output logic [LANES-1:0]                       issue_valid,
  output logic [LANES-1:0][3:0]                  issue_slot,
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
  input  logic [bev_pkg::BANKS-1:0][255:0]       ret_data,
  output logic [LANES-1:0]                       return_valid,
  output logic [LANES-1:0][2:0]                  return_context,
  output logic [LANES-1:0][255:0]                return_data
);

  import bev_pkg::*;

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  logic [LANES-1:0]            lane_valid_q;
  logic [LANES-1:0]            lane_waited_q;
  logic [LANES-1:0][BANKS-1:0] lane_bank_q;
  request_t [LANES-1:0]        lane_request_q;

  // A fill beat takes its bank. Among requests for one bank a request that
  // has waited goes first, then the lower lane, so no lane waits for more
  // than one new request to its bank.
  logic [LANES-1:0]            issue;
  logic [BANKS-1:0][LANES-1:0] grant;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue[l] = lane_valid_q[l] & ((lane_bank_q[l] & beat_valid) == '0);
      for (int k = 0; k < LANES; k++) begin
        if (k != l && lane_valid_q[k] && (lane_bank_q[k] & lane_bank_q[l]) != '0) begin
          if (lane_waited_q[k] && !lane_waited_q[l]) begin
            issue[l] = 1'b0;
          end
          if (lane_waited_q[k] == lane_waited_q[l] && k < l) begin
            issue[l] = 1'b0;
          end
        end
      end
      issue_slot[l] = {lane_request_q[l].bank, lane_request_q[l].slot};
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        grant[b][l] = issue[l] & lane_bank_q[l][b];
      end
    end
  end

  assign issue_valid = issue;

  // ==========================================================================
  // Lane request registers
  // ==========================================================================

  // A replay takes the lowest free lane register ahead of any new point
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] replay_take;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_free[l]   = ~lane_valid_q[l] | issue[l];
      replay_take[l] = replay_valid & lane_free[l] & ~taken;
      taken          = taken | replay_take[l];
      point_ready[l] = lane_free[l] & ~replay_take[l];
    end
    replay_taken = taken;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid_q  <= '0;
      lane_waited_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (replay_take[l] || (point_valid[l] && point_ready[l])) begin
          lane_valid_q[l]  <= 1'b1;
          lane_waited_q[l] <= 1'b0;
        end else if (issue[l]) begin
          lane_valid_q[l]  <= 1'b0;
          lane_waited_q[l] <= 1'b0;
        end else begin
          lane_waited_q[l] <= lane_valid_q[l];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (replay_take[l]) begin
        lane_request_q[l] <= replay_request;
        lane_bank_q[l]    <= BANKS'(1) << replay_request.bank;
      end else if (point_ready[l]) begin
        lane_request_q[l] <= point_request[l];
        lane_bank_q[l]    <= BANKS'(1) << point_request[l].bank;
      end
    end
  end

  // ==========================================================================
  // Bank request registers
  // ==========================================================================

  logic [BANKS-1:0]      req_valid_q;
  request_t [BANKS-1:0]  req_request_q;
  logic [BANKS-1:0][1:0] req_lane_q;
  logic [BANKS-1:0]      fill_valid_q;
  logic [1:0]            fill_slot_q;
  logic [6:0]            fill_beat_q;
  logic [255:0]          fill_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid_q  <= '0;
      fill_valid_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        req_valid_q[b] <= grant[b] != '0;
      end
      fill_valid_q <= beat_valid;
    end
  end

  // The grant is one-hot, so the request mux is an AND-OR without a hold
  request_t [BANKS-1:0]  req_request_next;
  logic [BANKS-1:0][1:0] req_lane_next;

  always_comb begin
    req_request_next = '0;
    req_lane_next    = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (grant[b][l]) begin
          req_request_next[b] = req_request_next[b] | lane_request_q[l];
          req_lane_next[b]    = req_lane_next[b] | 2'(l);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    req_request_q <= req_request_next;
    req_lane_q    <= req_lane_next;
    if (beat_valid != '0) begin
      fill_slot_q <= beat_slot;
      fill_beat_q <= beat_index;
      fill_data_q <= beat_data;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      req_valid[b]   = req_valid_q[b];
      req_slot[b]    = req_request_q[b].slot;
      req_pixel_x[b] = req_request_q[b].pixel_x;
      req_pixel_y[b] = req_request_q[b].pixel_y;
      req_frac_x[b]  = req_request_q[b].frac_x;
      req_frac_y[b]  = req_request_q[b].frac_y;
      req_tag[b]     = {req_lane_q[b], req_request_q[b].cell_context};
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_slot  = fill_slot_q;
  assign fill_beat  = fill_beat_q;
  assign fill_data  = fill_data_q;

  // ==========================================================================
  // Return register and lane selection
  // ==========================================================================

  logic [BANKS-1:0]        ret_valid_q;
  logic [BANKS-1:0][4:0]   ret_tag_q;
  logic [BANKS-1:0][255:0] ret_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= ret_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ret_tag_q  <= ret_tag;
    ret_data_q <= ret_data;
  end

  // Each lane register issues at most once a cycle, so at most one bank
  // returns to a lane in a cycle and the selection is an AND-OR.
  logic [LANES-1:0][BANKS-1:0] return_from;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      return_valid[l]   = 1'b0;
      return_context[l] = '0;
      return_data[l]    = '0;
      for (int b = 0; b < BANKS; b++) begin
        return_from[l][b] = ret_valid_q[b] && ret_tag_q[b][4:3] == 2'(l);
        if (return_from[l][b]) begin
          return_valid[l]   = 1'b1;
          return_context[l] = return_context[l] | ret_tag_q[b][2:0];
          return_data[l]    = return_data[l] | ret_data_q[b];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  function automatic logic single_returns(input logic [LANES-1:0][BANKS-1:0] from, input logic [BANKS-1:0] valid);
    int count;
    single_returns = 1'b1;
    count = 0;
    for (int b = 0; b < BANKS; b++) begin
      count = count + int'(valid[b]);
    end
    if (count > LANES) begin
      single_returns = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < BANKS; a++) begin
        for (int b = a + 1; b < BANKS; b++) begin
          if (from[l][a] && from[l][b]) begin
            single_returns = 1'b0;
          end
        end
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

  // At most LANES returns a cycle, and at most one for each lane
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   single_returns(return_from, ret_valid_q));

  // No request and fill beat to one bank in one cycle
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   (req_valid_q & fill_valid_q) == '0);

endmodule
