// Four-state check that no control output or valid bit is unknown after each reset.
module twine_xcheck_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real FS_PERIOD = 10.0;
  localparam real REG_PERIOD = 40.0;
  localparam int  CORE_RESET_CYCLES = 12;
  localparam int  FS_RESET_CYCLES = 3;
  localparam int  REG_RESET_CYCLES = 3;
  localparam int  RUN_CYCLES = 300;
  // The revision's ID, 544c0001 unless +id= gives another
  logic [31:0] id_value = 32'h544c_0001;
  initial void'($value$plusargs("id=%h", id_value));

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        fs_clk;
  logic        fs_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        pix_valid;
  logic        pix_sof;
  logic [15:0] pix_data;
  wire         pix_ready;
  logic [67:0] fs_in;
  wire  [67:0] fs_out;
  logic        stk_ready;
  wire         stk_valid;
  wire         stk_last;
  wire  [31:0] stk_data;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [5:0]  scan_out;

  twine_lis dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fs_clk     (fs_clk),
    .fs_rst_n   (fs_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_data   (pix_data),
    .pix_ready  (pix_ready),
    .fs_in      (fs_in),
    .fs_out     (fs_out),
    .stk_ready  (stk_ready),
    .stk_valid  (stk_valid),
    .stk_last   (stk_last),
    .stk_data   (stk_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 0;
    fs_clk = 0;
    reg_clk = 0;
    fork
      forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      forever #(FS_PERIOD / 2.0) fs_clk = ~fs_clk;
      forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    join_none
  end

  // UNKNOWN CHECKS
  bit armed;
  int checks;
  int unknowns;
  bit reported [string];

  function automatic void known(input string name, input logic value);
    checks++;
    if (!$isunknown(value))
      return;
    unknowns++;
    if (!reported.exists(name)) begin
      reported[name] = 1;
      $display("xcheck: %s is %b at %0t", name, value, $time);
    end
  endfunction

  always @(negedge core_clk)
    if (armed) begin
      known("pix_ready", pix_ready);
      known("stk_valid", stk_valid);
      known("stk_last", stk_last);
      known("u_frontend.capture_valid", dut.u_frontend.capture_valid);
      known("u_correlator.valid_2", dut.u_correlator.valid_2);
      known("u_correlator.valid_3", dut.u_correlator.valid_3);
      known("score_valid", dut.score_valid);
      known("u_selector.read_valid_2", dut.u_selector.read_valid_2);
      known("u_selector.sel_dec_valid", dut.u_selector.sel_dec_valid);
      known("u_frame_ctrl.sel_valid", dut.u_frame_ctrl.sel_valid);
      known("u_frame_ctrl.queue0_valid", dut.u_frame_ctrl.queue0_valid);
      known("u_frame_ctrl.queue1_valid", dut.u_frame_ctrl.queue1_valid);
      known("dq_valid", dut.dq_valid);
      known("u_extractor.ext_busy", dut.u_extractor.ext_busy);
      known("u_extractor.ph_valid", dut.u_extractor.ph_valid);
      for (int bank = 0; bank < 4; bank++)
        known($sformatf("u_photon_stage.bank_valid[%0d]", bank), dut.u_photon_stage.bank_valid[bank]);
      known("u_bank0.issue_valid", dut.u_bank0.issue_valid);
      known("u_bank0.data_valid", dut.u_bank0.data_valid);
      known("u_bank1.issue_valid", dut.u_bank1.issue_valid);
      known("u_bank1.data_valid", dut.u_bank1.data_valid);
      known("u_bank2.issue_valid", dut.u_bank2.issue_valid);
      known("u_bank2.data_valid", dut.u_bank2.data_valid);
      known("u_bank3.issue_valid", dut.u_bank3.issue_valid);
      known("u_bank3.data_valid", dut.u_bank3.data_valid);
      known("u_readout.clear_busy", dut.u_readout.clear_busy);
      known("u_regfile.ack_level", dut.u_regfile.ack_level);
    end

  always @(negedge reg_clk)
    if (armed) begin
      known("reg_ack", reg_ack);
      known("u_regport.req_level", dut.u_regport.req_level);
    end

  // STIMULUS
  // Pixels and stack reads go on through every reset, so each reset meets traffic.
  always @(negedge core_clk) begin
    pix_valid <= 1'($urandom_range(3) != 0);
    pix_sof <= ($urandom_range(511) == 0);
    pix_data <= 16'($urandom);
    stk_ready <= 1'($urandom);
  end

  always @(negedge fs_clk)
    fs_in <= {4'($urandom), $urandom, $urandom};

  // REGISTER ACCESS
  int access_errors;

  task automatic access(input bit write, input bit [9:0] address, input bit [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    result = reg_rdata;
    reg_req = 0;
    if (reg_ack !== 1'b1) begin
      $display("xcheck: no reg_ack for address %h", address);
      access_errors++;
      return;
    end
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!write && $isunknown(result)) begin
      $display("xcheck: read of %h returns %h", address, result);
      access_errors++;
    end
  endtask

  // An ID read, a status read and a write that starts frames and readout passes.
  task automatic accesses(input string after);
    logic [31:0] result;
    access(0, 10'h000, 0, result);
    if (result !== id_value) begin
      $display("xcheck: ID reads %h after %s", result, after);
      access_errors++;
    end
    access(0, 10'h003, 0, result);
    access(1, 10'h001, 32'h3, result);
    repeat (RUN_CYCLES) @(negedge core_clk);
  endtask

  // RESETS
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic fs_reset();
    @(negedge fs_clk);
    fs_rst_n = 0;
    repeat (FS_RESET_CYCLES) @(negedge fs_clk);
    fs_rst_n = 1;
  endtask

  task automatic reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1;
  endtask

  // SEQUENCE
  initial begin
    armed = 0;
    checks = 0;
    unknowns = 0;
    access_errors = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    pix_valid = 0;
    pix_sof = 0;
    pix_data = 0;
    stk_ready = 0;
    fs_in = 0;

    core_rst_n = 0;
    fs_rst_n = 0;
    reg_rst_n = 0;
    #1;
    armed = 1;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    fs_rst_n = 1;
    reg_rst_n = 1;
    accesses("power-up");

    core_reset();
    accesses("core reset");
    reg_reset();
    accesses("reg reset");
    fs_reset();
    accesses("fs reset");

    // VERDICT
    if (unknowns != 0 || access_errors != 0)
      $error("XCHECK FAIL: %0d unknown of %0d checks, %0d access errors", unknowns, checks, access_errors);
    else
      $display("XCHECK PASS: %0d checks, none unknown", checks);
    $finish;
  end

endmodule
