// Histogram of frame peak scores, 32 saturating bins.
module twine_histogram (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         hist_inc,
  input  [4:0]  hist_bin,
  input         cmd_hist_clear,   // wins over an increment in the same cycle
  input  [4:0]  hist_rd_bin,
  output [15:0] hist_rd_data
);

  wire [15:0] bin_count [0:31];

  // INCREMENT OF THE SELECTED BIN
  wire [15:0] count_now  = bin_count[hist_bin];
  wire [15:0] count_next = (count_now == 16'hffff) ? count_now : count_now + 16'h0001;
  wire [15:0] bin_data   = cmd_hist_clear ? 16'h0000 : count_next;

  // BIN COUNTERS
  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_bin
      localparam [4:0] BIN = b;

      wire       bin_clk;
      reg [15:0] count;

      twine_clock_gate u_gate (
        .clk     (clk),
        .enable  (cmd_hist_clear || (hist_inc && hist_bin == BIN)),
        .scan_en (scan_en),
        .gclk    (bin_clk)
      );

      always @(posedge bin_clk or negedge rst_n) begin
        if (!rst_n)
          count <= 16'h0000;
        else
          count <= bin_data;
      end

      assign bin_count[b] = count;
    end
  endgenerate

  assign hist_rd_data = bin_count[hist_rd_bin];

endmodule
