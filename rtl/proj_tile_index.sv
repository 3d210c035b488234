// ============================================================================
// proj_tile_index.sv: tile and pixel of an image coordinate
// ============================================================================

module proj_tile_index (
  input  logic [10:0] coordinate,
  output logic [7:0]  tile,
  output logic [3:0]  pixel
);

  // floor(c / 15) is (c * 2185) >> 15 for every c below 2048.
  logic [22:0] scaled;

  assign scaled = 23'(coordinate) * 23'd2185;
  assign tile   = 8'(scaled >> 15);

  // c - 15 t is below 16 and equals c + t modulo 16.
  assign pixel = coordinate[3:0] + tile[3:0];

endmodule
