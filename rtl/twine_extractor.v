// Reads accepted photon maps word by word and issues one photon a cycle.
module twine_extractor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cmd_clear,
  input  wire        cmd_count_clear,

  // DECISION QUEUE
  input  wire        dq_valid,
  input  wire        dq_half,
  input  wire [15:0] dq_shift_x,
  input  wire [15:0] dq_shift_y,
  output wire        ext_take,
  output wire        ext_active,

  // MAP RELEASE
  output reg         ext_busy,
  output reg         ext_half,
  output wire [7:0]  ext_pass,

  // MAP READ PORT
  output reg         map_rd_en,
  output reg  [7:0]  map_rd_addr,
  input  wire [31:0] map_rd_data,

  // PHOTONS
  input  wire        acc_hold,
  output reg         ph_valid,
  output reg  [5:0]  ph_x,
  output reg  [5:0]  ph_y,
  output reg  [15:0] ph_shift_x,
  output reg  [15:0] ph_shift_y,
  output reg  [31:0] cnt_photons
);

  reg [7:0] read_word;      // words whose read address has been issued
  reg [6:0] issue_word;     // word at the head of the buffer
  reg       read_landing;   // map_rd_data holds a word this cycle
  reg [1:0] word_count;

  reg [31:0] word0;
  reg [31:0] word1;
  reg [31:0] word2;

  assign ext_pass = read_word;

  // HEAD WORD
  wire [31:0] head_rest = word0 & (word0 - 32'd1);
  wire [31:0] head_onehot = word0 & ~head_rest;
  wire        head_last = (head_rest == 32'd0);
  wire        head_empty = (word0 == 32'd0);
  wire        head_valid = (word_count != 2'd0);

  reg  [4:0] head_index;
  integer k;

  always @(*) begin
    head_index = 5'd0;
    for (k = 0; k < 32; k = k + 1) begin
      if (head_onehot[k])
        head_index = head_index | k[4:0];
    end
  end

  wire step = head_valid & ~acc_hold & ~cmd_clear;
  wire word_pop = step & head_last;
  wire photon_issue = step & ~head_empty;
  wire frame_end = word_pop & (issue_word == 7'd127);

  // FRAME START
  // A new frame waits while the output register holds a photon of the old frame,
  // because ph_shift_x and ph_shift_y are the frame's own shift registers.
  assign ext_take = dq_valid & ~ext_busy & ~cmd_clear & ~(ph_valid & acc_hold);
  assign ext_active = dq_valid | ext_busy | ph_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ext_busy <= 1'b0;
    else if (cmd_clear || frame_end)
      ext_busy <= 1'b0;
    else if (ext_take)
      ext_busy <= 1'b1;
  end

  wire frame_clk;

  twine_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (ext_take),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always @(posedge frame_clk) begin
    ext_half <= dq_half;
    ph_shift_x <= dq_shift_x;
    ph_shift_y <= dq_shift_y;
  end

  // WORD READS
  // A read is issued only when the buffer has room for it and for every read still
  // in flight, counting the word that leaves the buffer in this cycle.
  wire [2:0] words_owed = {1'b0, word_count} + {2'b00, map_rd_en} + {2'b00, read_landing} - {2'b00, word_pop};
  wire       read_issue = ext_busy & ~read_word[7] & ~cmd_clear & (words_owed <= 3'd2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_en <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      map_rd_en <= read_issue;
      read_landing <= map_rd_en & ~cmd_clear;
    end
  end

  // A gate in front of flops with a reset also opens during reset. A simulator that
  // starts with the reset already low sees no reset edge, and only a clock edge then
  // resets those flops.
  wire address_clk;
  wire read_count_clk;

  twine_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (read_issue),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  twine_clock_gate u_read_count_gate (
    .clk     (clk),
    .enable  (~rst_n | ext_take | read_issue),
    .scan_en (scan_en),
    .gclk    (read_count_clk)
  );

  always @(posedge address_clk)
    map_rd_addr <= {ext_half, read_word[6:0]};

  always @(posedge read_count_clk or negedge rst_n) begin
    if (!rst_n)
      read_word <= 8'd0;
    else if (ext_take)
      read_word <= 8'd0;
    else
      read_word <= read_word + 8'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_word <= 7'd0;
    else if (ext_take)
      issue_word <= 7'd0;
    else if (word_pop)
      issue_word <= issue_word + 7'd1;
  end

  // WORD BUFFER
  wire [1:0] land_index = word_count - {1'b0, word_pop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_count <= 2'd0;
    else if (cmd_clear)
      word_count <= 2'd0;
    else
      word_count <= land_index + {1'b0, read_landing};
  end

  wire land_word0 = read_landing && land_index == 2'd0;
  wire land_word1 = read_landing && land_index == 2'd1;
  wire land_word2 = read_landing && land_index == 2'd2;
  wire word0_clk;
  wire word1_clk;
  wire word2_clk;

  twine_clock_gate u_word0_gate (
    .clk     (clk),
    .enable  (land_word0 | word_pop | photon_issue),
    .scan_en (scan_en),
    .gclk    (word0_clk)
  );

  twine_clock_gate u_word1_gate (
    .clk     (clk),
    .enable  (land_word1 | word_pop),
    .scan_en (scan_en),
    .gclk    (word1_clk)
  );

  twine_clock_gate u_word2_gate (
    .clk     (clk),
    .enable  (land_word2),
    .scan_en (scan_en),
    .gclk    (word2_clk)
  );

  always @(posedge word0_clk) begin
    if (land_word0)
      word0 <= map_rd_data;
    else if (word_pop)
      word0 <= word1;
    else
      word0 <= head_rest;
  end

  always @(posedge word1_clk) begin
    if (land_word1)
      word1 <= map_rd_data;
    else
      word1 <= word2;
  end

  always @(posedge word2_clk)
    word2 <= map_rd_data;

  // PHOTON OUTPUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ph_valid <= 1'b0;
    else if (cmd_clear)
      ph_valid <= 1'b0;
    else if (!acc_hold)
      ph_valid <= photon_issue;
  end

  wire position_clk;

  twine_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (photon_issue),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always @(posedge position_clk) begin
    ph_x <= {issue_word[0], head_index};
    ph_y <= issue_word[6:1];
  end

  // PHOTON COUNT
  reg count_photon;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      count_photon <= 1'b0;
    else
      count_photon <= ph_valid & ~acc_hold & ~cmd_count_clear;
  end

  wire count_clk;

  twine_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (~rst_n | cmd_count_clear | count_photon),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_photons <= 32'd0;
    else if (cmd_count_clear)
      cnt_photons <= 32'd0;
    else
      cnt_photons <= cnt_photons + 32'd1;
  end

endmodule
