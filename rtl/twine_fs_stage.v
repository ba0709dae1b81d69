// One register stage of the frame-store pass-through bus.
module twine_fs_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [67:0] d,
  output reg  [67:0] q
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      q <= 68'd0;
    else
      q <= d;
  end

endmodule
