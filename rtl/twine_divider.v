// Sequential restoring divider, one quotient bit a cycle.
module twine_divider #(
  parameter DIVISOR_WIDTH  = 16,
  parameter QUOTIENT_WIDTH = 8     // at most 31
) (
  input                                      clk,
  input                                      rst_n,
  input                                      start,
  input  [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0]  dividend,   // below divisor << QUOTIENT_WIDTH
  input  [DIVISOR_WIDTH-1:0]                 divisor,    // above 0
  output reg                                 done,
  output [QUOTIENT_WIDTH-1:0]                quotient
);

  localparam [4:0] STEPS = QUOTIENT_WIDTH[4:0];

  reg [4:0]                steps_left;
  reg [DIVISOR_WIDTH-1:0]  remainder;
  reg [QUOTIENT_WIDTH-1:0] bits;        // dividend bits still to enter, then quotient bits
  reg [DIVISOR_WIDTH-1:0]  divisor_q;

  // TRIAL SUBTRACTION
  // The partial remainder stays below the divisor, so the shifted value fits one
  // more bit and the trial one more for its sign.
  wire [DIVISOR_WIDTH:0]   shifted = {remainder, bits[QUOTIENT_WIDTH-1]};
  wire [DIVISOR_WIDTH+1:0] trial   = {1'b0, shifted} - {2'b00, divisor_q};
  wire                     fits    = !trial[DIVISOR_WIDTH+1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 5'h00;
      done <= 1'b0;
    end else begin
      done <= steps_left == 5'h01;
      if (start)
        steps_left <= STEPS;
      else if (steps_left != 5'h00)
        steps_left <= steps_left - 5'h01;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      remainder <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      bits <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_q <= divisor;
    end else if (steps_left != 5'h00) begin
      remainder <= fits ? trial[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      bits <= {bits[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = bits;

endmodule
