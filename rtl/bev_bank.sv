// ============================================================================
// bev_bank.sv: tile pixel bank and bilinear blend
// ============================================================================

module bev_bank (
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
  output logic         ret_valid,
  output logic [4:0]   ret_tag,
  output logic [255:0] ret_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  import bev_pkg::*;

  localparam int RAMS = 4;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                s1_rst_n;
  logic                s1_request_valid;
  logic [1:0]          s1_request_slot;
  logic [3:0]          s1_pixel_x;
  logic [3:0]          s1_pixel_y;
  logic [5:0]          s1_frac_x;
  logic [5:0]          s1_frac_y;
  logic [TAG_W-1:0]    s1_tag;
  logic                s1_fill_valid;
  logic [1:0]          s1_fill_slot;
  logic [6:0]          s1_fill_beat;
  logic [BEAT_W-1:0]   s1_fill_data;

  always_ff @(posedge core_clk) begin
    s1_rst_n        <= core_rst_n;
    s1_request_slot <= req_slot;
    s1_pixel_x      <= req_pixel_x;
    s1_pixel_y      <= req_pixel_y;
    s1_frac_x       <= req_frac_x;
    s1_frac_y       <= req_frac_y;
    s1_tag          <= req_tag;
    s1_fill_slot    <= fill_slot;
    s1_fill_beat    <= fill_beat;
    s1_fill_data    <= fill_data;
  end

  always_ff @(posedge core_clk) begin
    if (!s1_rst_n) begin
      s1_request_valid <= 1'b0;
      s1_fill_valid    <= 1'b0;
    end else begin
      s1_request_valid <= req_valid;
      s1_fill_valid    <= fill_valid;
    end
  end

  // The checks hold from the first reset on, since a random start state
  // breaks them before any reset has acted. The initial value is for
  // simulation; the flag drives nothing but the checks.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    if (!s1_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Requests and fills never share a cycle
  assert property (@(posedge core_clk) disable iff (s1_rst_n !== 1'b1 || !checks_on)
                   !(s1_request_valid && s1_fill_valid));

  // --------------------------------------------------------------------------
  // RAM access
  // --------------------------------------------------------------------------

  // RAM p holds the pixels of parity p = 2 y[0] + x[0]. A request reads in
  // each RAM the one footprint pixel of its parity, so the RAM column is
  // px >> 1, plus one where px is odd and the RAM holds even columns.
  logic                ram_enable     [RAMS];
  logic                ram_write      [RAMS];
  logic [7:0]          ram_address    [RAMS];
  logic [PIXEL_W-1:0]  ram_write_data [RAMS];
  logic [PIXEL_W-1:0]  ram_read_data  [RAMS];

  always_comb begin
    for (int parity = 0; parity < RAMS; parity++) begin
      logic       fill_row;
      logic [2:0] column;
      logic [2:0] row;

      fill_row = s1_fill_valid && (s1_fill_beat[3] == parity[1]);
      column   = s1_pixel_x[3:1] + 3'(s1_pixel_x[0] && !parity[0]);
      row      = s1_pixel_y[3:1] + 3'(s1_pixel_y[0] && !parity[1]);

      ram_enable[parity]     = s1_request_valid || fill_row;
      ram_write[parity]      = fill_row;
      ram_write_data[parity] = parity[0] ? s1_fill_data[2*PIXEL_W-1:PIXEL_W] : s1_fill_data[PIXEL_W-1:0];
      if (s1_fill_valid) begin
        ram_address[parity] = {s1_fill_slot, s1_fill_beat[6:4], s1_fill_beat[2:0]};
      end else begin
        ram_address[parity] = {s1_request_slot, row, column};
      end
    end
  end

  bank_ram u_ram0 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .chip_enable  (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0])
  );

  bank_ram u_ram1 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .chip_enable  (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1])
  );

  bank_ram u_ram2 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .chip_enable  (ram_enable[2]),
    .write_enable (ram_write[2]),
    .address      (ram_address[2]),
    .write_data   (ram_write_data[2]),
    .read_data    (ram_read_data[2])
  );

  bank_ram u_ram3 (
    .clk          (core_clk),
    .test_mode    (test_mode),
    .chip_enable  (ram_enable[3]),
    .write_enable (ram_write[3]),
    .address      (ram_address[3]),
    .write_data   (ram_write_data[3]),
    .read_data    (ram_read_data[3])
  );

  // Request beside the RAM read
  logic                s2_valid;
  logic [TAG_W-1:0]    s2_tag;
  logic [5:0]          s2_frac_x;
  logic [5:0]          s2_frac_y;
  logic                s2_odd_x;
  logic                s2_odd_y;

  always_ff @(posedge core_clk) begin
    s2_tag    <= s1_tag;
    s2_frac_x <= s1_frac_x;
    s2_frac_y <= s1_frac_y;
    s2_odd_x  <= s1_pixel_x[0];
    s2_odd_y  <= s1_pixel_y[0];
  end

  always_ff @(posedge core_clk) begin
    if (!s1_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_request_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Footprint register
  // --------------------------------------------------------------------------

  // Footprint pixel k sits in RAM k ^ {py[0], px[0]}.
  logic                s3_valid;
  logic                s3_clk;
  logic [TAG_W-1:0]    s3_tag;
  logic [PIXEL_W-1:0]  s3_pixels [4];
  logic [5:0]          s3_frac_x;
  logic [5:0]          s3_frac_y;

  clock_gate u_gate_s3 (
    .clk         (core_clk),
    .enable      (s2_valid),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_tag    <= s2_tag;
    s3_frac_x <= s2_frac_x;
    s3_frac_y <= s2_frac_y;
    for (int k = 0; k < 4; k++) begin
      s3_pixels[k] <= ram_read_data[2'(k) ^ {s2_odd_y, s2_odd_x}];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!s1_rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Row blend
  // --------------------------------------------------------------------------

  // The blend is split along x, then y, each step as 64 a + f (b - a). The
  // top row gives h0 = 64 p0 + fx (p1 - p0), and the slope h1 - h0 comes
  // from the pixel differences. The result is the same integer as the
  // four-weight sum, with 6-bit instead of 13-bit multipliers.
  logic                s4_valid;
  logic                s4_clk;
  logic [TAG_W-1:0]    s4_tag;
  logic [5:0]          s4_frac_y;
  logic signed [13:0]  s4_top   [CHANNELS];
  logic signed [14:0]  s4_slope [CHANNELS];

  clock_gate u_gate_s4 (
    .clk         (core_clk),
    .enable      (s3_valid),
    .test_enable (test_mode),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_tag    <= s3_tag;
    s4_frac_y <= s3_frac_y;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic signed [7:0]  pixel [4];
      logic signed [8:0]  step_x;
      logic signed [8:0]  step_y;
      logic signed [9:0]  step_xy;
      logic signed [13:0] top;
      logic signed [14:0] slope;

      for (int k = 0; k < 4; k++) begin
        pixel[k] = s3_pixels[k][8*channel +: 8];
      end
      step_x  = 9'(pixel[1]) - 9'(pixel[0]);
      step_y  = 9'(pixel[2]) - 9'(pixel[0]);
      step_xy = 10'(pixel[3]) - 10'(pixel[2]) - 10'(pixel[1]) + 10'(pixel[0]);
      top     = $signed({pixel[0], 6'd0}) + $signed({1'b0, s3_frac_x}) * step_x;
      slope   = $signed({step_y, 6'd0}) + $signed({1'b0, s3_frac_x}) * step_xy;
      s4_top[channel]   <= top;
      s4_slope[channel] <= slope;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!s1_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Column blend and output register
  // --------------------------------------------------------------------------

  logic                ret_clk;

  clock_gate u_gate_ret (
    .clk         (core_clk),
    .enable      (s4_valid),
    .test_enable (test_mode),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_tag <= s4_tag;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic signed [19:0] sum;

      sum = $signed({s4_top[channel], 6'd0}) + $signed({1'b0, s4_frac_y}) * s4_slope[channel];
      ret_data[16*channel +: 16] <= 16'(sum >>> 4);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!s1_rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= s4_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, so the RTL only holds the ports.
  assign scan_out = '0;

endmodule
