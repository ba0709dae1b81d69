// Shifted photon position, bank word addresses and weight factors.
module twine_photon_stage (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             ph_valid,
  input      [5:0]  ph_x,
  input      [5:0]  ph_y,
  input      [15:0] ph_shift_x,
  input      [15:0] ph_shift_y,
  input             acc_hold,
  input             cmd_clear,
  output reg [3:0]  bank_valid,   // footprint pixel of each bank lies in the grid
  output reg [39:0] bank_word,    // bank b at [10b+9:10b]
  output reg [17:0] factor_x,     // x weight factor of the odd and even columns
  output reg [17:0] factor_y,     // y weight factor of the odd and even rows
  output            photon_busy
);

  // SHIFTED POSITION
  // X = 256x - shift_x fits 17 bits with its sign for every 16-bit shift.
  wire [16:0] pos_x = {3'b000, ph_x, 8'h00} - {ph_shift_x[15], ph_shift_x};
  wire [16:0] pos_y = {3'b000, ph_y, 8'h00} - {ph_shift_y[15], ph_shift_y};

  wire [8:0] u0 = pos_x[16:8];
  wire [8:0] v0 = pos_y[16:8];

  // WEIGHT FACTORS
  // Pixel u0 takes 256 - a and pixel u0 + 1 takes a. Registering both factors
  // keeps the subtraction and the select out of the bank's multiplier.
  wire [8:0] near_x = 9'd256 - {1'b0, pos_x[7:0]};
  wire [8:0] near_y = 9'd256 - {1'b0, pos_y[7:0]};
  wire [8:0] far_x = {1'b0, pos_x[7:0]};
  wire [8:0] far_y = {1'b0, pos_y[7:0]};

  // FOOTPRINT COLUMNS AND ROWS
  // Halved coordinates of the footprint pixels. The even column is u0 rounded up to
  // even and the odd column u0 with its low bit set, rows alike.
  wire [7:0] col_even = u0[8:1] + {7'h00, u0[0]};
  wire [7:0] col_odd  = u0[8:1];
  wire [7:0] row_even = v0[8:1] + {7'h00, v0[0]};
  wire [7:0] row_odd  = v0[8:1];

  wire col_even_in = (col_even[7:5] == 3'b000);
  wire col_odd_in  = (col_odd[7:5] == 3'b000);
  wire row_even_in = (row_even[7:5] == 3'b000);
  wire row_odd_in  = (row_odd[7:5] == 3'b000);

  wire [3:0] footprint_in = {row_odd_in & col_odd_in,
                             row_odd_in & col_even_in,
                             row_even_in & col_odd_in,
                             row_even_in & col_even_in};

  // STALE PHOTON AFTER A CLEAR
  // The photon that the extractor holds through a clear belongs to the discarded
  // frame, so the first one taken after the clear is dropped.
  reg ph_stale;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ph_stale <= 1'b0;
    else if (cmd_clear)
      ph_stale <= 1'b1;
    else if (!acc_hold)
      ph_stale <= 1'b0;
  end

  // STAGE REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_valid <= 4'h0;
    else if (cmd_clear)
      bank_valid <= 4'h0;
    else if (!acc_hold)
      bank_valid <= footprint_in & {4{ph_valid && !ph_stale}};
  end

  // Words and factors load only with a photon. The banks use them only behind
  // bank_valid, which is low for every other slot.
  wire stage_clk;

  twine_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (ph_valid && !acc_hold),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always @(posedge stage_clk) begin
    bank_word[9:0]   <= {row_even[4:0], col_even[4:0]};
    bank_word[19:10] <= {row_even[4:0], col_odd[4:0]};
    bank_word[29:20] <= {row_odd[4:0], col_even[4:0]};
    bank_word[39:30] <= {row_odd[4:0], col_odd[4:0]};
    factor_x <= u0[0] ? {near_x, far_x} : {far_x, near_x};
    factor_y <= v0[0] ? {near_y, far_y} : {far_y, near_y};
  end

  assign photon_busy = ph_valid || (bank_valid != 4'h0);

  // LATENCY CHECK
  // Stages behind the read issue never stall, so a photon that is held at most once
  // reaches its write within five cycles of issue.
  reg ph_held;
  reg stage_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_held <= 1'b0;
      stage_held <= 1'b0;
    end else begin
      ph_held <= acc_hold && ph_valid;
      if (acc_hold)
        stage_held <= 1'b1;
      else
        stage_held <= ph_held;
    end
  end

  always @(posedge clk) begin
    if (acc_hold && !cmd_clear && ph_valid && !ph_stale)
      assert (!ph_held);
    if (acc_hold && !cmd_clear && bank_valid != 4'h0)
      assert (!stage_held);
  end

endmodule
