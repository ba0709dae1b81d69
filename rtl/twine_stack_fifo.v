// Eight-word stack FIFO with a registered stack stream output.
module twine_stack_fifo (
  input             clk,
  input             rst_n,
  input             push,
  input      [31:0] push_data,
  input             push_last,
  output reg [3:0]  count,
  input             stk_ready,
  output reg        stk_valid,
  output reg        stk_last,
  output reg [31:0] stk_data
);

  reg [32:0] entry [0:7];   // {last, data}
  reg [2:0]  write_ptr;
  reg [2:0]  read_ptr;

  wire pop = (count != 4'd0) && (!stk_valid || stk_ready);

  // STORAGE
  always @(posedge clk) begin
    if (push)
      entry[write_ptr] <= {push_last, push_data};
  end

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
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stk_valid <= 1'b0;
      stk_last <= 1'b0;
    end else if (pop) begin
      stk_valid <= 1'b1;
      stk_last <= entry[read_ptr][32];
    end else if (stk_ready) begin
      stk_valid <= 1'b0;
      stk_last <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pop)
      stk_data <= entry[read_ptr][31:0];
  end

  // CREDIT CHECK
  always @(posedge clk) begin
    if (push)
      assert (count != 4'd8);
  end

endmodule
