// Toggle counts at the inputs of the block's synchronizers over one run of the top-level testbench.
module twine_sync_rate_tb;

  twine_lis_tb bench ();

  // EDGES
  // The handshake levels toggle at both edges; a reset synchronizer samples only the release.
  int request_edges;
  int acknowledge_edges;
  int core_releases;
  int fs_releases;
  int reg_releases;

  initial begin
    request_edges = 0;
    acknowledge_edges = 0;
    core_releases = 0;
    fs_releases = 0;
    reg_releases = 0;
  end

  // Only changes between 0 and 1 count, not the first value after power-up.
  logic request_before;
  logic acknowledge_before;

  always @(bench.dut.u_regport.req_level) begin
    if (request_before !== 1'bx && bench.dut.u_regport.req_level !== 1'bx)
      request_edges++;
    request_before = bench.dut.u_regport.req_level;
  end

  always @(bench.dut.u_regfile.ack_level) begin
    if (acknowledge_before !== 1'bx && bench.dut.u_regfile.ack_level !== 1'bx)
      acknowledge_edges++;
    acknowledge_before = bench.dut.u_regfile.ack_level;
  end

  always @(posedge bench.core_rst_n)
    core_releases++;

  always @(posedge bench.fs_rst_n)
    fs_releases++;

  always @(posedge bench.reg_rst_n)
    reg_releases++;

  // COUNTS
  // One line for each synchronizer, named as in the layout, with the run's length in ns.
  final begin
    $display("rate: u_regfile.u_req_sync %0d %0.3f", request_edges, $realtime);
    $display("rate: u_regport.u_ack_sync %0d %0.3f", acknowledge_edges, $realtime);
    $display("rate: u_core_reset_sync %0d %0.3f", core_releases, $realtime);
    $display("rate: u_fs_reset_sync %0d %0.3f", fs_releases, $realtime);
    $display("rate: u_reg_reset_sync %0d %0.3f", reg_releases, $realtime);
  end

endmodule
