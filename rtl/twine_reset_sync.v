// Reset synchronizer with asynchronous assertion and two-flop release.
module twine_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The pin drives the reset tree directly in test mode, so the tester controls every reset.
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
