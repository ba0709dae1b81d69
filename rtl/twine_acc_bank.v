// Read-add-write pipeline of one accumulator bank and its two macros.
module twine_acc_bank #(
  parameter BANK = 0
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         acc_hold,
  input         photon_valid,
  input  [9:0]  photon_word,
  // Each bank uses the factors of its own column and row.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [17:0] factor_x,
  input  [17:0] factor_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input         read_take,     // readout owns the read port this cycle
  input  [9:0]  read_word,
  output        write_hit,     // the write latched at the next edge is to read_word
  output [31:0] read_data,
  input         zero_write,
  input  [8:0]  zero_addr
);

  localparam COLUMN = BANK % 2;
  localparam ROW = BANK / 2;

  reg         issue_valid;
  reg  [9:0]  issue_word;
  reg  [16:0] issue_weight;
  reg         issue_forward;
  reg         issue_take_sum;
  reg         issue_take_north;
  reg         issue_take_south;

  reg         data_valid;
  reg  [9:0]  data_word;
  reg  [16:0] data_weight;
  reg         data_forward;
  reg  [31:0] data_value;

  reg  [31:0] sum_value;

  wire [31:0] north_dout;
  wire [31:0] south_dout;

  // READ ISSUE
  // A photon two ahead on the same word writes it on this edge, so its read is not
  // issued and the sum register stands in for the read data one edge later.
  wire issue = photon_valid && !acc_hold;
  wire match_issue = issue_valid && (issue_word == photon_word);
  wire match_data = data_valid && (data_word == photon_word);
  wire read_photon = issue && !match_data;

  wire [9:0] port_word = read_take ? read_word : photon_word;
  wire read_any = read_take || read_photon;
  wire read_north = read_any && !port_word[9];
  wire read_south = read_any && port_word[9];

  // WEIGHT
  wire [8:0] bank_factor_x = factor_x[9 * COLUMN +: 9];
  wire [8:0] bank_factor_y = factor_y[9 * ROW +: 9];
  wire [16:0] weight = {8'h00, bank_factor_x} * {8'h00, bank_factor_y};

  // ISSUE STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always @(posedge clk) begin
    issue_word <= port_word;
    issue_weight <= weight;
    issue_forward <= match_issue;
    issue_take_sum <= issue && match_data;
    issue_take_north <= !(issue && match_data) && !port_word[9];
    issue_take_south <= !(issue && match_data) && port_word[9];
  end

  // READ DATA STAGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else
      data_valid <= issue_valid;
  end

  always @(posedge clk) begin
    data_word <= issue_word;
    data_weight <= issue_weight;
    data_forward <= issue_forward;
    data_value <= ({32{issue_take_sum}} & sum_value)
                | ({32{issue_take_north}} & north_dout)
                | ({32{issue_take_south}} & south_dout);
  end

  // ADD
  // One photon ahead on the same word hands its sum straight to the adder.
  // The carry out is kept for the saturating revision.
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [32:0] sum_next;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [31:0] addend = data_forward ? sum_value : data_value;

  always @(*) begin
    sum_next = {1'b0, addend} + {16'h0000, data_weight};
  end

  always @(posedge clk) begin
    sum_value <= sum_next[31:0];
  end

  // WRITE
  // The macro latches the adder output on the same edge as the sum register.
  wire [8:0]  write_addr = zero_write ? zero_addr : data_word[8:0];
  wire [31:0] write_data = sum_next[31:0] & {32{!zero_write}};
  wire write_north = zero_write || (data_valid && !data_word[9]);
  wire write_south = zero_write || (data_valid && data_word[9]);

  // MACROS
  twine_sram_word u_acc_n (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_north),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_en   (read_north),
    .rd_addr (port_word[8:0]),
    .rd_data (north_dout)
  );

  twine_sram_word u_acc_s (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_south),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_en   (read_south),
    .rd_addr (port_word[8:0]),
    .rd_data (south_dout)
  );

  // READOUT
  assign write_hit = issue_valid && (issue_word == read_word);
  assign read_data = data_value;

  // PORT CHECK
  always @(posedge clk) begin
    if (read_north && write_north)
      assert (port_word[8:0] != write_addr);
    if (read_south && write_south)
      assert (port_word[8:0] != write_addr);
  end

endmodule
