// Core clock on the solver's global clock.
module twine_proof_clock (
  output reg clk
);

  // Each solver step is half a clock period, and the first step is a low half.
  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
