// Sequential restoring divider, one quotient bit a cycle.
module twine_divider #(
  parameter DIVISOR_WIDTH  = 16,
  parameter QUOTIENT_WIDTH = 8     // at most 31
) (
  input                                      clk,
  input                                      rst_n,
  input                                      scan_en,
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

  // OPERANDS
  wire step_clk;
  wire divisor_clk;

  twine_clock_gate u_step_gate (
    .clk     (clk),
    .enable  (start || steps_left != 5'h00),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  twine_clock_gate u_divisor_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (divisor_clk)
  );

  always @(posedge step_clk) begin
    if (start) begin
      remainder <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      bits <= dividend[QUOTIENT_WIDTH-1:0];
    end else begin
      remainder <= fits ? trial[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      bits <= {bits[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  always @(posedge divisor_clk)
    divisor_q <= divisor;

  assign quotient = bits;

endmodule
