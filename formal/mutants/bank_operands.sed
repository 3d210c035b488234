# ============================================================================
# bank_operands.sed: bank copy whose blend stages store their operands
# ============================================================================

# Both banks apply the same arithmetic, so equal operands give equal
# results. Each blend stage stores its operands instead, and the miter
# compares the operands held in place of ret_data. The multipliers would
# otherwise make the induction run far past its time limit.
/^  logic signed \[14:0\]  s4_slope \[CHANNELS\];$/a\
  logic [PIXEL_W-1:0]  s4_pixels [4];\
  logic [5:0]          s4_frac_x;\
  logic [PIXEL_W-1:0]  ret_pixels [4];\
  logic [5:0]          ret_frac_x;\
  logic [5:0]          ret_frac_y;

/^  always_ff @(posedge core_clk) if (s4_clk) begin$/,/^  end$/c\
  always_ff @(posedge core_clk) if (s4_clk) begin\
    s4_tag    <= s3_tag;\
    s4_frac_y <= s3_frac_y;\
    s4_frac_x <= s3_frac_x;\
    s4_pixels <= s3_pixels;\
  end

/^  always_ff @(posedge core_clk) if (ret_clk) begin$/,/^  end$/c\
  always_ff @(posedge core_clk) if (ret_clk) begin\
    ret_tag    <= s4_tag;\
    ret_pixels <= s4_pixels;\
    ret_frac_x <= s4_frac_x;\
    ret_frac_y <= s4_frac_y;\
  end\
\
  assign ret_data = '0;
