// Pixel stream intake, photon threshold, map word packer and tile row writes.
module twine_frontend (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // PIXEL STREAM
  input  wire        pix_valid,
  input  wire        pix_sof,
  input  wire [15:0] pix_data,
  output reg         pix_ready,

  // SETTINGS
  input  wire        cfg_run,
  input  wire [15:0] cfg_photon_threshold,
  input  wire [13:0] cfg_accept_threshold,
  input  wire [4:0]  cfg_tile_x,
  input  wire [4:0]  cfg_tile_y,
  input  wire [3:0]  cfg_hist_shift,
  input  wire [7:0]  cfg_readout_interval,
  output reg  [7:0]  frame_readout_interval,

  // TILE STORE
  output reg         tile_wr_en,
  output reg  [5:0]  tile_wr_row,
  output reg  [39:0] tile_wr_data,
  input  wire [6:0]  corr_row_free,

  // FRAME EVENTS
  output reg         frame_open,
  output reg         frame_half,
  output reg  [13:0] frame_accept_threshold,
  output reg  [3:0]  frame_hist_shift,
  output wire        frame_start,
  output wire        frame_close,     // 4,096th pixel taken
  output wire        frame_drop,
  output wire        intake_idle,     // no pixel between the port and the judge stage
  output wire        frame_written,   // last map word latched by the macro
  output wire        frame_request,   // last tile row written
  output wire        extra_pixel,

  // MAP RELEASE
  input  wire [1:0]  map_held,
  input  wire        ext_busy,
  input  wire        ext_half,
  input  wire [7:0]  ext_pass,        // words of ext_half already read

  // MAP READ PORT
  input  wire        map_rd_en,
  input  wire [7:0]  map_rd_addr,
  output wire [31:0] map_rd_data
);

  // PIXEL CAPTURE
  reg        capture_valid;
  reg        capture_sof;
  reg [15:0] capture_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= pix_valid & pix_ready & cfg_run;
  end

  always @(posedge clk) begin
    capture_sof <= pix_sof;
    capture_data <= pix_data;
  end

  // PHOTON THRESHOLD
  reg [15:0] photon_threshold;

  wire [15:0] threshold_now = capture_sof ? cfg_photon_threshold : photon_threshold;
  wire        capture_photon = (capture_data >= threshold_now);

  wire threshold_clk;

  twine_clock_gate u_threshold_gate (
    .clk     (clk),
    .enable  (capture_valid && capture_sof),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always @(posedge threshold_clk)
    photon_threshold <= cfg_photon_threshold;

  // JUDGE STAGE
  // A pixel is judged and counted two edges after the edge that takes it.
  reg head_valid;
  reg head_sof;
  reg head_photon;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= capture_valid;
  end

  always @(posedge clk) begin
    head_sof <= capture_sof;
    head_photon <= capture_photon;
  end

  assign intake_idle = ~capture_valid & ~head_valid;

  // RUN AS TAKEN
  // RUN reaches the judge stage two edges late, as the pixels do, so a pixel taken before
  // the edge of a RUN write is judged under the old value.
  reg run_taken;
  reg run_judged;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_taken <= 1'b0;
      run_judged <= 1'b0;
    end else begin
      run_taken <= cfg_run;
      run_judged <= run_taken;
    end
  end

  // PIXEL CLASSES
  reg  [5:0] pos_x;
  reg  [5:0] pos_y;

  wire head_start = head_valid & head_sof;
  wire head_pixel = head_valid & ~head_sof & frame_open;
  wire frame_last = (pos_x == 6'd63) && (pos_y == 6'd63);

  assign extra_pixel = head_valid & ~head_sof & ~frame_open;
  assign frame_start = head_start;
  assign frame_drop = frame_open & (~run_judged | head_start);

  // TILE ROW POSITION
  reg  [5:0] tile_x_last;
  reg  [4:0] tile_y;

  wire [6:0] row_offset = {1'b0, pos_y} - {2'b00, tile_y};
  wire       row_in_tile = ~row_offset[6] & (row_offset[5:0] < 6'd40);
  wire       row_done = row_in_tile & (pos_x == tile_x_last);

  // MAP WORD
  reg        word_pending;
  reg        word_last;
  reg        map_wr_en;
  reg [7:0]  map_wr_addr;
  reg [31:0] map_wr_data;

  wire word_done = (pos_x[4:0] == 5'd31);

  // The hold at the port keeps every pixel that reaches this stage free to advance.
  wire advance = head_pixel;
  wire word_load = advance & word_done;
  wire row_write = advance & row_done;

  assign frame_close = advance & frame_last;
  assign frame_request = row_write & (row_offset[5:0] == 6'd39);

  // FRAME STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_open <= 1'b0;
    else if (frame_start)
      frame_open <= 1'b1;
    else if (frame_close || frame_drop)
      frame_open <= 1'b0;
  end

  // Map half and setting copies
  // A gate in front of flops with a reset also opens during reset. A simulator that
  // starts with the reset already low sees no reset edge, and only a clock edge then
  // resets those flops.
  wire frame_clk;
  wire copy_clk;

  twine_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (~rst_n | frame_start),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  twine_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (frame_start),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_half <= 1'b1;
      frame_readout_interval <= 8'd8;
    end else begin
      frame_half <= ~frame_half;
      frame_readout_interval <= cfg_readout_interval;
    end
  end

  always @(posedge copy_clk) begin
    tile_x_last <= {1'b0, cfg_tile_x} + 6'd39;
    tile_y <= cfg_tile_y;
    frame_accept_threshold <= cfg_accept_threshold;
    frame_hist_shift <= cfg_hist_shift;
  end

  always @(posedge clk) begin
    if (frame_start) begin
      pos_x <= 6'd1;
      pos_y <= 6'd0;
    end else if (advance) begin
      pos_x <= pos_x + 6'd1;
      if (pos_x == 6'd63)
        pos_y <= pos_y + 6'd1;
    end
  end

  // PACKERS
  // Both shift on every pixel of the frame. A map word is complete at x mod 32 = 31
  // and a tile row at x = TILE_X + 39, when the last 40 pixels are the row's columns.
  reg [30:0] pack_bits;
  reg [38:0] tile_bits;

  always @(posedge clk) begin
    if (frame_start || advance) begin
      pack_bits <= {head_photon, pack_bits[30:1]};
      tile_bits <= {head_photon, tile_bits[38:1]};
    end
  end

  // TILE ROW WRITE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tile_wr_en <= 1'b0;
    else
      tile_wr_en <= row_write;
  end

  wire tile_clk;

  twine_clock_gate u_tile_gate (
    .clk     (clk),
    .enable  (row_write),
    .scan_en (scan_en),
    .gclk    (tile_clk)
  );

  always @(posedge tile_clk) begin
    tile_wr_row <= row_offset[5:0];
    tile_wr_data <= {head_photon, tile_bits};
  end

  // MAP WORD WRITE
  // A complete word waits in the write registers until the previous frame of its
  // half has released it. The release is checked a cycle after the load. A word of
  // a dropped frame is still written. That is harmless, because every later frame
  // of the half writes the word again before it can be read.
  wire       write_half = map_wr_addr[7];
  wire [7:0] write_word = {1'b0, map_wr_addr[6:0]};
  wire       write_claimed = ext_busy & (ext_half == write_half) & (write_word >= ext_pass);
  wire       write_released = ~map_held[write_half] & ~write_claimed;

  wire word_clk;

  twine_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge word_clk) begin
    map_wr_addr <= {frame_half, pos_y, pos_x[5]};
    map_wr_data <= {head_photon, pack_bits};
    word_last <= frame_last;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
      map_wr_en <= 1'b0;
    end else if (word_load) begin
      word_pending <= 1'b1;
      map_wr_en <= 1'b0;
    end else if (word_pending && write_released) begin
      word_pending <= 1'b0;
      map_wr_en <= 1'b1;
    end else begin
      map_wr_en <= 1'b0;
    end
  end

  assign frame_written = map_wr_en & word_last;

  // PIXEL HOLD
  // pix_ready is registered, so it is set for the pixel after those already taken, up to
  // and including one taken on this edge. Its place in the open frame is the judge stage's
  // position plus the pixels ahead of it. A pix_sof ahead starts a frame whose first pixels
  // complete nothing, and a place past pixel 4095 is outside the frame. Row and word release
  // only grow until a later pixel is taken, so a pixel let in is never stalled behind.
  wire        ahead_sof = (head_valid & head_sof) | (capture_valid & capture_sof);
  wire        next_in_frame = frame_open & ~ahead_sof;
  wire [12:0] next_index = {1'b0, pos_y, pos_x} + {12'd0, head_valid} + {12'd0, capture_valid};
  wire [12:0] after_index = next_index + 13'd1;
  wire        word_busy = word_pending & ~write_released;

  function hold_at;
    input [12:0] index;
    reg   [6:0]  offset;
    reg          row_hold;
    reg          word_hold;
    begin
      offset = {1'b0, index[11:6]} - {2'b00, tile_y};
      row_hold = ~offset[6] & (offset[5:0] < 6'd40) & (index[5:0] == tile_x_last) &
                 (offset >= corr_row_free);
      word_hold = (index[4:0] == 5'd31) & word_busy;
      hold_at = ~index[12] & (row_hold | word_hold);
    end
  endfunction

  wire next_blocked = hold_at(next_index);
  wire after_blocked = hold_at(after_index);

  wire taken = pix_valid & pix_ready;
  wire hold_next = next_in_frame & (taken ? ~pix_sof & after_blocked : next_blocked);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pix_ready <= 1'b0;
    else
      pix_ready <= ~(cfg_run & hold_next);
  end

  // MAP SRAM
  twine_sram_map u_map_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (map_wr_en),
    .wr_addr (map_wr_addr),
    .wr_data (map_wr_data),
    .rd_en   (map_rd_en),
    .rd_addr (map_rd_addr),
    .rd_data (map_rd_data)
  );

endmodule
