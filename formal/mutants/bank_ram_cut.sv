// ============================================================================
// bank_ram_cut.sv: bank RAM cut at its pins, formal only
// ============================================================================

// Read data comes from the miter, which gives RAM INDEX of both banks the
// same free value in every cycle. The RAM's inputs are compared there.
module bank_ram #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  assign read_data = $root.bank_gate_miter.ram_read_data[INDEX];

endmodule
