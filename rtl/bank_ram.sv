// ============================================================================
// bank_ram.sv: 256x128 single-port pixel RAM wrapper
// ============================================================================

module bank_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro does nothing on an edge with ce_in low, so its clock is gated
  // by the same enable to save the clock pin's energy on idle cycles.
  logic ram_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
