// Scan shift through every chain of the netlist in shift mode.
module twine_scan_tb;

  localparam int CHAINS = 6;
  localparam int PATTERN_BITS = 256;
  localparam real TESTER_PERIOD = 50.0;

  // PORTS
  logic        tester_clk;
  logic        core_rst_n;
  logic        fs_rst_n;
  logic        reg_rst_n;
  logic [5:0]  scan_in;
  wire  [5:0]  scan_out;
  wire         pix_ready;
  wire  [67:0] fs_out;
  wire         stk_valid;
  wire         stk_last;
  wire  [31:0] stk_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // Every clock pin carries the tester clock, and the functional inputs stay at 0.
  twine_lis dut (
    .core_clk   (tester_clk),
    .core_rst_n (core_rst_n),
    .fs_clk     (tester_clk),
    .fs_rst_n   (fs_rst_n),
    .reg_clk    (tester_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_valid  (1'b0),
    .pix_sof    (1'b0),
    .pix_data   (16'd0),
    .pix_ready  (pix_ready),
    .fs_in      (68'd0),
    .fs_out     (fs_out),
    .stk_ready  (1'b0),
    .stk_valid  (stk_valid),
    .stk_last   (stk_last),
    .stk_data   (stk_data),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (10'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // PATTERN
  // A separate xorshift sequence for each chain, so a chain that picks up another's data fails.
  logic [CHAINS-1:0] sent [];

  function automatic bit [31:0] xorshift(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT AND COMPARE
  // Bit t is driven before rising edge t + 1 and must be on scan_out after edge t + length.
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    bit [31:0] state [CHAINS];
    int total;
    int bit_index;

    tester_clk = 0;
    core_rst_n = 1;
    fs_rst_n = 1;
    reg_rst_n = 1;
    #1;
    total = longest + PATTERN_BITS;
    sent = new[total];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int t = 0; t < total; t++)
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[t][chain] = state[chain][7];
      end

    fork
      forever #(TESTER_PERIOD / 2.0) tester_clk = ~tester_clk;
    join_none

    scan_in = sent[0];
    for (int t = 1; t <= total; t++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = t - length[chain];
        if (bit_index < 0 || bit_index >= PATTERN_BITS)
          continue;
        checked[chain]++;
        if (scan_out[chain] !== sent[bit_index][chain]) begin
          if (errors[chain] == 0)
            $display("scan: chain %0d bit %0d is %b after %0d edges, expected %b", chain, bit_index,
                     scan_out[chain], t, sent[bit_index][chain]);
          errors[chain]++;
        end
      end
      if (t < total)
        scan_in = sent[t];
    end

    // VERDICT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
                 checked[chain]);
        if (errors[chain] != 0 || checked[chain] != PATTERN_BITS)
          failed++;
      end
      if (failed != 0)
        $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      else
        $display("SCAN PASS: %0d chains, %0d bits each", CHAINS, PATTERN_BITS);
    end
    $finish;
  end

endmodule
