// Correlation template of 16 rows of sixteen 6-bit coefficients.
module twine_template_store (
  input             clk,
  input             scan_en,
  input             tmpl_wr_en,
  input      [3:0]  tmpl_wr_row,
  input      [1:0]  tmpl_wr_word,
  input      [31:0] tmpl_wr_data,
  input      [3:0]  tmpl_rb_row,
  input      [1:0]  tmpl_rb_word,
  output reg [31:0] tmpl_rb_data,
  input             tmpl_rd_en,
  input      [3:0]  tmpl_rd_row,
  output reg [95:0] tmpl_rd_data    // coefficient c at [6c+5:6c]
);

  // WORD FLOPS
  // Each 32-bit word of a row has its own clock gate, so a register write
  // needs no load enable on the flops.
  wire [95:0] row_bits [0:15];

  genvar r;
  genvar w;
  generate
    for (r = 0; r < 16; r = r + 1) begin : g_row
      localparam [3:0] ROW = r;

      for (w = 0; w < 3; w = w + 1) begin : g_word
        localparam [1:0] WORD = w;

        wire       word_clk;
        reg [31:0] bits;

        twine_clock_gate u_gate (
          .clk     (clk),
          .enable  (tmpl_wr_en && tmpl_wr_row == ROW && tmpl_wr_word == WORD),
          .scan_en (scan_en),
          .gclk    (word_clk)
        );

        always @(posedge word_clk)
          bits <= tmpl_wr_data;

        assign row_bits[r][32 * w + 31:32 * w] = bits;
      end
    end
  endgenerate

  // REGISTER READ-BACK
  wire [95:0] rb_row = row_bits[tmpl_rb_row];

  always @(*) begin
    case (tmpl_rb_word)
      2'd0:    tmpl_rb_data = rb_row[31:0];
      2'd1:    tmpl_rb_data = rb_row[63:32];
      2'd2:    tmpl_rb_data = rb_row[95:64];
      default: tmpl_rb_data = 32'h0;
    endcase
  end

  // CORRELATOR READ BUS
  wire read_clk;

  twine_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (tmpl_rd_en),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk)
    tmpl_rd_data <= row_bits[tmpl_rd_row];

endmodule
