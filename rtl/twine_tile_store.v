// Reference-star tile of 40x40 photon bits with two row read buses.
module twine_tile_store (
  input             clk,
  input             scan_en,
  input             tile_wr_en,
  input      [5:0]  tile_wr_row,
  input      [39:0] tile_wr_data,   // bit c is tile column c
  input             tile_rd_en,
  input      [5:0]  tile_rd_row,    // 0 to 39
  output reg [39:0] tile_row_a,     // row tile_rd_row
  output reg [39:0] tile_row_b      // row tile_rd_row + 1, zero past row 39
);

  // ROW FLOPS
  // Rows 40 to 63 read as zeros, so every read index has a defined value.
  wire [39:0] row_bits [0:63];

  genvar r;
  generate
    for (r = 0; r < 40; r = r + 1) begin : g_row
      localparam [5:0] ROW = r;

      wire       row_clk;
      reg [39:0] bits;

      twine_clock_gate u_gate (
        .clk     (clk),
        .enable  (tile_wr_en && tile_wr_row == ROW),
        .scan_en (scan_en),
        .gclk    (row_clk)
      );

      always @(posedge row_clk)
        bits <= tile_wr_data;

      assign row_bits[r] = bits;
    end
  endgenerate

  generate
    for (r = 40; r < 64; r = r + 1) begin : g_blank
      assign row_bits[r] = 40'h0;
    end
  endgenerate

  // READ BUSES
  wire       read_clk;
  wire [5:0] rd_row_next = tile_rd_row + 6'd1;

  twine_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (tile_rd_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    tile_row_a <= row_bits[tile_rd_row];
    tile_row_b <= row_bits[rd_row_next];
  end

endmodule
