// Port trace of the top-level testbench, one line for every core_clk cycle.
module twine_trace_tb;

  twine_lis_tb bench ();

  // TRACE FILE
  int    trace;
  int    cycle;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "TRACE FAIL: no +trace=FILE given");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "TRACE FAIL: cannot write %s", path);
  end

  initial
    cycle = 0;

  always @(posedge bench.core_clk)
    cycle <= cycle + 1;

  // Ports are taken at the end of the time step of each falling edge, after the bench has driven
  // its inputs. A data bus is written only while its valid or acknowledge is high, and scan_out
  // is left out because the RTL ties it low while the netlist shows the last flop of each chain.
  always @(negedge bench.core_clk)
    $fstrobe(trace, "%0d %b%b%b %b%b%h %b %h %b%b%b %h %b%b%h%h %b %h %b%b%h %h",
             cycle, bench.core_rst_n, bench.fs_rst_n, bench.reg_rst_n,
             bench.pix_valid, bench.pix_sof, bench.pix_data, bench.pix_ready,
             bench.fs_in, bench.stk_ready, bench.stk_valid, bench.stk_last,
             bench.stk_valid ? bench.stk_data : 32'd0,
             bench.reg_req, bench.reg_we, bench.reg_addr, bench.reg_wdata, bench.reg_ack,
             bench.reg_ack ? bench.reg_rdata : 32'd0,
             bench.scan_en, bench.test_mode, bench.scan_in, bench.fs_out);

  final
    $fclose(trace);

endmodule
