// ============================================================================
// bank_gate_miter.sv: bev_bank against its footprint-gate mutant
// ============================================================================

module bank_gate_miter #(
  parameter bit TEST_MODE_FREE = 1'b0,
  parameter bit RETURNS_ONLY   = 1'b0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_valid,
  input  logic [1:0]   req_slot,
  input  logic [3:0]   req_pixel_x,
  input  logic [3:0]   req_pixel_y,
  input  logic [5:0]   req_frac_x,
  input  logic [5:0]   req_frac_y,
  input  logic [4:0]   req_tag,
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic [6:0]   fill_beat,
  input  logic [255:0] fill_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  input  logic [3:0][bev_pkg::PIXEL_W-1:0] ram_read_data
);

  localparam int RAMS = 4;

  // --------------------------------------------------------------------------
  // Both banks
  // --------------------------------------------------------------------------

  logic         design_ret_valid;
  logic [4:0]   design_ret_tag;
  logic [255:0] design_ret_data;
  logic [3:0]   design_scan_out;
  logic         mutant_ret_valid;
  logic [4:0]   mutant_ret_tag;
  logic [255:0] mutant_ret_data;
  logic [3:0]   mutant_scan_out;

  bev_bank u_design (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_pixel_x (req_pixel_x),
    .req_pixel_y (req_pixel_y),
    .req_frac_x  (req_frac_x),
    .req_frac_y  (req_frac_y),
    .req_tag     (req_tag),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .ret_valid   (design_ret_valid),
    .ret_tag     (design_ret_tag),
    .ret_data    (design_ret_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (design_scan_out)
  );

  bev_bank_mutant u_mutant (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_slot    (req_slot),
    .req_pixel_x (req_pixel_x),
    .req_pixel_y (req_pixel_y),
    .req_frac_x  (req_frac_x),
    .req_frac_y  (req_frac_y),
    .req_tag     (req_tag),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .ret_valid   (mutant_ret_valid),
    .ret_tag     (mutant_ret_tag),
    .ret_data    (mutant_ret_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (mutant_scan_out)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // Both banks power up in one arbitrary state
  logic start = 1'b1;

  always_ff @(posedge core_clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (u_design.s1_rst_n         == u_mutant.s1_rst_n);
      assume (u_design.s1_request_valid == u_mutant.s1_request_valid);
      assume (u_design.s1_request_slot  == u_mutant.s1_request_slot);
      assume (u_design.s1_pixel_x       == u_mutant.s1_pixel_x);
      assume (u_design.s1_pixel_y       == u_mutant.s1_pixel_y);
      assume (u_design.s1_frac_x        == u_mutant.s1_frac_x);
      assume (u_design.s1_frac_y        == u_mutant.s1_frac_y);
      assume (u_design.s1_tag           == u_mutant.s1_tag);
      assume (u_design.s1_fill_valid    == u_mutant.s1_fill_valid);
      assume (u_design.s1_fill_slot     == u_mutant.s1_fill_slot);
      assume (u_design.s1_fill_beat     == u_mutant.s1_fill_beat);
      assume (u_design.s1_fill_data     == u_mutant.s1_fill_data);
      assume (u_design.s2_valid         == u_mutant.s2_valid);
      assume (u_design.s2_tag           == u_mutant.s2_tag);
      assume (u_design.s2_frac_x        == u_mutant.s2_frac_x);
      assume (u_design.s2_frac_y        == u_mutant.s2_frac_y);
      assume (u_design.s2_odd_x         == u_mutant.s2_odd_x);
      assume (u_design.s2_odd_y         == u_mutant.s2_odd_y);
      assume (u_design.s3_valid         == u_mutant.s3_valid);
      assume (u_design.s3_tag           == u_mutant.s3_tag);
      assume (u_design.s3_frac_x        == u_mutant.s3_frac_x);
      assume (u_design.s3_frac_y        == u_mutant.s3_frac_y);
      assume (u_design.s4_valid         == u_mutant.s4_valid);
      assume (u_design.s4_tag           == u_mutant.s4_tag);
      assume (u_design.s4_frac_y        == u_mutant.s4_frac_y);
      assume (u_design.ret_valid        == u_mutant.ret_valid);
      assume (u_design.ret_tag          == u_mutant.ret_tag);
      assume (u_design.s4_frac_x        == u_mutant.s4_frac_x);
      assume (u_design.ret_frac_x       == u_mutant.ret_frac_x);
      assume (u_design.ret_frac_y       == u_mutant.ret_frac_y);
      for (int k = 0; k < 4; k++) begin
        assume (u_design.s3_pixels[k]  == u_mutant.s3_pixels[k]);
        assume (u_design.s4_pixels[k]  == u_mutant.s4_pixels[k]);
        assume (u_design.ret_pixels[k] == u_mutant.ret_pixels[k]);
      end
    end
  end

  // Functional mode
  always_comb begin
    if (!TEST_MODE_FREE) begin
      assume (!test_mode);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs and RAM pins in every cycle
  // --------------------------------------------------------------------------

  // Both copies store the blend operands in place of ret_data, which they
  // tie to 0, so the operands are compared with it.
  logic ret_equal;
  logic ram_pins_equal;

  always_comb begin
    ret_equal = design_ret_tag == mutant_ret_tag
             && design_ret_data == mutant_ret_data
             && u_design.ret_frac_x == u_mutant.ret_frac_x
             && u_design.ret_frac_y == u_mutant.ret_frac_y;
    for (int k = 0; k < 4; k++) begin
      if (u_design.ret_pixels[k] != u_mutant.ret_pixels[k]) begin
        ret_equal = 1'b0;
      end
    end
  end

  always_comb begin
    ram_pins_equal = 1'b1;
    for (int k = 0; k < RAMS; k++) begin
      if (u_design.ram_enable[k]     != u_mutant.ram_enable[k]
       || u_design.ram_write[k]      != u_mutant.ram_write[k]
       || u_design.ram_address[k]    != u_mutant.ram_address[k]
       || u_design.ram_write_data[k] != u_mutant.ram_write_data[k]) begin
        ram_pins_equal = 1'b0;
      end
    end
  end

  // Tag and data are split by ret_valid, so a counterexample names the
  // case. RETURNS_ONLY leaves out the held values, which the crossbar never
  // reads.
  always_comb begin
    ret_valid_equal: assert (design_ret_valid == mutant_ret_valid);
    if (design_ret_valid) begin
      returned_equal: assert (ret_equal);
    end else if (!RETURNS_ONLY) begin
      held_equal: assert (ret_equal);
    end
    scan_out_equal: assert (design_scan_out == mutant_scan_out);
    ram_pins_match: assert (ram_pins_equal);
  end

endmodule
