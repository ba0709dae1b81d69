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
  wire        write_clk;
  wire        read_clk;

  // PORT CLOCKS
  // Each port is clocked only in a cycle in which it is selected. The write port also takes the
  // edge of every read, so that the read is compared with a write select and address latched on
  // the same edge, never with those of an older write.
  twine_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_en | rd_en),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  twine_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rd_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // Both ports are deselected during scan shift to keep the array unchanged.
  wire write_select_n = ~(wr_en & ~scan_en);
  wire read_select_n = ~(rd_en & ~scan_en);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
