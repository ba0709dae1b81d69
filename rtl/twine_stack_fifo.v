// Eight-word stack FIFO with a registered stack stream output.
module twine_stack_fifo (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             push,
  input      [31:0] push_data,
  input             push_last,
  output reg [3:0]  count,
  input             stk_ready,
  output reg        stk_valid,
  output reg        stk_last,
  output reg [31:0] stk_data
);

  wire [32:0] entry [0:7];   // {last, data}
  reg  [2:0]  write_ptr;
  reg  [2:0]  read_ptr;

  wire pop = (count != 4'd0) && (!stk_valid || stk_ready);

  // STORAGE
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      localparam [2:0] ENTRY = e;

      wire       entry_clk;
      reg [32:0] bits;

      twine_clock_gate u_gate (
        .clk     (clk),
        .enable  (push && write_ptr == ENTRY),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk)
        bits <= {push_last, push_data};

      assign entry[e] = bits;
    end
  endgenerate

  // POINTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 3'd1;
      if (pop)
        read_ptr <= read_ptr + 3'd1;
      if (push && !pop)
        count <= count + 4'd1;
      else if (pop && !push)
        count <= count - 4'd1;
    end
  end

  // OUTPUT REGISTER
  wire [32:0] head = entry[read_ptr];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stk_valid <= 1'b0;
      stk_last <= 1'b0;
    end else if (pop) begin
      stk_valid <= 1'b1;
      stk_last <= head[32];
    end else if (stk_ready) begin
      stk_valid <= 1'b0;
      stk_last <= 1'b0;
    end
  end

  wire data_clk;

  twine_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk)
    stk_data <= head[31:0];

  // CREDIT CHECK
  always @(posedge clk) begin
    if (push)
      assert (count != 4'd8);
  end

endmodule
