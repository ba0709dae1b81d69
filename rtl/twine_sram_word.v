// Score and accumulator SRAM, port 0 writes and port 1 reads.
module twine_sram_word (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        wr_en,
  input  wire [8:0]  wr_addr,
  input  wire [31:0] wr_data,
  input  wire        rd_en,
  input  wire [8:0]  rd_addr,
  output wire [31:0] rd_data
);

  wire [31:0] unused_port0_data;

  // Both ports are deselected during scan shift to keep the array unchanged.
  wire write_select_n = ~(wr_en & ~scan_en);
  wire read_select_n = ~(rd_en & ~scan_en);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
