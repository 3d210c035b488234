// ============================================================================
// tile_dir.sv: tile directory, lookup pipeline and miss requests
// ============================================================================

module tile_dir #(
  parameter int LANES = 2
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  bev_pkg::config_t              cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0]              sample_valid,
  input  bev_pkg::sample_t [LANES-1:0]  sample,
  output logic [LANES-1:0]              sample_ready,
  output logic [LANES-1:0]              outside_valid,
  output logic [LANES-1:0][2:0]         outside_context,
  input  logic                          flush_valid,
  input  logic                          flush_frame,
  output logic                          flush_done,
  output logic                          lookup_idle,
  output logic                          tile_req_valid,
  input  logic                          tile_req_ready,
  output logic [31:0]                   tile_req_data,
  input  logic [7:0]                    epoch,
  output logic [bev_pkg::SLOTS-1:0]     slot_pending,
  output logic [bev_pkg::SLOTS-1:0]     slot_resident,
  input  logic                          land_valid,
  input  logic [3:0]                    land_slot,
  output logic [LANES-1:0]              point_valid,
  output bev_pkg::request_t [LANES-1:0] point_request,
  input  logic [LANES-1:0]              point_ready,
  output logic [LANES-1:0]              park_valid,
  output bev_pkg::request_t [LANES-1:0] park_request,
  input  logic [bev_pkg::SLOTS-1:0]     region_full,
  input  logic [LANES-1:0]              issue_valid,
  input  logic [LANES-1:0][3:0]         issue_slot
);

  import bev_pkg::*;

  localparam int REF_W = 6;

  typedef struct packed {
    logic        frame;
    logic [2:0]  camera;
    logic [7:0]  tile_y;
    logic [7:0]  tile_x;
  } tag_t;

  typedef struct packed {
    logic [3:0]  pixel_x;
    logic [3:0]  pixel_y;
    logic [5:0]  frac_x;
    logic [5:0]  frac_y;
    logic [2:0]  cell_context;
  } footprint_t;

  // Each bit ORs the candidates below (or above) it on its own, so the
  // choice is a tree of OR gates and not a chain
  function automatic logic [SLOTS-1:0] lowest_slot(input logic [SLOTS-1:0] candidates);
    for (int s = 0; s < SLOTS; s++) begin
      lowest_slot[s] = candidates[s] & ~|(candidates & ((SLOTS'(1) << s) - SLOTS'(1)));
    end
  endfunction

  function automatic logic [SLOTS-1:0] highest_slot(input logic [SLOTS-1:0] candidates);
    for (int s = 0; s < SLOTS; s++) begin
      highest_slot[s] = candidates[s] & ~|(candidates & ~((SLOTS'(2) << s) - SLOTS'(1)));
    end
  endfunction

  function automatic logic [3:0] slot_index(input logic [SLOTS-1:0] one_hot);
    slot_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (one_hot[s]) begin
        slot_index = slot_index | 4'(s);
      end
    end
  endfunction

  // ==========================================================================
  // Directory tables
  // ==========================================================================

  logic [SLOTS-1:0]             slot_valid;
  logic [SLOTS-1:0]             slot_ready;
  logic [SLOTS-1:0]             slot_owed;
  tag_t [SLOTS-1:0]             slot_tag;
  logic [SLOTS-1:0][REF_W-1:0]  slot_refs;

  assign slot_pending  = slot_valid & ~slot_ready;
  assign slot_resident = slot_valid & slot_ready;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic [LANES-1:0]              match_valid;
  tag_t [LANES-1:0]              match_tag;
  footprint_t [LANES-1:0]        match_foot;
  logic [LANES-1:0][BANKS-1:0]   match_mask;

  logic [LANES-1:0]              commit_valid;
  logic [LANES-1:0][3:0]         commit_slot;
  logic [LANES-1:0][SLOTS-1:0]   commit_one_hot;
  logic [LANES-1:0]              commit_allocate;
  logic [LANES-1:0]              commit_fresh;
  logic [LANES-1:0]              commit_done;
  tag_t [LANES-1:0]              commit_tag;
  footprint_t [LANES-1:0]        commit_foot;

  // ==========================================================================
  // Commit and park stage
  // ==========================================================================

  // The slot state is read again here, so a sample whose slot has landed
  // since its lookup goes to its bank and not to the park RAM.
  logic [LANES-1:0] commit_pending;
  logic [LANES-1:0] to_lane;
  logic [LANES-1:0] to_park;
  logic [LANES-1:0] commit_leave;
  logic [LANES-1:0] commit_free;
  logic [LANES-1:0] commit_now;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      commit_now[l]     = commit_valid[l] & ~commit_done[l];
      commit_pending[l] = (commit_fresh[l] & ~commit_done[l]) | ((slot_pending & commit_one_hot[l]) != '0);
      to_lane[l]        = commit_valid[l] & ~commit_pending[l] & point_ready[l];
      to_park[l]        = commit_valid[l] & commit_pending[l] & ((region_full & commit_one_hot[l]) == '0);
      for (int k = 0; k < l; k++) begin
        if (to_park[k] && commit_slot[k][3:2] == commit_slot[l][3:2]) begin
          to_park[l] = 1'b0;
        end
      end
      commit_leave[l] = to_lane[l] | to_park[l];
      commit_free[l]  = ~commit_valid[l] | commit_leave[l];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      point_valid[l]                = commit_valid[l] & ~commit_pending[l];
      point_request[l].bank         = commit_slot[l][3:2];
      point_request[l].slot         = commit_slot[l][1:0];
      point_request[l].pixel_x      = commit_foot[l].pixel_x;
      point_request[l].pixel_y      = commit_foot[l].pixel_y;
      point_request[l].frac_x       = commit_foot[l].frac_x;
      point_request[l].frac_y       = commit_foot[l].frac_y;
      point_request[l].cell_context = commit_foot[l].cell_context;
      park_valid[l]                 = to_park[l];
      park_request[l]               = point_request[l];
    end
  end

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  // Hits, forwarding from the commit stage, and the slots it holds
  logic [LANES-1:0][SLOTS-1:0] hit;
  logic [LANES-1:0][LANES-1:0] forward;
  logic [SLOTS-1:0]            allocating;
  logic [SLOTS-1:0]            held;
  logic [SLOTS-1:0]            hit_any;

  always_comb begin
    allocating = '0;
    held       = '0;
    for (int j = 0; j < LANES; j++) begin
      if (commit_valid[j]) begin
        held = held | commit_one_hot[j];
      end
      if (commit_valid[j] && commit_allocate[j]) begin
        allocating = allocating | commit_one_hot[j];
      end
    end
  end

  always_comb begin
    hit_any = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        hit[l][s] = match_valid[l] & slot_valid[s] & ~allocating[s] & (slot_tag[s] == match_tag[l]);
      end
      hit_any = hit_any | hit[l];
      for (int j = 0; j < LANES; j++) begin
        forward[l][j] = match_valid[l] & commit_valid[j] & (commit_tag[j] == match_tag[l]);
      end
    end
  end

  // Victims: unreferenced, not hit in this cycle and not held by the commit
  // stage, whose counts are not written yet. Even lanes take the lowest
  // eligible slot and odd lanes the highest, an invalid slot first. No hit
  // can name an invalid slot, so only the choice among resident slots waits
  // for the tag compare.
  logic [LANES-1:0][SLOTS-1:0] empty_candidates;
  logic [LANES-1:0][SLOTS-1:0] resident_candidates;
  logic [LANES-1:0][SLOTS-1:0] victim;
  logic [SLOTS-1:0]            free_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_slot[s] = ~slot_valid[s] | (slot_ready[s] & (slot_refs[s] == '0));
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        empty_candidates[l][s]    = match_valid[l] & ~slot_valid[s] & ~held[s] & match_mask[l][s / BANK_SLOTS];
        resident_candidates[l][s] = match_valid[l] & slot_ready[s] & slot_valid[s] & (slot_refs[s] == '0)
                                    & ~held[s] & ~hit_any[s] & match_mask[l][s / BANK_SLOTS];
      end
      if (empty_candidates[l] != '0) begin
        victim[l] = (l % 2 == 0) ? lowest_slot(empty_candidates[l]) : highest_slot(empty_candidates[l]);
      end else begin
        victim[l] = (l % 2 == 0) ? lowest_slot(resident_candidates[l]) : highest_slot(resident_candidates[l]);
      end
    end
  end

  // Resolution: follow an equal lower lane, else forward, else hit, else
  // allocate. A lane follows its leader into the commit stage in the same
  // cycle or not at all.
  logic [LANES-1:0]              resolved;
  logic [LANES-1:0]              allocate;
  logic [LANES-1:0]              fresh;
  logic [LANES-1:0][3:0]         resolved_slot;
  logic [LANES-1:0][SLOTS-1:0]   resolved_one_hot;
  logic [LANES-1:0][SLOTS-1:0]   allocated;
  logic [LANES-1:0]              follows;
  logic [LANES-1:0][1:0]         leader;
  logic [LANES-1:0]              movable;
  logic [LANES-1:0]              advance;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic forwarded;
      forwarded           = 1'b0;
      follows[l]          = 1'b0;
      leader[l]           = '0;
      resolved[l]         = 1'b0;
      allocate[l]         = 1'b0;
      fresh[l]            = 1'b0;
      resolved_slot[l]    = '0;
      resolved_one_hot[l] = '0;
      allocated[l]        = '0;
      for (int k = 0; k < l; k++) begin
        if (!follows[l] && match_valid[k] && match_tag[k] == match_tag[l]) begin
          follows[l]          = 1'b1;
          leader[l]           = 2'(k);
          resolved[l]         = resolved[k];
          fresh[l]            = fresh[k];
          resolved_slot[l]    = resolved_slot[k];
          resolved_one_hot[l] = resolved_one_hot[k];
        end
      end
      if (!follows[l]) begin
        for (int j = 0; j < LANES; j++) begin
          if (!forwarded && forward[l][j]) begin
            forwarded           = 1'b1;
            resolved_slot[l]    = commit_slot[j];
            resolved_one_hot[l] = commit_one_hot[j];
          end
        end
        if (forwarded) begin
          resolved[l] = 1'b1;
        end else if (hit[l] != '0) begin
          resolved[l]         = 1'b1;
          resolved_slot[l]    = slot_index(hit[l]);
          resolved_one_hot[l] = hit[l];
        end else if (victim[l] != '0) begin
          resolved[l]         = 1'b1;
          allocate[l]         = 1'b1;
          fresh[l]            = 1'b1;
          allocated[l]        = victim[l];
          resolved_slot[l]    = slot_index(victim[l]);
          resolved_one_hot[l] = victim[l];
          // A victim that a lower allocating lane also picked is left to it
          for (int k = 0; k < l; k++) begin
            if ((allocated[k] & victim[l]) != '0) begin
              resolved[l]  = 1'b0;
              allocate[l]  = 1'b0;
              fresh[l]     = 1'b0;
              allocated[l] = '0;
            end
          end
        end
      end
    end
  end

  // The leader is the lowest equal lane, which follows nobody
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      movable[l] = match_valid[l] & resolved[l] & commit_free[l];
    end
    for (int l = 0; l < LANES; l++) begin
      advance[l] = movable[l];
      for (int k = 0; k < l; k++) begin
        if (follows[l] && leader[l] == 2'(k)) begin
          advance[l] = movable[l] & movable[k];
        end
      end
    end
  end

  assign sample_ready = ~match_valid | advance;
  assign lookup_idle  = (match_valid == '0) && (commit_valid == '0);

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic [LANES-1:0] take_inside;
  logic [LANES-1:0] take_outside;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      take_inside[l]  = sample_valid[l] & sample_ready[l] & sample[l].visible;
      take_outside[l] = sample_valid[l] & sample_ready[l] & ~sample[l].visible;
    end
  end

  logic [LANES-1:0] outside_valid_q;
  logic [LANES-1:0][2:0] outside_context_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      match_valid     <= '0;
      commit_valid    <= '0;
      commit_done     <= '0;
      outside_valid_q <= '0;
    end else begin
      outside_valid_q <= take_outside;
      for (int l = 0; l < LANES; l++) begin
        if (take_inside[l]) begin
          match_valid[l] <= 1'b1;
        end else if (advance[l]) begin
          match_valid[l] <= 1'b0;
        end
        if (commit_free[l]) begin
          commit_valid[l] <= advance[l];
          commit_done[l]  <= 1'b0;
        end else begin
          commit_done[l]  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      outside_context_q[l] <= sample[l].cell_context;
      if (take_inside[l]) begin
        match_tag[l].frame         <= sample[l].frame;
        match_tag[l].camera        <= sample[l].camera;
        match_tag[l].tile_y        <= sample[l].tile_y;
        match_tag[l].tile_x        <= sample[l].tile_x;
        match_foot[l].pixel_x      <= sample[l].pixel_x;
        match_foot[l].pixel_y      <= sample[l].pixel_y;
        match_foot[l].frac_x       <= sample[l].frac_x;
        match_foot[l].frac_y       <= sample[l].frac_y;
        match_foot[l].cell_context <= sample[l].cell_context;
        match_mask[l]              <= '0;
        if (sample[l].camera < 3'(CAMERAS)) begin
          match_mask[l] <= cfg.bank_mask[sample[l].camera];
        end
      end
      // The stage's payload loads whenever the stage is free, since its valid
      // bit alone says whether a sample came in
      if (commit_free[l]) begin
        commit_slot[l]     <= resolved_slot[l];
        commit_one_hot[l]  <= resolved_one_hot[l];
        commit_allocate[l] <= allocate[l];
        commit_fresh[l]    <= fresh[l];
        commit_tag[l]      <= match_tag[l];
        commit_foot[l]     <= match_foot[l];
      end
    end
  end

  assign outside_valid   = outside_valid_q;
  assign outside_context = outside_context_q;

  // ==========================================================================
  // Frame parity flush
  // ==========================================================================

  // The slots of the waiting cell's parity are dropped once none is pending
  // or referenced and no lookup is in flight, so no tile two frames old hits.
  logic flush_ready;
  logic flush_fire;
  logic flush_done_q;

  always_comb begin
    flush_ready = lookup_idle;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && slot_tag[s].frame == flush_frame && !(slot_ready[s] && slot_refs[s] == '0)) begin
        flush_ready = 1'b0;
      end
    end
  end

  assign flush_fire = flush_valid & ~flush_done_q & flush_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_done_q <= 1'b0;
    end else begin
      flush_done_q <= flush_fire;
    end
  end

  assign flush_done = flush_done_q;

  // ==========================================================================
  // Slot state and reference counts
  // ==========================================================================

  logic [SLOTS-1:0] allocate_write;
  tag_t [SLOTS-1:0] allocate_tag;
  logic [SLOTS-1:0] request_taken;

  always_comb begin
    allocate_write = '0;
    allocate_tag   = slot_tag;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (commit_now[l] && commit_allocate[l] && commit_one_hot[l][s]) begin
          allocate_write[s] = 1'b1;
          allocate_tag[s]   = commit_tag[l];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_ready <= '0;
      slot_owed  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate_write[s]) begin
          slot_valid[s] <= 1'b1;
          slot_ready[s] <= 1'b0;
          slot_owed[s]  <= 1'b1;
        end else begin
          if (land_valid && land_slot == 4'(s)) begin
            slot_ready[s] <= 1'b1;
          end
          if (flush_fire && slot_tag[s].frame == flush_frame) begin
            slot_valid[s] <= 1'b0;
          end
          if (request_taken[s]) begin
            slot_owed[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    slot_tag <= allocate_tag;
  end

  logic [SLOTS-1:0][1:0] refs_up;
  logic [SLOTS-1:0]      refs_down;

  always_comb begin
    refs_up   = '0;
    refs_down = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (commit_now[l] && commit_one_hot[l][s]) begin
          refs_up[s] = refs_up[s] + 2'd1;
        end
        if (issue_valid[l] && issue_slot[l] == 4'(s)) begin
          refs_down[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_refs <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_refs[s] <= slot_refs[s] + REF_W'(refs_up[s]) - REF_W'(refs_down[s]);
      end
    end
  end

  // ==========================================================================
  // Tile request port
  // ==========================================================================

  // The lowest owed slot is chosen into a register, and its request word is
  // formed from that register in the next cycle. The port register loads
  // only when empty, so the late port ready reaches the valid flop alone.
  // Fills take far longer than the cycles lost.
  logic             choice_valid_q;
  logic [SLOTS-1:0] choice_one_hot_q;
  logic             choice_load;
  logic             request_valid_q;
  logic [31:0]      request_data_q;
  logic             request_load;
  tag_t             request_tag;

  assign request_load  = choice_valid_q & ~request_valid_q;
  assign choice_load   = (slot_owed != '0) & (~choice_valid_q | request_load);
  assign request_taken = choice_load ? lowest_slot(slot_owed) : '0;

  always_comb begin
    request_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (choice_one_hot_q[s]) begin
        request_tag = request_tag | slot_tag[s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      choice_valid_q  <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      if (choice_load) begin
        choice_valid_q <= 1'b1;
      end else if (request_load) begin
        choice_valid_q <= 1'b0;
      end
      if (request_load) begin
        request_valid_q <= 1'b1;
      end else if (tile_req_ready) begin
        request_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (choice_load) begin
      choice_one_hot_q <= request_taken;
    end
    if (request_load) begin
      request_data_q <= {epoch, slot_index(choice_one_hot_q), request_tag};
    end
  end

  assign tile_req_valid = request_valid_q & rst_n;
  assign tile_req_data  = request_data_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  function automatic logic tags_unique(input logic [SLOTS-1:0] valid, input tag_t [SLOTS-1:0] tags);
    tags_unique = 1'b1;
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = a + 1; b < SLOTS; b++) begin
        if (valid[a] && valid[b] && tags[a] == tags[b]) begin
          tags_unique = 1'b0;
        end
      end
    end
  endfunction

  function automatic logic refs_safe(input logic [SLOTS-1:0][REF_W-1:0] refs, input logic [SLOTS-1:0][1:0] up, input logic [SLOTS-1:0] down);
    refs_safe = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (down[s] && refs[s] == '0) begin
        refs_safe = 1'b0;
      end
      if (7'(refs[s]) + 7'(up[s]) > 7'(PARK_DEPTH + 2 * LANES + 1)) begin
        refs_safe = 1'b0;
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

  // No two valid slots hold one tag
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   tags_unique(slot_valid, slot_tag));

  // A reference count never underflows or passes the samples that can hold it
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   refs_safe(slot_refs, refs_up, refs_down));

  // Every victim is invalid or resident and unreferenced
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   (allocate_write & ~free_slot) == '0);

endmodule
