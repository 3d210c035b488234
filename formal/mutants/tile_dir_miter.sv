// ============================================================================
// tile_dir_miter.sv: tile_dir against its commit_valid[0] mutant
// ============================================================================

module tile_dir_miter #(
  parameter int MIN_RESET   = 2,
  parameter int FIRST_RESET = MIN_RESET
) (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  bev_pkg::config_t               cfg,
  input  logic [1:0]                     sample_valid,
  input  bev_pkg::sample_t [1:0]         sample,
  input  logic                           flush_valid,
  input  logic                           flush_frame,
  input  logic                           tile_req_ready,
  input  logic [7:0]                     epoch,
  input  logic                           land_valid,
  input  logic [3:0]                     land_slot,
  input  logic [1:0]                     point_ready,
  input  logic [bev_pkg::SLOTS-1:0]      region_full,
  input  logic [1:0]                     issue_valid,
  input  logic [1:0][3:0]                issue_slot
);

  import bev_pkg::*;

  // --------------------------------------------------------------------------
  // Both directories
  // --------------------------------------------------------------------------

  logic [1:0]                  design_sample_ready;
  logic [1:0]                  design_outside_valid;
  logic [1:0][2:0]             design_outside_context;
  logic                        design_flush_done;
  logic                        design_lookup_idle;
  logic                        design_tile_req_valid;
  logic [31:0]                 design_tile_req_data;
  logic [bev_pkg::SLOTS-1:0]   design_slot_pending;
  logic [bev_pkg::SLOTS-1:0]   design_slot_resident;
  logic [1:0]                  design_point_valid;
  bev_pkg::request_t [1:0]     design_point_request;
  logic [1:0]                  design_park_valid;
  bev_pkg::request_t [1:0]     design_park_request;
  logic [1:0]                  mutant_sample_ready;
  logic [1:0]                  mutant_outside_valid;
  logic [1:0][2:0]             mutant_outside_context;
  logic                        mutant_flush_done;
  logic                        mutant_lookup_idle;
  logic                        mutant_tile_req_valid;
  logic [31:0]                 mutant_tile_req_data;
  logic [bev_pkg::SLOTS-1:0]   mutant_slot_pending;
  logic [bev_pkg::SLOTS-1:0]   mutant_slot_resident;
  logic [1:0]                  mutant_point_valid;
  bev_pkg::request_t [1:0]     mutant_point_request;
  logic [1:0]                  mutant_park_valid;
  bev_pkg::request_t [1:0]     mutant_park_request;

  tile_dir #(
    .LANES (2)
  ) u_design (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_ready    (design_sample_ready),
    .outside_valid   (design_outside_valid),
    .outside_context (design_outside_context),
    .flush_valid     (flush_valid),
    .flush_frame     (flush_frame),
    .flush_done      (design_flush_done),
    .lookup_idle     (design_lookup_idle),
    .tile_req_valid  (design_tile_req_valid),
    .tile_req_ready  (tile_req_ready),
    .tile_req_data   (design_tile_req_data),
    .epoch           (epoch),
    .slot_pending    (design_slot_pending),
    .slot_resident   (design_slot_resident),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .point_valid     (design_point_valid),
    .point_request   (design_point_request),
    .point_ready     (point_ready),
    .park_valid      (design_park_valid),
    .park_request    (design_park_request),
    .region_full     (region_full),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot)
  );

  tile_dir_mutant #(
    .LANES (2)
  ) u_mutant (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cfg             (cfg),
    .sample_valid    (sample_valid),
    .sample          (sample),
    .sample_ready    (mutant_sample_ready),
    .outside_valid   (mutant_outside_valid),
    .outside_context (mutant_outside_context),
    .flush_valid     (flush_valid),
    .flush_frame     (flush_frame),
    .flush_done      (mutant_flush_done),
    .lookup_idle     (mutant_lookup_idle),
    .tile_req_valid  (mutant_tile_req_valid),
    .tile_req_ready  (tile_req_ready),
    .tile_req_data   (mutant_tile_req_data),
    .epoch           (epoch),
    .slot_pending    (mutant_slot_pending),
    .slot_resident   (mutant_slot_resident),
    .land_valid      (land_valid),
    .land_slot       (land_slot),
    .point_valid     (mutant_point_valid),
    .point_request   (mutant_point_request),
    .point_ready     (point_ready),
    .park_valid      (mutant_park_valid),
    .park_request    (mutant_park_request),
    .region_full     (region_full),
    .issue_valid     (issue_valid),
    .issue_slot      (issue_slot)
  );

  // --------------------------------------------------------------------------
  // Power-up and reset
  // --------------------------------------------------------------------------

  // Both directories power up in one arbitrary state, and the trace starts
  // in the power-up reset, which the interface specification requires.
  logic start = 1'b1;

  always_ff @(posedge core_clk) begin
    start <= 1'b0;
  end

  logic state_equal;

  always_comb begin
    state_equal = u_design.match_valid       == u_mutant.match_valid &&
                   u_design.match_tag         == u_mutant.match_tag &&
                   u_design.match_foot        == u_mutant.match_foot &&
                   u_design.match_mask        == u_mutant.match_mask &&
                   u_design.commit_valid      == u_mutant.commit_valid &&
                   u_design.commit_slot       == u_mutant.commit_slot &&
                   u_design.commit_one_hot    == u_mutant.commit_one_hot &&
                   u_design.commit_allocate   == u_mutant.commit_allocate &&
                   u_design.commit_fresh      == u_mutant.commit_fresh &&
                   u_design.commit_done       == u_mutant.commit_done &&
                   u_design.commit_tag        == u_mutant.commit_tag &&
                   u_design.commit_foot       == u_mutant.commit_foot &&
                   u_design.outside_valid_q   == u_mutant.outside_valid_q &&
                   u_design.outside_context_q == u_mutant.outside_context_q &&
                   u_design.flush_done_q      == u_mutant.flush_done_q &&
                   u_design.slot_valid        == u_mutant.slot_valid &&
                   u_design.slot_ready        == u_mutant.slot_ready &&
                   u_design.slot_owed         == u_mutant.slot_owed &&
                   u_design.slot_refs         == u_mutant.slot_refs &&
                   u_design.choice_valid_q    == u_mutant.choice_valid_q &&
                   u_design.choice_one_hot_q  == u_mutant.choice_one_hot_q &&
                   u_design.request_valid_q   == u_mutant.request_valid_q &&
                   u_design.request_data_q    == u_mutant.request_data_q;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
      assume (state_equal && u_design.slot_tag == u_mutant.slot_tag);
    end
  end

  // The power-up reset lasts at least FIRST_RESET cycles and every later
  // one at least MIN_RESET, counted from the first cycle of the trace.
  logic released = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      released <= 1'b1;
    end
  end

  logic [1:0] low_cycles = 2'd0;

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  always_comb begin
    if (low_cycles != 2'd0 && 32'(low_cycles) < (released ? MIN_RESET : FIRST_RESET)) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs in every cycle
  // --------------------------------------------------------------------------

  always_comb begin
    outputs_equal: assert (design_sample_ready    == mutant_sample_ready &&
                    design_outside_valid   == mutant_outside_valid &&
                    design_outside_context == mutant_outside_context &&
                    design_flush_done      == mutant_flush_done &&
                    design_lookup_idle     == mutant_lookup_idle &&
                    design_tile_req_valid  == mutant_tile_req_valid &&
                    design_tile_req_data   == mutant_tile_req_data &&
                    design_slot_pending    == mutant_slot_pending &&
                    design_slot_resident   == mutant_slot_resident &&
                    design_point_valid     == mutant_point_valid &&
                    design_point_request   == mutant_point_request &&
                    design_park_valid      == mutant_park_valid &&
                    design_park_request    == mutant_park_request);
  end

  // --------------------------------------------------------------------------
  // Invariants that carry the induction
  // --------------------------------------------------------------------------

  // The lane-0 property of the directory, as in tile_dir_lane0.sv
  always_comb begin
    if (!start && rst_n && !u_design.commit_valid[0]) begin
      lane0_empty_holds_nothing: assert (u_design.commit_one_hot[0] == '0 && !u_design.commit_allocate[0]);
    end
  end

  // The mutant writes the tag of its stale slot in the second cycle of a
  // reset, which leaves that slot invalid and not owed. Every other
  // register is equal, and a tag differs only in a slot that no valid
  // state, owed request or chosen request names.
  logic tags_equal;

  always_comb begin
    tags_equal = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if ((u_design.slot_valid[s] || u_design.slot_owed[s]
           || (u_design.choice_valid_q && u_design.choice_one_hot_q[s]))
       && u_design.slot_tag[s] != u_mutant.slot_tag[s]) begin
        tags_equal = 1'b0;
      end
    end
  end

  always_comb begin
    registers_equal: assert (state_equal);
    named_tags_equal: assert (tags_equal);
  end

endmodule
