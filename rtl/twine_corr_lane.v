// One correlator lane: window select, products, adder tree and score accumulator.
module twine_corr_lane (
  input             clk,
  input             scan_en,
  input             enable,       // a row is in one of the three stages
  input      [39:0] tile_row_a,
  input      [39:0] tile_row_b,
  input      [4:0]  window_dx,
  input             window_use_b,
  input      [95:0] coef,
  input             first_row,    // stage-3 row is row 0 of a position
  output     [13:0] score
);

  wire lane_clk;

  twine_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // WINDOW SELECT
  // The row is padded to 64 bits so that every window_dx selects defined bits.
  wire [63:0] tile_row = {24'h000000, window_use_b ? tile_row_b : tile_row_a};

  reg [15:0] window;

  always @(posedge lane_clk)
    window <= tile_row[{1'b0, window_dx} +: 16];

  // PRODUCTS AND GROUP SUMS
  wire [5:0] term [0:15];

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_term
      assign term[c] = coef[6*c +: 6] & {6{window[c]}};
    end
  endgenerate

  reg [7:0] group_sum [0:3];

  integer g;

  always @(posedge lane_clk) begin
    for (g = 0; g < 4; g = g + 1)
      group_sum[g] <= {2'b00, term[4*g]} + {2'b00, term[4*g+1]}
                    + {2'b00, term[4*g+2]} + {2'b00, term[4*g+3]};
  end

  // ACCUMULATE
  reg  [13:0] accumulator;
  wire [13:0] row_base = first_row ? 14'h0 : accumulator;

  always @(posedge lane_clk)
    accumulator <= row_base + {6'h00, group_sum[0]} + {6'h00, group_sum[1]}
                 + {6'h00, group_sum[2]} + {6'h00, group_sum[3]};

  assign score = accumulator;

endmodule
