// Self-checking top-level testbench of twine_lis against the reference model.
module twine_lis_tb;
  import twine_model::*;
  import twine_frames::*;

  // REGISTER MAP
  localparam bit [9:0] ADDR_ID = 10'h000;
  localparam bit [9:0] ADDR_CONTROL = 10'h001;
  localparam bit [9:0] ADDR_COMMAND = 10'h002;
  localparam bit [9:0] ADDR_STATUS = 10'h003;
  localparam bit [9:0] ADDR_PHOTON_THRESHOLD = 10'h004;
  localparam bit [9:0] ADDR_ACCEPT_THRESHOLD = 10'h005;
  localparam bit [9:0] ADDR_TILE_ORIGIN = 10'h006;
  localparam bit [9:0] ADDR_HIST_SHIFT = 10'h007;
  localparam bit [9:0] ADDR_READOUT_INTERVAL = 10'h008;
  localparam bit [9:0] ADDR_FRAME_COUNT = 10'h010;
  localparam bit [9:0] ADDR_ACCEPT_COUNT = 10'h011;
  localparam bit [9:0] ADDR_REJECT_COUNT = 10'h012;
  localparam bit [9:0] ADDR_SHORT_COUNT = 10'h013;
  localparam bit [9:0] ADDR_EXTRA_PIXEL_COUNT = 10'h014;
  localparam bit [9:0] ADDR_PHOTON_COUNT = 10'h015;
  localparam bit [9:0] ADDR_STACK_PASS = 10'h016;
  localparam bit [9:0] ADDR_LAST_SCORE = 10'h018;
  localparam bit [9:0] ADDR_LAST_SHIFT = 10'h019;
  localparam bit [9:0] ADDR_HISTOGRAM = 10'h020;
  localparam bit [9:0] ADDR_TEMPLATE = 10'h040;

  localparam bit [31:0] ID_VALUE = 32'h544c_0001;
  localparam bit [31:0] STATUS_STOPPED = 32'h1;
  localparam bit [31:0] STATUS_CLEAR_BUSY = 32'h2;
  localparam bit [31:0] STATUS_TEMPLATE_ERROR = 32'h4;
  localparam bit [31:0] COMMAND_CLEAR_STACK = 32'h1;
  localparam bit [31:0] COMMAND_CLEAR_HISTOGRAM = 32'h2;
  localparam bit [31:0] COMMAND_CLEAR_COUNTERS = 32'h4;

  localparam int FRAME_PIXELS = 4096;
  localparam int FRAME_IDLE = 64;
  localparam int FRAME_PERIOD = FRAME_PIXELS + FRAME_IDLE;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int CHAIN_DEPTH = 80;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_TAGS = 64;

  // frame fates
  localparam int FATE_DECIDED = 0;
  localparam int FATE_DROPPED = 1;
  localparam int FATE_IGNORED = 2;
  localparam int FATE_EXTRA = 3;

  // decision kinds
  localparam int KIND_APPLIED = 0;
  localparam int KIND_STALE = 1;
  localparam int KIND_EITHER = 2;

  // stack stream host modes
  localparam int HOST_READY = 0;
  localparam int HOST_RANDOM = 1;
  localparam int HOST_STALL = 2;
  localparam int HOST_HOLD_LAST = 3;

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
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  wire  [5:0]  scan_out;

  // TWINE_LANES builds the bench at another lane count for runs outside sign-off.
`ifdef TWINE_LANES
  twine_lis #(.LANES(`TWINE_LANES)) dut (
`else
  twine_lis dut (
`endif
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  real core_period;
  real reg_period;     // 40 ns unless a run moves it against core_clk
  int  core_cycle;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // VERDICT
  int    errors;
  string test_name;
  bit    verbose;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, core_cycle, message);
    if (errors >= 12) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("note [%s] cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  // RESET TRACKING
  // The up counters follow each domain's two-flop reset synchronizer, so the
  // checks know when the logic behind a port may leave reset.
  bit core_reset_seen;
  bit fs_reset_seen;
  bit reg_reset_seen;
  int core_up_edges;
  int fs_up_edges;
  int reg_up_edges;
  int reset_epoch;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_up_edges <= 0;
    else if (core_up_edges < 1000)
      core_up_edges <= core_up_edges + 1;

  always @(posedge fs_clk or negedge fs_rst_n)
    if (!fs_rst_n)
      fs_up_edges <= 0;
    else if (fs_up_edges < 1000)
      fs_up_edges <= fs_up_edges + 1;

  always @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n)
      reg_up_edges <= 0;
    else if (reg_up_edges < 1000)
      reg_up_edges <= reg_up_edges + 1;

  function automatic bit core_in_reset();
    return !core_rst_n || core_up_edges <= 2;
  endfunction

  // PASS-THROUGH CHECK
  logic [67:0] fs_expect1;
  logic [67:0] fs_expect2;

  always @(posedge fs_clk or negedge fs_rst_n)
    if (!fs_rst_n) begin
      fs_expect1 <= '0;
      fs_expect2 <= '0;
    end else begin
      fs_expect1 <= fs_in;
      fs_expect2 <= fs_expect1;
    end

  // The stages leave reset two edges after the pin, so for three edges either zero
  // or the delayed input is right.
  always @(negedge fs_clk) begin
    if (fs_reset_seen) begin
      if (!fs_rst_n) begin
        if (fs_out !== 68'd0)
          fail($sformatf("fs_out %h during fs reset", fs_out));
      end else if (fs_up_edges <= 3) begin
        if (fs_out !== 68'd0 && fs_out !== fs_expect2)
          fail($sformatf("fs_out %h after fs reset, expected 0 or %h", fs_out, fs_expect2));
      end else if (fs_out !== fs_expect2)
        fail($sformatf("fs_out %h, expected fs_in of two cycles before %h", fs_out, fs_expect2));
    end
    fs_in <= {4'($urandom), $urandom, $urandom};
  end

  // REGISTER HOST
  // One process drives the handshake; reg_access posts a request to it and waits,
  // which keeps the code that the simulator inlines at every access small.
  bit        reg_busy;
  bit        reg_request_started;
  bit        reg_command;
  bit        reg_command_done;
  bit        reg_command_write;
  bit [9:0]  reg_command_address;
  bit [31:0] reg_command_data;
  bit [31:0] reg_command_result;
  bit        reg_command_check;
  bit [31:0] reg_command_expected;
  string     reg_command_what;

  initial begin
    int waited;
    #1;
    forever begin
      wait (reg_command);
      reg_command = 0;
      @(negedge reg_clk);
      waited = 0;
      while (reg_ack === 1'b1) begin
        @(negedge reg_clk);
        waited++;
        if (waited == 2000)
          fail("reg_ack stays high before a request");
      end
      reg_we = reg_command_write;
      reg_addr = reg_command_address;
      reg_wdata = reg_command_data;
      reg_req = 1;
      reg_request_started = 1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited == 2000)
          fail($sformatf("no reg_ack for address %h", reg_command_address));
      end while (reg_ack !== 1'b1 && reg_req);
      reg_command_result = reg_rdata;
      if (reg_req && reg_command_check && reg_command_result !== reg_command_expected)
        fail($sformatf("%s: register %h reads %h, expected %h", reg_command_what, reg_command_address,
                       reg_command_result, reg_command_expected));
      reg_req = 0;
      reg_request_started = 0;
      waited = 0;
      while (reg_ack === 1'b1) begin
        @(negedge reg_clk);
        waited++;
        if (waited == 2000)
          fail($sformatf("reg_ack stays high after the request for %h fell", reg_command_address));
      end
      reg_command_done = 1;
    end
  end

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1;
    reg_command_check = 0;
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_command = 1;
    wait (reg_command_done);
    reg_command_done = 0;
    read_data = reg_command_result;
    reg_busy = 0;
  endtask

  task automatic reg_write(input bit [9:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input bit [9:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input bit [9:0] address, input bit [31:0] expected, input string what);
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1;
    reg_command_check = 1;
    reg_command_expected = expected;
    reg_command_what = what;
    reg_command_write = 0;
    reg_command_address = address;
    reg_command_data = 0;
    reg_command = 1;
    wait (reg_command_done);
    reg_command_done = 0;
    reg_busy = 0;
  endtask

  // REGISTER PORT MONITOR
  bit        reg_req_at_edge;
  bit        reg_ack_before;
  logic [31:0] reg_rdata_before;
  bit        reg_answered;
  bit        reg_req_before;

  always @(posedge reg_clk)
    reg_req_at_edge <= reg_req;

  always @(negedge reg_clk) begin
    if (reg_reset_seen) begin
      if (!reg_rst_n || reg_up_edges <= 2) begin
        if (reg_ack !== 1'b0)
          fail("reg_ack high during register reset");
        reg_answered = 0;
      end else begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
        if (reg_req_at_edge && !reg_req_before)
          reg_answered = 0;
        if (reg_ack && !reg_ack_before) begin
          if (!reg_req_at_edge)
            fail("reg_ack rose without a request");
          else if (reg_answered)
            fail("reg_ack answered one request twice");
          reg_answered = 1;
          if (!reg_we && $isunknown(reg_rdata))
            fail("reg_rdata unknown with reg_ack for a read");
        end
        if (!reg_ack && reg_ack_before && reg_req_at_edge)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_before && reg_rdata !== reg_rdata_before)
          fail("reg_rdata changed while reg_ack was high");
      end
      reg_req_before = reg_req_at_edge;
    end
    reg_ack_before = reg_ack === 1'b1;
    reg_rdata_before = reg_rdata;
    if (!reg_req && !reg_busy) begin
      reg_we = 1'($urandom);
      reg_addr = 10'($urandom);
      reg_wdata = $urandom;
    end
  end

  // PIXEL DRIVER
  // Two slots let the next frame follow the last idle cycle of the one before
  // without a gap, so the driver starts a loaded slot in the same cycle.
  bit [15:0] slot_pixels [2][8192];
  int        slot_length [2];
  int        slot_idle [2];
  bit        slot_sof [2];
  int        slot_gap_percent [2];
  int        slot_tag [2];
  bit        slot_loaded [2];
  pixels_t   staging;
  int        fill_slot;
  int        stream_slot;
  bit        streaming;
  int        stream_position;
  int        stream_idle_left;
  int        stream_tag;
  int        tags_queued;
  int        first_pixel_cycle [MAX_TAGS];
  int        pixels_taken;
  int        ready_low_cycles;
  int        first_pixel_waits;
  bit        expect_ready;

  always @(negedge core_clk) begin
    if (streaming && stream_position >= slot_length[stream_slot] && stream_idle_left == 0) begin
      slot_loaded[stream_slot] = 0;
      stream_slot ^= 1;
      streaming = 0;
    end
    if (!streaming && slot_loaded[stream_slot]) begin
      streaming = 1;
      stream_position = 0;
      stream_idle_left = slot_idle[stream_slot];
      stream_tag = slot_tag[stream_slot];
    end

    if (streaming && stream_position < slot_length[stream_slot]
        && !(slot_gap_percent[stream_slot] > 0 && stream_position > 0 && $urandom_range(99) < slot_gap_percent[stream_slot])) begin
      pix_valid = 1;
      pix_data = slot_pixels[stream_slot][stream_position];
      pix_sof = slot_sof[stream_slot] && stream_position == 0;
      if (pix_ready === 1'b1) begin
        if (stream_position == 0)
          first_pixel_cycle[stream_tag] = core_cycle + 1;
        stream_position++;
        pixels_taken++;
      end else if (!core_in_reset()) begin
        ready_low_cycles++;
        if (stream_position == 0)
          first_pixel_waits++;
      end
    end else begin
      pix_valid = 0;
      pix_sof = 1'($urandom);
      pix_data = 16'($urandom);
      if (streaming && stream_position >= slot_length[stream_slot] && stream_idle_left > 0)
        stream_idle_left--;
    end

    if (core_reset_seen) begin
      if (core_in_reset()) begin
        if (pix_ready !== 1'b0)
          fail("pix_ready high during core reset");
      end else begin
        if ($isunknown(pix_ready))
          fail("pix_ready unknown");
        if (expect_ready && pix_ready !== 1'b1)
          fail("pix_ready low while RUN=0 and nothing is stalled");
      end
    end
  end

  task automatic queue_pixels(input int length, input int idle, input bit sof, input int gap_percent);
    while (slot_loaded[fill_slot])
      @(negedge core_clk);
    slot_pixels[fill_slot] = staging;
    slot_length[fill_slot] = length;
    slot_idle[fill_slot] = idle;
    slot_sof[fill_slot] = sof;
    slot_gap_percent[fill_slot] = gap_percent;
    slot_tag[fill_slot] = tags_queued;
    first_pixel_cycle[tags_queued] = -1;
    slot_loaded[fill_slot] = 1;
    fill_slot ^= 1;
    tags_queued++;
  endtask

  task automatic wait_pixel(input int tag, input int position);
    while (!(stream_tag > tag || (stream_tag == tag && stream_position >= position)))
      @(negedge core_clk);
  endtask

  task automatic wait_stream_idle();
    while (streaming || slot_loaded[0] || slot_loaded[1])
      @(negedge core_clk);
  endtask

  // REGISTER SHADOWS
  bit        shadow_run;
  bit        shadow_readout;
  bit [15:0] shadow_photon_threshold;
  int        shadow_accept_threshold;
  int        shadow_tile_x;
  int        shadow_tile_y;
  int        shadow_hist_shift;
  int        shadow_interval;
  template_t shadow_template;
  int        interval_copy;          // READOUT_INTERVAL of the newest frame, -1 while unknown

  function automatic void shadow_defaults();
    shadow_run = 0;
    shadow_readout = 0;
    shadow_photon_threshold = 16'h0100;
    shadow_accept_threshold = 0;
    shadow_tile_x = 0;
    shadow_tile_y = 0;
    shadow_hist_shift = 0;
    shadow_interval = 8;
    interval_copy = -1;
  endfunction

  // A setting is copied at pix_sof, so it is written only once the last queued
  // frame has taken its first pixel.
  task automatic wait_last_started();
    if (tags_queued > 0)
      wait_pixel(tags_queued - 1, 1);
  endtask

  // Once READOUT_EN=0 has been applied, the pass that ends next is the last one
  // and stk_valid stays low after it.
  task automatic set_control(input bit run, input bit readout);
    wait_last_started();
    if (readout) begin
      readout_idle = 0;
      readout_stopping = 0;
    end
    reg_write(ADDR_CONTROL, {30'd0, readout, run});
    shadow_run = run;
    shadow_readout = readout;
    if (!readout)
      readout_stopping = 1;
  endtask

  task automatic set_frame_settings(input int photon_threshold, input int accept_threshold, input int tile_x,
                                    input int tile_y, input int hist_shift, input int interval);
    wait_last_started();
    reg_write(ADDR_PHOTON_THRESHOLD, 32'(photon_threshold));
    reg_write(ADDR_ACCEPT_THRESHOLD, 32'(accept_threshold));
    reg_write(ADDR_TILE_ORIGIN, {11'd0, 5'(tile_y), 11'd0, 5'(tile_x)});
    reg_write(ADDR_HIST_SHIFT, 32'(hist_shift));
    reg_write(ADDR_READOUT_INTERVAL, 32'(interval));
    shadow_photon_threshold = 16'(photon_threshold);
    shadow_accept_threshold = accept_threshold;
    shadow_tile_x = tile_x;
    shadow_tile_y = tile_y;
    shadow_hist_shift = hist_shift;
    shadow_interval = interval;
  endtask

  task automatic set_tile_origin(input int tile_x, input int tile_y);
    wait_last_started();
    reg_write(ADDR_TILE_ORIGIN, {11'd0, 5'(tile_y), 11'd0, 5'(tile_x)});
    shadow_tile_x = tile_x;
    shadow_tile_y = tile_y;
  endtask

  task automatic set_hist_shift(input int value);
    wait_last_started();
    reg_write(ADDR_HIST_SHIFT, 32'(value));
    shadow_hist_shift = value;
  endtask

  task automatic set_accept_threshold(input int value);
    wait_last_started();
    reg_write(ADDR_ACCEPT_THRESHOLD, 32'(value));
    shadow_accept_threshold = value;
  endtask

  task automatic load_template(input template_t coef);
    for (int row = 0; row < 16; row++)
      for (int k = 0; k < 3; k++)
        reg_write(ADDR_TEMPLATE + 10'(4 * row + k), template_word(coef, row, k));
    shadow_template = coef;
  endtask

  task automatic check_template_body(input string what);
    for (int row = 0; row < 16; row++)
      for (int k = 0; k < 4; k++)
        reg_expect(ADDR_TEMPLATE + 10'(4 * row + k), template_word(shadow_template, row, k), what);
  endtask

  // STACK MODEL
  // Each accumulator keeps the chain of values it passes through while frames are
  // stacked, so a word read live must be one of them and never older than the last read.
  bit [31:0] chain_value [4096][CHAIN_DEPTH];
  int        chain_length [4096];
  int        chain_position [4096];
  bit        chain_valid;

  function automatic void chain_reset();
    for (int n = 0; n < STACK_WORDS; n++) begin
      chain_value[n][0] = 32'd0;
      chain_length[n] = 1;
      chain_position[n] = 0;
    end
    chain_valid = 1;
  endfunction

  function automatic void chain_add_frame(input map_t map, input int shift_x, input int shift_y);
    int word [4];
    int weight [4];
    int length;
    for (int n = 0; n < STACK_WORDS; n++)
      if (map[n / MAP_SIDE][n % MAP_SIDE]) begin
        footprint(n % MAP_SIDE, n / MAP_SIDE, shift_x, shift_y, word, weight);
        for (int i = 0; i < 4; i++)
          if (word[i] >= 0) begin
            length = chain_length[word[i]];
            if (length >= CHAIN_DEPTH) begin
              fail("bench: accumulator chain too deep");
              return;
            end
            chain_value[word[i]][length] = chain_value[word[i]][length - 1] + 32'(weight[i]);
            chain_length[word[i]] = length + 1;
          end
      end
  endfunction

  // STACK STREAM MONITOR
  int        host_mode;
  int        stack_index;
  int        passes_started;
  int        passes_done;
  bit        pass_exact;
  bit        exact_next_start;
  bit        exact_after_last;
  int        exact_from_index;
  int        exact_passes_done;
  int        exact_words_checked;
  int        skip_words;
  bit        skip_until_ack;
  int        last_word_cycle;
  int        gap_exact;
  int        gap_floor;
  bit        gap_floor_armed;
  int        word_log_cycle [8192];
  int        word_log_count;
  bit        stk_hold_pending;
  logic [31:0] stk_hold_data;
  logic      stk_hold_last;
  int        live_words_checked;
  int        clean_pass;
  bit        clear_twice;
  bit        readout_stopping;
  bit        readout_idle;

  task automatic check_stack_word(input bit [31:0] value, input bit last);
    int n;
    bit found;
    n = stack_index;
    if (last !== (n == STACK_WORDS - 1))
      fail($sformatf("stk_last=%0d on word %0d of a pass", last, n));
    if (n == 0) begin
      passes_started++;
      pass_exact = exact_next_start;
      exact_next_start = 0;
      exact_from_index = pass_exact ? 0 : STACK_WORDS;
    end

    if (gap_floor > 0 && gap_floor_armed && core_cycle + 1 - last_word_cycle < gap_floor)
      fail($sformatf("readout words %0d cycles apart, expected at least %0d", core_cycle + 1 - last_word_cycle, gap_floor));
    gap_floor_armed = gap_floor > 0;
    if (gap_exact > 0 && pass_exact && n > 0 && core_cycle + 1 - last_word_cycle != gap_exact)
      fail($sformatf("readout word %0d came %0d cycles after the one before, expected %0d",
                     n, core_cycle + 1 - last_word_cycle, gap_exact));
    last_word_cycle = core_cycle + 1;
    word_log_cycle[word_log_count % 8192] = core_cycle + 1;
    word_log_count++;

    if ($isunknown(value))
      fail($sformatf("stk_data unknown on word %0d", n));
    else if (skip_until_ack || skip_words > 0) begin
      if (skip_words > 0)
        skip_words--;
    end else if (chain_valid) begin
      if (n >= exact_from_index) begin
        if (value !== chain_value[n][chain_length[n] - 1])
          fail($sformatf("stack word %0d (u=%0d v=%0d) reads %h, model %h",
                         n, n % 64, n / 64, value, chain_value[n][chain_length[n] - 1]));
        chain_position[n] = chain_length[n] - 1;
        exact_words_checked++;
      end else begin
        found = 0;
        for (int j = chain_position[n]; j < chain_length[n] && !found; j++)
          if (chain_value[n][j] == value) begin
            chain_position[n] = j;
            found = 1;
          end
        if (!found)
          fail($sformatf("live stack word %0d (u=%0d v=%0d) reads %h, which is no value it passes through from %h to %h",
                         n, n % 64, n / 64, value, chain_value[n][chain_position[n]], chain_value[n][chain_length[n] - 1]));
        live_words_checked++;
      end
    end

    if (last) begin
      stack_index = 0;
      passes_done++;
      if (readout_stopping)
        readout_idle = 1;
      if (pass_exact)
        exact_passes_done++;
      pass_exact = 0;
      exact_from_index = STACK_WORDS;
      if (exact_after_last) begin
        exact_after_last = 0;
        exact_next_start = 1;
      end
    end else
      stack_index++;
  endtask

  always @(negedge core_clk) begin
    case (host_mode)
      HOST_READY: stk_ready = 1;
      HOST_RANDOM: stk_ready = $urandom_range(99) < 65;
      HOST_HOLD_LAST: stk_ready = !(stk_valid === 1'b1 && stk_last === 1'b1);
      default: stk_ready = 0;
    endcase

    if (core_reset_seen) begin
      if (core_in_reset()) begin
        if (stk_valid !== 1'b0)
          fail("stk_valid high during core reset");
        stk_hold_pending = 0;
      end else begin
        if ($isunknown(stk_valid))
          fail("stk_valid unknown");
        if (stk_hold_pending && (stk_valid !== 1'b1 || stk_data !== stk_hold_data || stk_last !== stk_hold_last))
          fail("stack word changed or withdrawn while stk_ready was low");
        if (stk_valid === 1'b1 && $isunknown(stk_last))
          fail("stk_last unknown");
        if (stk_valid === 1'b1 && readout_idle)
          fail("stk_valid high with READOUT_EN=0 after the last pass ended");
        if (stk_valid === 1'b1 && stk_ready)
          check_stack_word(stk_data, stk_last);
        stk_hold_pending = stk_valid === 1'b1 && !stk_ready;
        stk_hold_data = stk_data;
        stk_hold_last = stk_last;
      end
    end
  end

  always @(negedge core_clk)
    if (verbose && core_cycle % 5000 == 0)
      note($sformatf("stack word %0d of pass %0d, %0d passes done, exact %0d/%0d, pixels %0d, pix_ready %0d stk_valid %0d",
                     stack_index, passes_started, passes_done, pass_exact, exact_passes_done, pixels_taken,
                     pix_ready, stk_valid));

  task automatic check_gaps(input int from_cycle, input int to_cycle, input int floor, input string what);
    int first;
    int count;
    int previous;
    first = word_log_count > 8192 ? word_log_count - 8192 : 0;
    count = 0;
    previous = -1;
    for (int i = first; i < word_log_count; i++) begin
      int cycle;
      cycle = word_log_cycle[i % 8192];
      if (cycle >= from_cycle && cycle <= to_cycle) begin
        if (previous >= 0 && cycle - previous < floor)
          fail($sformatf("%s: readout words %0d cycles apart at cycle %0d, expected at least %0d",
                         what, cycle - previous, cycle, floor));
        previous = cycle;
        count++;
      end
    end
    if (count < 10)
      fail($sformatf("%s: only %0d readout words in the window %0d..%0d", what, count, from_cycle, to_cycle));
  endtask

  // FRAME RECORDS
  // One record a complete frame, in the order the frames are decided.
  int        records;
  int        record_kind [MAX_RECORDS];
  bit        record_accept [MAX_RECORDS];
  bit [31:0] record_score_word [MAX_RECORDS];
  bit [31:0] record_shift_word [MAX_RECORDS];
  int        record_bin [MAX_RECORDS];
  int        record_photons [MAX_RECORDS];
  bit        record_must_see [MAX_RECORDS];
  bit        record_seen [MAX_RECORDS];
  int        reset_base;             // first record since the last core reset
  int        count_base;             // first record since the counters were cleared
  int        hist_base;              // first record since the histogram was cleared
  int        expect_frames;
  int        expect_short;
  int        expect_extra;
  longint    expect_photons_low;
  longint    expect_photons_high;
  int        frames_accepted;
  longint    photons_accepted;

  function automatic void clear_counter_expectations();
    count_base = records;
    expect_frames = 0;
    expect_short = 0;
    expect_extra = 0;
    expect_photons_low = 0;
    expect_photons_high = 0;
  endfunction

  // FRAME GENERATION
  // Frames are built from the register shadows, so they match the settings that
  // the frame will copy at its pix_sof.
  bit [31:0] random_state;
  map_t      frame_map;
  decision_t frame_decision;
  template_t template_cone;
  template_t template_ring;
  bit        wide_stars;

  function automatic void judge();
    frame_decision = judge_frame(frame_map, shadow_tile_x, shadow_tile_y, shadow_template, shadow_accept_threshold);
  endfunction

  task automatic make_star_frame(input int total, input int noise_permille, input int outside, input bit want_accept);
    if (!star_frame(random_state, shadow_tile_x, shadow_tile_y, shadow_template, shadow_accept_threshold,
                    total, noise_permille, outside, want_accept, wide_stars, frame_map, frame_decision))
      fail("bench: no star frame met its conditions");
    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
  endtask

  task automatic make_border_frame(input bit along_x);
    if (!border_frame(random_state, shadow_tile_x, shadow_tile_y, shadow_template, shadow_accept_threshold,
                      along_x, frame_map, frame_decision))
      fail("bench: border frame peaks inside the search range");
    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
  endtask

  task automatic make_saturated_frame();
    fill_map(frame_map, 1'b1);
    judge();
    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
  endtask

  task automatic make_dense_frame();
    if (!dense_frame(random_state, shadow_tile_x, shadow_tile_y, shadow_template, shadow_accept_threshold,
                     frame_map, frame_decision))
      fail("bench: no dense frame met its conditions");
    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
  endtask

  task automatic make_hazard_frame(input int variant);
    if (!hazard_frame(random_state, shadow_tile_x, shadow_tile_y, shadow_template, shadow_accept_threshold,
                      variant, frame_map, frame_decision))
      fail("bench: no hazard frame met its conditions");
    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
  endtask

  task automatic make_noise_pixels();
    noise_pixels(random_state, staging);
  endtask

  // FRAME QUEUE
  // The expectations of a frame are taken when it is queued, from the register
  // shadows, so a setting must be written before the frame that it applies to is queued.
  task automatic queue_frame_body(input int fate, input int length, input int idle, input int gap_percent);
    int photons;
    int index;
    bit [15:0] pixels [4096];
    map_t map;

    // the photon map follows from the pixel values and the frame's threshold
    for (int n = 0; n < STACK_WORDS; n++)
      pixels[n] = staging[n];
    photon_map(pixels, shadow_photon_threshold, map);
    if (fate != FATE_EXTRA && fate != FATE_IGNORED && map != frame_map)
      fail("bench: the pixels of a frame do not give its photon map");
    photons = photon_total(frame_map);
    if (verbose)
      note($sformatf("frame %0d fate %0d: %0d photons, peak %0d at (%0d, %0d), shift (%0d, %0d), accept %0d",
                     tags_queued, fate, photons, frame_decision.peak, frame_decision.dx, frame_decision.dy,
                     signed16(frame_decision.shift_x), signed16(frame_decision.shift_y), frame_decision.accept));
    if (fate == FATE_DECIDED) begin
      if (records >= MAX_RECORDS) begin
        fail("bench: too many frames");
        return;
      end
      index = records;
      record_kind[index] = KIND_APPLIED;
      record_accept[index] = frame_decision.accept;
      record_score_word[index] = last_score_word(frame_decision);
      record_shift_word[index] = last_shift_word(frame_decision);
      record_bin[index] = histogram_bin(int'(frame_decision.peak), shadow_hist_shift);
      record_photons[index] = frame_decision.accept ? photons : 0;
      record_must_see[index] = 1;
      record_seen[index] = 0;
      records++;
      expect_frames++;
      if (length > FRAME_PIXELS)
        expect_extra += length - FRAME_PIXELS;
      if (frame_decision.accept) begin
        expect_photons_low += longint'(photons);
        expect_photons_high += longint'(photons);
        frames_accepted++;
        photons_accepted += longint'(photons);
        if (chain_valid)
          chain_add_frame(frame_map, signed16(frame_decision.shift_x), signed16(frame_decision.shift_y));
      end
      interval_copy = shadow_interval;
    end else if (fate == FATE_DROPPED) begin
      expect_short++;
      interval_copy = shadow_interval;
    end else if (fate == FATE_EXTRA)
      expect_extra += length;
    queue_pixels(length, idle, fate != FATE_EXTRA, gap_percent);
  endtask

  // DECISION CHECKER
  // LAST_SCORE and LAST_SHIFT are read between two readings of the decision count;
  // when the count has not moved they must show the newest applied decision.
  bit checker_enabled;
  bit checker_busy;
  int checker_polls;

  task automatic verify_last(input int decided, input bit [31:0] score_word, input bit [31:0] shift_word);
    int last;
    bit matched;
    bit settled;
    last = count_base + decided - 1;
    if (last >= records) begin
      fail($sformatf("%0d decisions counted, but only %0d complete frames were sent", decided, records - count_base));
      return;
    end
    matched = 0;
    settled = 0;
    for (int i = last; i >= reset_base && !settled && !matched; i--) begin
      if (record_kind[i] == KIND_STALE)
        continue;
      if (score_word == record_score_word[i] && shift_word == record_shift_word[i]) begin
        matched = 1;
        record_seen[i] = 1;
      end
      if (record_kind[i] == KIND_APPLIED)
        settled = 1;
    end
    if (!matched && !settled && score_word == 32'd0 && shift_word == 32'd0)
      matched = 1;
    if (!matched)
      fail($sformatf("after %0d decisions LAST_SCORE %h LAST_SHIFT %h, expected %h %h (frame record %0d)",
                     decided, score_word, shift_word,
                     last >= 0 ? record_score_word[last] : 0, last >= 0 ? record_shift_word[last] : 0, last));
  endtask

  task automatic decision_poll_body();
    bit [31:0] accepted_before;
    bit [31:0] rejected_before;
    bit [31:0] score_word;
    bit [31:0] shift_word;
    bit [31:0] accepted_after;
    bit [31:0] rejected_after;
    int epoch;
    epoch = reset_epoch;
    reg_read(ADDR_ACCEPT_COUNT, accepted_before);
    reg_read(ADDR_REJECT_COUNT, rejected_before);
    reg_read(ADDR_LAST_SCORE, score_word);
    reg_read(ADDR_LAST_SHIFT, shift_word);
    reg_read(ADDR_ACCEPT_COUNT, accepted_after);
    reg_read(ADDR_REJECT_COUNT, rejected_after);
    if (epoch == reset_epoch && accepted_before + rejected_before == accepted_after + rejected_after)
      verify_last(int'(accepted_after + rejected_after), score_word, shift_word);
    checker_polls++;
  endtask

  initial begin
    #1;
    forever begin
      wait (checker_enabled);
      checker_busy = 1;
      decision_poll_body();
      checker_busy = 0;
      repeat (40) @(negedge core_clk);
    end
  end

  task automatic checker_stop();
    checker_enabled = 0;
    wait (!checker_busy);
  endtask

  task automatic check_all_seen();
    for (int i = reset_base; i < records; i++)
      if (record_must_see[i] && record_kind[i] == KIND_APPLIED && !record_seen[i])
        fail($sformatf("the decision of frame record %0d (LAST_SCORE %h) was never seen on the register port",
                       i, record_score_word[i]));
  endtask

  // COUNTERS AND HISTOGRAM
  task automatic decided_range(output int total, output int accept_low, output int accept_high);
    total = records - count_base;
    accept_low = 0;
    accept_high = 0;
    for (int i = count_base; i < records; i++)
      if (record_accept[i]) begin
        if (record_kind[i] == KIND_APPLIED)
          accept_low++;
        if (record_kind[i] != KIND_STALE)
          accept_high++;
      end
  endtask

  task automatic check_counters_body(input string what);
    bit [31:0] value;
    int total;
    int accept_low;
    int accept_high;
    bit [31:0] accepted;
    decided_range(total, accept_low, accept_high);
    reg_expect(ADDR_FRAME_COUNT, 32'(expect_frames), {what, ": FRAME_COUNT"});
    reg_read(ADDR_ACCEPT_COUNT, accepted);
    if (int'(accepted) < accept_low || int'(accepted) > accept_high)
      fail($sformatf("%s: ACCEPT_COUNT %0d, expected %0d..%0d", what, accepted, accept_low, accept_high));
    reg_expect(ADDR_REJECT_COUNT, 32'(total) - accepted, {what, ": REJECT_COUNT"});
    reg_expect(ADDR_SHORT_COUNT, 32'(expect_short), {what, ": SHORT_COUNT"});
    reg_expect(ADDR_EXTRA_PIXEL_COUNT, 32'(expect_extra), {what, ": EXTRA_PIXEL_COUNT"});
    reg_read(ADDR_PHOTON_COUNT, value);
    if (longint'(value) < expect_photons_low || longint'(value) > expect_photons_high)
      fail($sformatf("%s: PHOTON_COUNT %0d, expected %0d..%0d", what, value, expect_photons_low, expect_photons_high));
  endtask

  task automatic check_histogram_body(input string what);
    int low [32];
    int high [32];
    bit [31:0] value;
    for (int bin = 0; bin < 32; bin++) begin
      low[bin] = 0;
      high[bin] = 0;
    end
    for (int i = hist_base; i < records; i++) begin
      if (record_kind[i] == KIND_APPLIED)
        low[record_bin[i]]++;
      if (record_kind[i] != KIND_STALE)
        high[record_bin[i]]++;
    end
    for (int bin = 0; bin < 32; bin++) begin
      reg_read(ADDR_HISTOGRAM + 10'(bin), value);
      if (int'(value) < low[bin] || int'(value) > high[bin])
        fail($sformatf("%s: histogram bin %0d reads %h, expected %0d..%0d", what, bin, value, low[bin], high[bin]));
    end
  endtask

  // STATUS
  task automatic read_status(output bit [31:0] value);
    reg_read(ADDR_STATUS, value);
    if (value[31:3] != 0)
      fail($sformatf("STATUS %h has reserved bits set", value));
  endtask

  task automatic wait_stopped(input int limit_cycles);
    bit [31:0] value;
    int start;
    start = core_cycle;
    do begin
      read_status(value);
      if (core_cycle - start > limit_cycles) begin
        fail("STOPPED never rose");
        return;
      end
    end while (!value[0]);
  endtask

  // QUIET POINTS
  // The stack is quiet once every decision is counted, PHOTON_COUNT holds the last
  // accepted photon and the bank pipelines have drained.
  task automatic wait_quiet_body(input string what);
    bit [31:0] accepted;
    bit [31:0] rejected;
    bit [31:0] photons;
    int start;
    wait_stream_idle();
    start = core_cycle;
    forever begin
      reg_read(ADDR_ACCEPT_COUNT, accepted);
      reg_read(ADDR_REJECT_COUNT, rejected);
      reg_read(ADDR_PHOTON_COUNT, photons);
      if (int'(accepted + rejected) == records - count_base && longint'(photons) >= expect_photons_high)
        break;
      if (core_cycle - start > 40000) begin
        fail($sformatf("%s: stack never settled (decisions %0d of %0d, photons %0d of %0d)",
                       what, accepted + rejected, records - count_base, photons, expect_photons_high));
        break;
      end
      repeat (100) @(negedge core_clk);
    end
    repeat (40) @(negedge core_clk);
  endtask

  task automatic readout_stop();
    int start;
    if (shadow_readout)
      set_control(shadow_run, 1'b0);
    host_mode = HOST_READY;
    start = core_cycle;
    while (!(stack_index == 0 && core_cycle - last_word_cycle > 150)) begin
      @(negedge core_clk);
      if (core_cycle - start > 60000) begin
        fail("the readout pass never ended");
        return;
      end
    end
  endtask

  // One full pass started while nothing is stacked, compared word by word.
  task automatic exact_pass_body(input string what);
    int done;
    int started;
    int start;
    bit [31:0] value;
    readout_stop();
    reg_read(ADDR_STACK_PASS, value);
    if (int'(value[15:0]) != passes_started)
      fail($sformatf("%s: STACK_PASS[15:0] %0d before the pass, %0d passes seen", what, value[15:0], passes_started));
    done = exact_passes_done;
    started = passes_started;
    exact_words_checked = 0;
    gap_exact = interval_copy < 0 ? 0 : (interval_copy < 3 ? 3 : interval_copy);
    exact_next_start = 1;
    set_control(shadow_run, 1'b1);
    start = core_cycle;
    while (passes_started == started) begin
      @(negedge core_clk);
      if (core_cycle - start > 2000) begin
        fail($sformatf("%s: no readout pass started", what));
        exact_next_start = 0;
        gap_exact = 0;
        return;
      end
    end
    set_control(shadow_run, 1'b0);
    while (exact_passes_done == done) begin
      @(negedge core_clk);
      if (core_cycle - start > 4096 * 260) begin
        fail($sformatf("%s: the readout pass never ended", what));
        break;
      end
    end
    gap_exact = 0;
    if (exact_words_checked != STACK_WORDS)
      fail($sformatf("%s: %0d stack words compared, expected 4096", what, exact_words_checked));
    reg_read(ADDR_STACK_PASS, value);
    if (int'(value[15:0]) != passes_started)
      fail($sformatf("%s: STACK_PASS[15:0] %0d after the pass, %0d passes seen", what, value[15:0], passes_started));
    note($sformatf("%s: stack pass %0d matches the model", what, passes_started));
  endtask

  // STACK CLEAR
  task automatic clear_stack_body(input string what);
    bit [31:0] value;
    bit [31:0] photons;
    bit [31:0] again;
    int start;
    for (int slot = 0; slot < 2; slot++)
      if (slot_loaded[slot] && !(streaming && stream_slot == slot))
        fail("bench: a clear was sent with a frame queued but not started");
    skip_until_ack = 1;
    reg_write(ADDR_COMMAND, COMMAND_CLEAR_STACK);
    chain_reset();
    skip_until_ack = 0;

    // words read before the clear may still sit in the stack FIFO
    skip_words = (shadow_readout || stack_index != 0) ? 12 : 0;
    start = core_cycle;
    read_status(value);
    if ((value & STATUS_CLEAR_BUSY) == 0)
      fail($sformatf("%s: CLEAR_BUSY low right after CLEAR_STACK", what));

    // A second clear 300 cycles in must be ignored, so the first still ends near 512 cycles.
    if (clear_twice) begin
      while (core_cycle - start < 300)
        @(negedge core_clk);
      reg_write(ADDR_COMMAND, COMMAND_CLEAR_STACK);
      read_status(value);
      if ((value & STATUS_CLEAR_BUSY) == 0)
        fail($sformatf("%s: CLEAR_BUSY fell within 330 cycles", what));
    end
    while (value[1]) begin
      if (core_cycle - start > 3000) begin
        fail($sformatf("%s: CLEAR_BUSY never fell", what));
        break;
      end
      read_status(value);
    end
    if (core_cycle - start < 400)
      fail($sformatf("%s: CLEAR_BUSY lasted only %0d cycles for 512 zero writes", what, core_cycle - start));
    if (clear_twice && core_cycle - start > 760)
      fail($sformatf("%s: CLEAR_BUSY lasted %0d cycles, so a clear while busy was not ignored", what, core_cycle - start));
    clear_twice = 0;
    reg_read(ADDR_STACK_PASS, value);
    if (value[31:16] != value[15:0] + 16'd1 && !(shadow_readout && value[31:16] == value[15:0]))
      fail($sformatf("%s: STACK_PASS %h after a clear", what, value));
    clean_pass = int'(value[31:16]);
    reg_read(ADDR_PHOTON_COUNT, photons);
    reg_read(ADDR_PHOTON_COUNT, again);
    if (again != photons)
      fail($sformatf("%s: PHOTON_COUNT still moves after the clear (%0d, %0d)", what, photons, again));
    if (longint'(photons) < expect_photons_low || longint'(photons) > expect_photons_high)
      fail($sformatf("%s: PHOTON_COUNT %0d after the clear, expected %0d..%0d", what, photons, expect_photons_low, expect_photons_high));
    expect_photons_low = longint'(photons);
    expect_photons_high = longint'(photons);
  endtask

  // SERVICE PROCESS
  // Procedures that many tests call run in this one process, so the simulator
  // compiles each of them once rather than at every call.
  localparam int DO_NOTHING = 0;
  localparam int DO_QUEUE = 1;
  localparam int DO_CLEAR = 2;
  localparam int DO_QUIET = 3;
  localparam int DO_EXACT = 4;
  localparam int DO_COUNTERS = 5;
  localparam int DO_HISTOGRAM = 6;
  localparam int DO_POLL = 7;
  localparam int DO_RESET_VALUES = 8;
  localparam int DO_TEMPLATE = 9;

  int    service_op;
  string service_what;
  int    service_fate;
  int    service_length;
  int    service_idle;
  int    service_gap;

  task automatic service(input int op, input string what);
    service_what = what;
    service_op = op;
    wait (service_op == DO_NOTHING);
  endtask

  initial begin
    #1;
    forever begin
      wait (service_op != DO_NOTHING);
      if (verbose)
        note($sformatf("service %0d %s", service_op, service_what));
      case (service_op)
        DO_QUEUE: queue_frame_body(service_fate, service_length, service_idle, service_gap);
        DO_CLEAR: clear_stack_body(service_what);
        DO_QUIET: wait_quiet_body(service_what);
        DO_EXACT: exact_pass_body(service_what);
        DO_COUNTERS: check_counters_body(service_what);
        DO_HISTOGRAM: check_histogram_body(service_what);
        DO_POLL: decision_poll_body();
        DO_RESET_VALUES: check_reset_values_body(service_what);
        DO_TEMPLATE: check_template_body(service_what);
        default: fail("bench: unknown service");
      endcase
      service_op = DO_NOTHING;
    end
  end

  task automatic queue_frame(input int fate, input int length, input int idle, input int gap_percent);
    service_fate = fate;
    service_length = length;
    service_idle = idle;
    service_gap = gap_percent;
    service(DO_QUEUE, "");
  endtask

  task automatic clear_stack(input string what);
    service(DO_CLEAR, what);
  endtask

  task automatic wait_quiet(input string what);
    service(DO_QUIET, what);
  endtask

  task automatic exact_pass(input string what);
    service(DO_EXACT, what);
  endtask

  task automatic check_counters(input string what);
    service(DO_COUNTERS, what);
  endtask

  task automatic check_histogram(input string what);
    service(DO_HISTOGRAM, what);
  endtask

  task automatic decision_poll();
    service(DO_POLL, "");
  endtask

  task automatic check_reset_values(input string what);
    service(DO_RESET_VALUES, what);
  endtask

  task automatic check_template(input string what);
    service(DO_TEMPLATE, what);
  endtask

  // RESETS
  function automatic void after_core_reset();
    reset_epoch++;
    for (int i = 0; i < records; i++)
      record_must_see[i] = 0;
    reset_base = records;
    hist_base = records;
    clear_counter_expectations();
    shadow_defaults();
    chain_valid = 0;
    stack_index = 0;
    passes_started = 0;
    passes_done = 0;
    pass_exact = 0;
    exact_next_start = 0;
    exact_after_last = 0;
    exact_from_index = STACK_WORDS;
    skip_words = 0;
    stk_hold_pending = 0;
    expect_ready = 0;
    readout_stopping = 1;
    readout_idle = 1;
  endfunction

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #3;
    core_rst_n = 0;
    after_core_reset();
    repeat (cycles) @(posedge core_clk);
    #3;
    core_rst_n = 1;
  endtask

  task automatic power_on();
    core_rst_n = 0;
    fs_rst_n = 0;
    reg_rst_n = 0;
    repeat (4) @(posedge core_clk);
    core_reset_seen = 1;
    fs_reset_seen = 1;
    repeat (2) @(posedge reg_clk);
    reg_reset_seen = 1;
    after_core_reset();
    repeat (2) @(posedge reg_clk);
    #3;
    core_rst_n = 1;
    fs_rst_n = 1;
    reg_rst_n = 1;
    repeat (4) @(posedge reg_clk);
  endtask

  // Two frames whose peaks meet ACCEPT_THRESHOLD exactly and miss it by one.
  task automatic queue_threshold_pair();
    make_star_frame(0, 10, 30, 1'b0);
    set_accept_threshold(int'(frame_decision.peak));
    judge();
    if (!frame_decision.accept)
      fail("bench: frame at its own peak threshold not accepted by the model");
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    make_star_frame(0, 10, 30, 1'b0);
    set_accept_threshold(int'(frame_decision.peak) + 1);
    judge();
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);

    // A threshold with bit 9 clear that is met by less than 512, so every
    // threshold bit takes part in one decision.
    make_star_frame(0, 10, 30, 1'b0);
    if (frame_decision.peak[9])
      set_accept_threshold((int'(frame_decision.peak) & ~32'h3ff) | 32'h1ff);
    else
      set_accept_threshold(int'(frame_decision.peak));
    judge();
    if (!frame_decision.accept)
      fail("bench: frame above a threshold with bit 9 clear not accepted by the model");
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
  endtask

  // COMMON SETUP
  task automatic setup_run(input int photon_threshold, input int tile_x, input int tile_y, input int hist_shift,
                           input int interval, input template_t coef);
    power_on();
    set_frame_settings(photon_threshold, 600, tile_x, tile_y, hist_shift, interval);
    load_template(coef);
    clear_stack("setup");
  endtask

  task automatic end_run();
    checker_stop();
    check_all_seen();
    if (errors == 0) begin
      $display("%s: %0d frame records, %0d live and exact stack words checked, %0d decision polls, pix_ready low %0d cycles (%0d on a first pixel)",
               test_name, records, live_words_checked + exact_words_checked, checker_polls, ready_low_cycles, first_pixel_waits);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int frames;
    bit [31:0] photons;
    real frame_cycles;
    int start;
    int tile_y;
    int total;
    frames = 6;
    tile_y = 12;
    total = 2048;
    if ($value$plusargs("tile_y=%d", tile_y))
      note($sformatf("tile origin (12, %0d)", tile_y));
    if ($value$plusargs("photons=%d", total))
      note($sformatf("%0d photons a frame", total));
    setup_run(32'h0800, 12, tile_y, 9, 8, template_cone);
    set_control(1'b1, 1'b1);
    checker_enabled = 1;
    gap_floor = 8;
    for (int f = 0; f < frames; f++) begin
      make_star_frame(total, 20, 0, 1'b1);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    end
    wait_quiet("workload");
    frame_cycles = real'(first_pixel_cycle[frames - 1] - first_pixel_cycle[0]) / real'(frames - 1);
    reg_read(ADDR_PHOTON_COUNT, photons);
    $display("FIGURE frame_cycles %0.1f", frame_cycles);
    $display("FIGURE photons_per_frame %0.1f", real'(photons) / real'(frames));
    if (frame_cycles > real'(FRAME_PERIOD))
      fail($sformatf("frames came %0.1f cycles apart, over %0d", frame_cycles, FRAME_PERIOD));
    if (photons != 32'(total * frames))
      fail($sformatf("PHOTON_COUNT %0d after %0d frames of %0d photons", photons, frames, total));
    if (ready_low_cycles != 0)
      note($sformatf("pix_ready was low for %0d cycles", ready_low_cycles));

    // one whole pass after the last photon, with the readout left running
    start = core_cycle;
    exact_words_checked = 0;
    exact_after_last = 1;
    begin
      int done;
      done = exact_passes_done;
      while (exact_passes_done == done && core_cycle - start < 80000)
        @(negedge core_clk);
      if (exact_passes_done == done)
        fail("no complete readout pass after the frames");
      if (exact_words_checked != STACK_WORDS)
        fail($sformatf("%0d stack words compared in the final pass", exact_words_checked));
    end
    gap_floor = 0;
    checker_stop();
    decision_poll();
    check_counters("workload");
    check_histogram("workload");
    end_run();
  endtask

  // TEST: ACCUMULATOR HAZARDS
  task automatic test_hazard();
    setup_run(32'h0800, 24, 24, 7, 1, template_cone);
    wide_stars = 1;
    set_control(1'b1, 1'b1);
    checker_enabled = 1;
    for (int f = 0; f < 8; f++) begin
      if (f == 2 || f == 5)
        make_dense_frame();
      else
        make_hazard_frame(f);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    end
    wait_quiet("hazard");
    exact_pass("hazard");
    checker_stop();
    decision_poll();
    check_counters("hazard");
    check_histogram("hazard");
    end_run();
  endtask

  // TEST: RESETS
  task automatic check_reset_values_body(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CONTROL, 32'd0, what);
    reg_expect(ADDR_COMMAND, 32'd0, what);
    reg_expect(ADDR_STATUS, STATUS_STOPPED, what);
    reg_expect(ADDR_PHOTON_THRESHOLD, 32'h0100, what);
    reg_expect(ADDR_ACCEPT_THRESHOLD, 32'd0, what);
    reg_expect(ADDR_TILE_ORIGIN, 32'd0, what);
    reg_expect(ADDR_HIST_SHIFT, 32'd0, what);
    reg_expect(ADDR_READOUT_INTERVAL, 32'd8, what);
    for (bit [9:0] address = ADDR_FRAME_COUNT; address <= ADDR_STACK_PASS; address++)
      reg_expect(address, 32'd0, what);
    reg_expect(ADDR_LAST_SCORE, 32'd0, what);
    reg_expect(ADDR_LAST_SHIFT, 32'd0, what);
  endtask

  task automatic check_register_map();
    template_t pattern;

    // unlisted and reserved addresses
    for (int i = 0; i < 8; i++) begin
      bit [9:0] address;
      address = i == 0 ? 10'h009 : i == 1 ? 10'h00f : i == 2 ? 10'h017 : i == 3 ? 10'h01a :
                i == 4 ? 10'h01f : i == 5 ? 10'h080 : i == 6 ? 10'h200 : 10'h3ff;
      reg_write(address, 32'hffff_ffff);
      reg_expect(address, 32'd0, "unlisted address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_FRAME_COUNT, 32'h1234);
    reg_expect(ADDR_FRAME_COUNT, 32'd0, "FRAME_COUNT after a write");
    reg_write(ADDR_STACK_PASS, 32'h1234_5678);
    reg_expect(ADDR_STACK_PASS, 32'd0, "STACK_PASS after a write");
    reg_write(ADDR_LAST_SCORE, 32'h1234_5678);
    reg_expect(ADDR_LAST_SCORE, 32'd0, "LAST_SCORE after a write");
    reg_write(ADDR_HISTOGRAM + 10'd3, 32'h55);
    reg_expect(ADDR_HISTOGRAM + 10'd3, 32'd0, "histogram after a write");

    // field widths and the tile origin limit
    reg_write(ADDR_CONTROL, 32'hffff_fffc);
    reg_expect(ADDR_CONTROL, 32'd0, "CONTROL upper bits");
    reg_write(ADDR_PHOTON_THRESHOLD, 32'hffff_a5c3);
    reg_expect(ADDR_PHOTON_THRESHOLD, 32'h0000_a5c3, "PHOTON_THRESHOLD width");
    reg_write(ADDR_ACCEPT_THRESHOLD, 32'hffff_ffff);
    reg_expect(ADDR_ACCEPT_THRESHOLD, 32'h0000_3fff, "ACCEPT_THRESHOLD width");
    reg_write(ADDR_TILE_ORIGIN, 32'hffff_ffff);
    reg_expect(ADDR_TILE_ORIGIN, 32'h0018_0018, "TILE_ORIGIN above 24");
    reg_write(ADDR_TILE_ORIGIN, 32'h0017_0019);
    reg_expect(ADDR_TILE_ORIGIN, 32'h0017_0018, "TILE_ORIGIN 25 and 23");
    reg_write(ADDR_TILE_ORIGIN, 32'h0019_0007);
    reg_expect(ADDR_TILE_ORIGIN, 32'h0018_0007, "TILE_ORIGIN 7 and 25");
    reg_write(ADDR_HIST_SHIFT, 32'hffff_fff5);
    reg_expect(ADDR_HIST_SHIFT, 32'h5, "HIST_SHIFT width");
    reg_write(ADDR_READOUT_INTERVAL, 32'h0000_01fe);
    reg_expect(ADDR_READOUT_INTERVAL, 32'h0000_00fe, "READOUT_INTERVAL width");
    reg_write(ADDR_COMMAND, 32'hffff_fff8);
    reg_expect(ADDR_COMMAND, 32'd0, "COMMAND reads 0");
    reg_expect(ADDR_STATUS, STATUS_STOPPED, "STATUS after a command with no bits");

    // template words, with k = 3 ignored
    random_template(random_state, pattern);
    load_template(pattern);
    for (int row = 0; row < 16; row++)
      reg_write(ADDR_TEMPLATE + 10'(4 * row + 3), 32'hffff_ffff);
    check_template("template read back");

    // a template write while running is refused and flagged
    set_control(1'b1, 1'b0);
    reg_expect(ADDR_STATUS, 32'd0, "STATUS while running");
    reg_write(ADDR_TEMPLATE + 10'd9, ~template_word(shadow_template, 2, 1));
    reg_expect(ADDR_TEMPLATE + 10'd9, template_word(shadow_template, 2, 1), "template write while running");
    reg_expect(ADDR_STATUS, STATUS_TEMPLATE_ERROR, "TEMPLATE_ERROR after a refused write");
    reg_write(ADDR_STATUS, 32'hffff_fffb);
    reg_expect(ADDR_STATUS, STATUS_TEMPLATE_ERROR, "TEMPLATE_ERROR after writing 0 to it");
    reg_write(ADDR_STATUS, STATUS_TEMPLATE_ERROR);
    reg_expect(ADDR_STATUS, 32'd0, "TEMPLATE_ERROR after write 1 to clear");
    set_control(1'b0, 1'b0);
    reg_expect(ADDR_STATUS, STATUS_STOPPED, "STATUS stopped again");
  endtask

  // A write hit by a core reset k cycles after reg_req rose lands whole or not at all.
  task automatic core_reset_in_transfer(input int offset, input bit write);
    bit [31:0] result;
    bit [31:0] value;
    reg_write(ADDR_PHOTON_THRESHOLD, 32'h0000_1234);
    fork
      begin
        if (write)
          reg_write(ADDR_PHOTON_THRESHOLD, 32'h0000_edcb);
        else
          reg_read(ADDR_PHOTON_THRESHOLD, result);
      end
      begin
        wait (reg_request_started);
        repeat (offset) @(posedge core_clk);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    reg_read(ADDR_PHOTON_THRESHOLD, value);
    if (write) begin
      if (value != 32'h0000_0100 && value != 32'h0000_edcb)
        fail($sformatf("core reset %0d cycles into a write left PHOTON_THRESHOLD %h", offset, value));
      if (offset == 0 && value != 32'h0000_edcb)
        fail("a write waiting when the core was reset was not carried out after it");
    end else begin
      if (result != 32'h0000_1234 && result != 32'h0000_0100)
        fail($sformatf("core reset %0d cycles into a read returned %h", offset, result));
      if (offset == 0 && result != 32'h0000_0100)
        fail($sformatf("a read waiting when the core was reset returned %h, not the reset value", result));
      if (value != 32'h0000_0100)
        fail($sformatf("PHOTON_THRESHOLD %h after a core reset", value));
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after a core reset in a transfer");
  endtask

  // A register reset k reg_clk cycles into a transfer; the host is reset with it and
  // starts a new access in the first cycle after the reset ends.
  task automatic reg_reset_in_transfer(input int offset, input bit write);
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] value;
    bit [31:0] again;
    old_word = template_word(shadow_template, 5, 1);
    new_word = ~old_word ^ 32'(offset);
    fork
      begin
        bit [31:0] unused;
        reg_access(write, write ? ADDR_TEMPLATE + 10'd21 : ADDR_ID, new_word, unused);
      end
      begin
        wait (reg_request_started);
        repeat (offset) @(posedge reg_clk);
        #3;
        reg_rst_n = 0;
        reg_req = 0;
        repeat (3) @(posedge reg_clk);
        #3;
        reg_rst_n = 1;
      end
    join
    reg_read(ADDR_TEMPLATE + 10'd21, value);
    reg_read(ADDR_TEMPLATE + 10'd21, again);
    if (write && value != old_word && value != new_word)
      fail($sformatf("register reset %0d cycles into a template write left %h (old %h, new %h)", offset, value, old_word, new_word));
    if (!write && value != old_word)
      fail($sformatf("read after a register reset in a read returned %h, expected %h", value, old_word));
    if (again != value)
      fail("template word changed between two reads");
    reg_write(ADDR_TEMPLATE + 10'd21, old_word);
    reg_expect(ADDR_PHOTON_THRESHOLD, 32'(shadow_photon_threshold), "first read after a register reset");
  endtask

  task automatic test_resets();
    bit [31:0] value;
    int tag;

    power_on();
    check_reset_values("reset values");
    check_histogram("histogram after reset");

    // RUN=0 takes and drops pixels
    expect_ready = 1;
    make_noise_pixels();
    queue_frame(FATE_IGNORED, FRAME_PIXELS / 4, 8, 0);
    wait_stream_idle();
    expect_ready = 0;
    check_counters("pixels while RUN=0");
    check_register_map();

    // core reset while stacking and reading out
    set_frame_settings(32'h0800, 600, 12, 12, 9, 3);
    load_template(template_cone);
    clear_stack("before traffic");
    set_control(1'b1, 1'b1);
    checker_enabled = 1;
    make_star_frame(2048, 20, 0, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    make_star_frame(2048, 20, 0, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    tag = tags_queued;
    make_star_frame(2048, 20, 0, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tag, 1500);
    checker_stop();
    reg_read(ADDR_PHOTON_COUNT, value);
    if (value <= 2048 || value >= 32'(2 * 2048))
      note($sformatf("PHOTON_COUNT %0d when the core reset came, not during stacking", value));
    if (stack_index == 0)
      note("no readout pass in progress when the core reset came");
    core_reset(CORE_RESET_CYCLES);
    reg_expect(ADDR_CONTROL, 32'd0, "first access after a core reset");
    wait_stream_idle();
    check_reset_values("after a core reset in traffic");
    check_histogram("histogram after a core reset");
    check_template("template kept through a core reset");

    // core reset in each cycle of a register transfer
    for (int offset = 0; offset < 30; offset++)
      core_reset_in_transfer(offset, 1'b1);
    for (int offset = 0; offset < 30; offset += 3)
      core_reset_in_transfer(offset, 1'b0);

    // register reset in each cycle of a register transfer
    for (int offset = 0; offset < 12; offset++)
      reg_reset_in_transfer(offset, 1'b1);
    for (int offset = 0; offset < 12; offset += 2)
      reg_reset_in_transfer(offset, 1'b0);

    // pass-through reset alone, at several phases
    for (int i = 0; i < 6; i++) begin
      repeat (7 + i) @(posedge fs_clk);
      #2;
      fs_rst_n = 0;
      repeat (3) @(posedge fs_clk);
      if (i % 2 == 1)
        @(negedge fs_clk);
      #2;
      fs_rst_n = 1;
    end

    // all resets together at their minimum lengths, in traffic
    set_frame_settings(32'h0800, 600, 12, 12, 9, 3);
    clear_stack("before the joint reset");
    set_control(1'b1, 1'b1);
    tag = tags_queued;
    make_star_frame(2048, 20, 0, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    make_star_frame(2048, 20, 0, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tag + 1, 1000);
    fork
      begin
        bit [31:0] unused;
        reg_access(1'b0, ADDR_PHOTON_COUNT, 32'd0, unused);
      end
      begin
        wait (reg_request_started);
        repeat (2) @(posedge reg_clk);
        #3;
        core_rst_n = 0;
        fs_rst_n = 0;
        reg_rst_n = 0;
        reg_req = 0;
        after_core_reset();
        fork
          begin repeat (3) @(posedge fs_clk); #2; fs_rst_n = 1; end
          begin repeat (CORE_RESET_CYCLES) @(posedge core_clk); #3; core_rst_n = 1; end
          begin repeat (3) @(posedge reg_clk); #3; reg_rst_n = 1; end
        join
      end
    join
    reg_expect(ADDR_ID, ID_VALUE, "first access after the joint reset");
    wait_stream_idle();
    check_reset_values("after the joint reset");

    // stacking again after a core reset and a clear
    set_frame_settings(32'h0800, 600, 12, 12, 9, 3);
    clear_stack("after the joint reset");
    set_control(1'b1, 1'b0);
    checker_enabled = 1;
    make_star_frame(2048, 20, 0, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    make_star_frame(0, 20, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_quiet("after the joint reset");
    exact_pass("after the joint reset");
    checker_stop();
    decision_poll();
    check_counters("after the joint reset");
    check_histogram("after the joint reset");

    // counter and histogram clears
    reg_read(ADDR_LAST_SCORE, value);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR_COUNTERS);
    clear_counter_expectations();
    check_counters("after CLEAR_COUNTERS");
    reg_expect(ADDR_LAST_SCORE, value, "LAST_SCORE after CLEAR_COUNTERS");
    check_histogram("after CLEAR_COUNTERS");
    reg_write(ADDR_COMMAND, COMMAND_CLEAR_HISTOGRAM);
    hist_base = records;
    check_histogram("after CLEAR_HISTOGRAM");
    reg_expect(ADDR_STACK_PASS, {16'(clean_pass), 16'(passes_started)}, "STACK_PASS after the counter clears");
    end_run();
  endtask

  // TEST: TILE ORIGIN, TEMPLATE AND RUN CHANGES
  task automatic test_origin();
    bit [31:0] value;
    int tag;
    setup_run(32'h00f1, 5, 0, 8, 1, template_cone);
    wide_stars = 1;
    set_control(1'b1, 1'b0);
    checker_enabled = 1;

    // sparse frames at TILE_Y 0, the origin changed inside the second
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    tag = tags_queued;
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tag, 1500);
    set_tile_origin(20, 24);

    // sparse frames at TILE_Y 24; a template write in the second is refused
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    tag = tags_queued;
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tag, 1000);
    reg_write(ADDR_TEMPLATE + 10'd29, ~template_word(shadow_template, 7, 1));
    reg_expect(ADDR_TEMPLATE + 10'd29, template_word(shadow_template, 7, 1), "template write while running");
    read_status(value);
    if (value != STATUS_TEMPLATE_ERROR)
      fail($sformatf("STATUS %h after a template write while running", value));
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    reg_write(ADDR_STATUS, STATUS_TEMPLATE_ERROR);
    read_status(value);
    if (value[2])
      fail("TEMPLATE_ERROR still set after write 1 to clear");

    // RUN cleared while the last frame is correlated
    set_tile_origin(3, 24);
    tag = tags_queued;
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, 0, 0);
    wait_pixel(tag, FRAME_PIXELS);
    wait_stream_idle();
    repeat (20) @(negedge core_clk);
    checker_stop();
    set_control(1'b0, 1'b0);
    read_status(value);
    if (value[0])
      fail("STOPPED rose before the last frame was decided");
    reg_write(ADDR_TEMPLATE + 10'd0, ~template_word(shadow_template, 0, 0));
    reg_expect(ADDR_TEMPLATE + 10'd0, template_word(shadow_template, 0, 0), "template write before STOPPED");
    begin
      int start;
      bit [31:0] accepted;
      bit [31:0] rejected;
      start = core_cycle;
      do begin
        read_status(value);
        if (value[0]) begin
          reg_read(ADDR_ACCEPT_COUNT, accepted);
          reg_read(ADDR_REJECT_COUNT, rejected);
          if (int'(accepted + rejected) != records - count_base)
            fail("STOPPED rose before the last frame's decision");
        end
        if (core_cycle - start > 8000) begin
          fail("STOPPED never rose after RUN was cleared");
          break;
        end
      end while (!value[0]);
      if (!value[2])
        fail("TEMPLATE_ERROR not set by a write before STOPPED");
    end
    decision_poll();
    reg_write(ADDR_STATUS, STATUS_TEMPLATE_ERROR);
    load_template(template_ring);
    reg_expect(ADDR_TEMPLATE + 10'd0, template_word(template_ring, 0, 0), "template write after STOPPED");
    reg_expect(ADDR_STATUS, STATUS_STOPPED, "STATUS after a template load while stopped");

    // frames scored with the new template
    set_control(1'b1, 1'b0);
    checker_enabled = 1;
    set_tile_origin(24, 10);
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tags_queued - 1, 2000);
    set_hist_shift(7);
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    queue_threshold_pair();
    wait_quiet("origin");
    exact_pass("origin");
    checker_stop();
    decision_poll();
    check_counters("origin");
    check_histogram("origin");
    end_run();
  endtask

  // TEST: REJECTED FRAMES AT FULL RATE
  task automatic test_reject();
    int first;
    setup_run(32'h8000, 12, 12, 7, 3, template_cone);
    set_accept_threshold(16383);
    set_control(1'b1, 1'b0);
    checker_enabled = 1;
    first = tags_queued;
    for (int f = 0; f < 4; f++) begin
      make_star_frame(2048, 20, 0, 1'b0);
      if (frame_decision.accept)
        fail("bench: frame accepted at threshold 16383");
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    end
    set_accept_threshold(600);
    make_saturated_frame();
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    make_border_frame(1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    make_border_frame(1'b0);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tags_queued - 2, 100);
    set_accept_threshold(16000);
    make_star_frame(0, 10, 30, 1'b0);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tags_queued - 1, 100);
    set_accept_threshold(600);
    for (int f = 0; f < 2; f++) begin
      make_star_frame(2048, 20, 0, 1'b1);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    end
    wide_stars = 1;
    queue_threshold_pair();
    wait_stream_idle();
    for (int tag = first + 1; tag < first + 9; tag++)
      if (first_pixel_cycle[tag] - first_pixel_cycle[tag - 1] != FRAME_PERIOD)
        fail($sformatf("rejected frames %0d cycles apart, not %0d", first_pixel_cycle[tag] - first_pixel_cycle[tag - 1], FRAME_PERIOD));
    wait_quiet("reject");
    exact_pass("reject");
    checker_stop();
    decision_poll();
    check_counters("reject");
    check_histogram("reject");
    end_run();
  endtask

  // TEST: SHORT, LONG AND DROPPED FRAMES
  task automatic test_framing();
    int tag;
    setup_run(32'h1234, 12, 0, 6, 3, template_cone);
    wide_stars = 1;
    clear_twice = 1;
    clear_stack("clear while busy");
    set_control(1'b1, 1'b0);
    checker_enabled = 1;

    // pixels before any pix_sof
    make_noise_pixels();
    queue_frame(FATE_EXTRA, 16, 4, 0);
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);

    // a short frame after its own early decision, then one right behind it
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DROPPED, FRAME_PIXELS - 6, FRAME_IDLE, 0);
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);

    // a long frame with gaps in pix_valid
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS + 40, FRAME_IDLE, 10);

    // frames cut before the tile is complete and during the correlation
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DROPPED, 100, 0, 0);
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DROPPED, 3000, 5, 0);
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);

    // a frame made stale by a clear and then cut short counts only as short
    wait_quiet("before the stale short frame");
    tag = tags_queued;
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DROPPED, 3000, FRAME_IDLE, 0);
    wait_pixel(tag, 500);
    clear_stack("stale short frame");
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);

    // RUN cleared inside a frame
    tag = tags_queued;
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DROPPED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_pixel(tag, 2000);
    set_control(1'b0, 1'b0);
    wait_stream_idle();
    wait_stopped(20000);
    expect_ready = 1;

    // a whole frame while RUN=0 is taken and dropped, and opens no frame
    make_noise_pixels();
    staging[0] = 16'hffff;
    queue_frame(FATE_IGNORED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_stream_idle();
    expect_ready = 0;
    set_control(1'b1, 1'b0);
    make_noise_pixels();
    queue_frame(FATE_EXTRA, 50, 10, 0);
    make_star_frame(0, 10, 30, 1'b1);
    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    queue_threshold_pair();
    wait_quiet("framing");
    exact_pass("framing");
    checker_stop();
    decision_poll();
    check_counters("framing");
    check_histogram("framing");
    end_run();
  endtask

  // TEST: DENSE FRAMES AND A CLEAR WITH DECISIONS QUEUED
  task automatic test_dense();
    int tag;
    int first;
    setup_run(32'h4000, 12, 0, 8, 1, template_cone);
    set_control(1'b1, 1'b1);
    checker_enabled = 1;

    // clear while frame 1 is extracted and frame 2 waits in the decision queue
    first = records;
    for (int f = 0; f < 4; f++) begin
      tag = tags_queued;
      make_dense_frame();
      queue_frame(FATE_DECIDED, FRAME_PIXELS, 0, 0);
    end
    wait_pixel(tag, 500);
    record_kind[first + 2] = KIND_EITHER;
    record_kind[first + 3] = KIND_STALE;
    expect_photons_low -= longint'(record_photons[first + 1]) + longint'(record_photons[first + 2])
                          + longint'(record_photons[first + 3]);
    expect_photons_high -= longint'(record_photons[first + 3]);
    clear_stack("dense");

    // Back to back, each frame takes the extractor longer than its own pixels, so
    // the extraction falls behind until the decision queue fills and pix_ready stalls.
    for (int f = 0; f < 14; f++) begin
      make_dense_frame();
      queue_frame(FATE_DECIDED, FRAME_PIXELS, f == 13 ? FRAME_IDLE : 0, 0);
    end
    wait_quiet("dense");
    if (first_pixel_waits == 0)
      note("no first pixel of a frame waited for pix_ready");
    exact_pass("dense");
    checker_stop();
    decision_poll();
    check_counters("dense");
    check_histogram("dense");
    end_run();
  endtask

  // TEST: READOUT PACING, BACK-PRESSURE AND A CLEAR UNDER A STALL
  task automatic test_readout();
    int tag;
    int resume_index;
    int clean;
    int done;
    int start;
    bit [31:0] value;
    bit [31:0] photons;
    setup_run(32'h0fff, 12, 12, 10, 1, template_cone);
    set_control(1'b1, 1'b1);
    checker_enabled = 1;

    // interval 1 while stacking gives reads 8 cycles apart
    for (int f = 0; f < 3; f++) begin
      if (f == 1)
        tag = tags_queued;
      make_star_frame(2048, 20, 0, 1'b1);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    end
    begin
      int window_start;
      int window_end;
      wait_pixel(tag, 300);
      window_start = -1;
      window_end = -1;
      start = core_cycle;
      while (core_cycle - start < 8000) begin
        int requested;
        requested = core_cycle;
        reg_read(ADDR_PHOTON_COUNT, photons);
        if (photons > 0 && photons < 2048) begin
          if (window_start < 0)
            window_start = core_cycle + 16;
          window_end = requested;
        end else if (window_start >= 0)
          break;
        repeat (50) @(negedge core_clk);
      end
      if (window_start < 0 || window_end - window_start < 200)
        fail("no stacking window seen to check the readout pacing");
      else
        check_gaps(window_start, window_end, 8, "interval 1 while stacking");
    end
    wait_quiet("readout");
    exact_pass("readout at interval 1");

    // back-pressure from the host during stacking
    host_mode = HOST_RANDOM;
    set_control(1'b1, 1'b1);
    for (int f = 0; f < 2; f++) begin
      make_star_frame(2048, 20, 0, 1'b1);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    end
    wait_quiet("back-pressure");

    // no pass starts while the host holds off the last word of the one before
    host_mode = HOST_HOLD_LAST;
    start = core_cycle;
    while (!(stk_valid === 1'b1 && stk_last === 1'b1) && core_cycle - start < 40000)
      @(negedge core_clk);
    repeat (100) @(negedge core_clk);
    reg_read(ADDR_STACK_PASS, value);
    if (stk_valid !== 1'b1 || stk_last !== 1'b1)
      fail("the last word of a pass was withdrawn while the host held it off");
    if (int'(value[15:0]) != passes_started)
      fail($sformatf("STACK_PASS[15:0] %0d while the host holds stk_last of pass %0d", value[15:0], passes_started));
    host_mode = HOST_RANDOM;

    // clear while the host stalls the stack stream in mid-pass
    start = core_cycle;
    while ((stack_index < 500 || stack_index > 3000) && core_cycle - start < 60000)
      @(negedge core_clk);
    host_mode = HOST_STALL;
    repeat (60) @(negedge core_clk);
    clean = passes_started + 1;
    clear_stack("clear under a stall");
    reg_read(ADDR_STACK_PASS, value);
    if (int'(value[15:0]) != passes_started || int'(value[31:16]) != clean)
      fail($sformatf("STACK_PASS %h during a stalled pass %0d, expected next clean pass %0d", value, passes_started, clean));
    for (int f = 0; f < 2; f++) begin
      make_star_frame(2048, 20, 0, 1'b1);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    end
    wait_quiet("after the clear");

    // the stalled pass runs out from the cleared stack, the next pass is whole
    resume_index = stack_index;
    exact_from_index = resume_index + 12;
    done = passes_done;
    exact_after_last = 1;
    exact_words_checked = 0;
    host_mode = HOST_READY;
    start = core_cycle;
    while (passes_done == done && core_cycle - start < 40000)
      @(negedge core_clk);
    if (exact_words_checked != STACK_WORDS - resume_index - 12)
      fail($sformatf("%0d words of the stalled pass compared after the clear, expected %0d",
                     exact_words_checked, STACK_WORDS - resume_index - 12));
    done = exact_passes_done;
    exact_words_checked = 0;
    while (passes_started == clean - 1 && core_cycle - start < 42000)
      @(negedge core_clk);
    set_control(1'b1, 1'b0);
    while (exact_passes_done == done && core_cycle - start < 80000)
      @(negedge core_clk);
    if (exact_words_checked != STACK_WORDS)
      fail($sformatf("first pass after the clear compared %0d words", exact_words_checked));
    if (passes_started != clean)
      fail($sformatf("the first pass after the clear was pass %0d, STACK_PASS named %0d", passes_started, clean));
    checker_stop();
    decision_poll();
    check_counters("readout");
    check_histogram("readout");
    end_run();
  endtask

  // TEST: TEMPLATE WRITE ACROSS A CORE RESET
  // The core reset falls a few ns after one of the reg_clk edges that follow the edge taking a
  // template write, so some writes are carried out just before it and acknowledged during it.
  localparam int SWEEP_WRITES = 240;
  localparam int SWEEP_EDGES = 3;

  real last_core_rise = 0.0;
  real ack_rise_time = 0.0;
  int  acks_before = 0;
  int  acks_across = 0;
  int  acks_after = 0;
  int  writes_lost = 0;

  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(posedge reg_ack)
    ack_rise_time = $realtime;

  // A reset pin that moves in the same time step as a clock edge is a race in a simulator, so
  // the fall is put at least 0.15 ns away from both core_clk edges.
  task automatic leave_core_edge();
    real phase;
    phase = $realtime - last_core_rise;
    if (phase < 0.1 || phase > core_period - 0.1 || (phase > core_period / 2.0 - 0.1 && phase < core_period / 2.0 + 0.1))
      #0.25;
  endtask

  task automatic template_write_across_reset(input int index, input int idle, input int edges, input real offset);
    bit [9:0]  address;
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] value;
    real       fall_time;
    real       delay;
    string     what;
    address = ADDR_TEMPLATE + 10'(4 * (index % 16) + (index / 16) % 3);
    old_word = next_random(random_state);
    new_word = next_random(random_state);
    if (new_word == old_word)
      new_word = ~old_word;
    reg_write(address, old_word);
    reg_expect(address, old_word, "template word before the reset");

    // Idle edges, so the first reg_clk edge after reg_req rises takes the request. Their number
    // varies, which moves the phase of core_clk at that edge from one write to the next.
    repeat (idle) @(posedge reg_clk);
    fall_time = 0.0;
    fork
      reg_write(address, new_word);
      begin
        wait (reg_request_started);
        @(posedge reg_clk);
        repeat (edges) @(posedge reg_clk);
        #(offset);
        leave_core_edge();
        core_rst_n = 0;
        fall_time = $realtime;
        after_core_reset();
        #(real'(CORE_RESET_CYCLES) * core_period);
        @(negedge core_clk);
        core_rst_n = 1;
      end
    join

    delay = (ack_rise_time - fall_time) / reg_period;
    if (delay < 0.0)
      acks_before++;
    else if (delay <= 3.0)
      acks_across++;
    else
      acks_after++;
    what = $sformatf("template write with core_rst_n falling %0.2f ns after reg_clk edge a+%0d, reg_ack %0.2f reg_clk cycles after the fall",
                     offset, edges, delay);
    reg_read(address, value);
    if (value != new_word) begin
      writes_lost++;
      if (writes_lost <= 4)
        fail($sformatf("%s: template word %h reads %h, expected %h", what, address, value, new_word));
    end
    reg_expect(ADDR_STATUS, STATUS_STOPPED, {what, ": STATUS"});
  endtask

  // The first part of a run powers the block up, and a later part starts from a core reset,
  // because power_on drops the other resets at an arbitrary phase of their clocks.
  int parts_started = 0;

  task automatic part_reset();
    if (parts_started == 0)
      power_on();
    else
      core_reset(CORE_RESET_CYCLES);
    parts_started++;
  endtask

  task automatic part_setup(input int tile_x, input int tile_y);
    part_reset();
    set_frame_settings(32'h0800, 600, tile_x, tile_y, 7, 3);
    load_template(template_cone);
    clear_stack("setup");
  endtask

  task automatic template_reset_sweep();
    part_reset();
    reg_expect(ADDR_STATUS, STATUS_STOPPED, "STATUS before the template writes");
    for (int i = 0; i < SWEEP_WRITES; i++)
      template_write_across_reset(i, 6 + (i / 12) % 5, 1 + i % SWEEP_EDGES, 0.5 + 0.75 * real'((i / SWEEP_EDGES) % 4));
    note($sformatf("core_clk %0.3f ns: %0d template writes acknowledged before the core reset, %0d within three reg_clk cycles after it fell, %0d after it",
                   core_period, acks_before, acks_across, acks_after));
    if (writes_lost > 0)
      fail($sformatf("%0d of %0d template writes lost across a core reset", writes_lost, SWEEP_WRITES));
    if (acks_across == 0)
      fail("no template write was acknowledged within three reg_clk cycles after a core reset fell");
  endtask

  // PIXEL HOLD MONITOR
  // Frames are followed by the pixels taken at the port. A hold may begin only before a pixel
  // that completes a map word (x = 31 or 63) or a tile row of the open frame, and once a hold
  // has ended pix_ready stays 1 until a pixel is taken. pix_ready is sampled on the falling edge
  // and the transfer is judged on the rising edge that takes it.
  bit  hold_watch = 0;
  bit  ready_sampled = 0;
  bit  ready_before = 0;
  bit  holding = 0;
  bit  hold_released = 0;       // a hold ended and no pixel has been taken since
  bit  watch_open = 0;
  int  watch_tag = -1;
  int  watch_count = 0;
  int  watch_tile_x = 0;
  int  watch_tile_y = 0;
  int  tag_tile_x [MAX_TAGS];
  int  tag_tile_y [MAX_TAGS];
  int  hold_first [MAX_TAGS];   // pixel before which the first hold of a frame began, -1 for none
  real sof_taken_time [MAX_TAGS];
  int  holds_at_word = 0;
  int  holds_at_row = 0;

  always @(negedge core_clk)
    ready_sampled = pix_ready === 1'b1;

  function automatic void hold_begins();
    int index;
    int x;
    int y;
    index = watch_open ? watch_count : 0;
    x = index % MAP_SIDE;
    y = index / MAP_SIDE;
    if (hold_released)
      fail($sformatf("pix_ready went 0, 1, 0 before pixel %0d of frame %0d with no pixel taken", index, watch_tag));
    if (watch_open && (x == 31 || x == 63))
      holds_at_word++;
    else if (watch_open && x == watch_tile_x + 39 && y >= watch_tile_y && y < watch_tile_y + 40)
      holds_at_row++;
    else if (watch_open)
      fail($sformatf("pix_ready fell before pixel %0d (x=%0d, y=%0d) of frame %0d, which completes no map word or tile row",
                     index, x, y, watch_tag));
    else
      fail("pix_ready fell with no frame open");
    if (watch_open && hold_first[watch_tag] < 0)
      hold_first[watch_tag] = index;
    holding = 1;
  endfunction

  always @(posedge core_clk) begin
    if (core_in_reset()) begin
      watch_open = 0;
      holding = 0;
      hold_released = 0;
    end else begin
      if (hold_watch && !ready_sampled && ready_before)
        hold_begins();
      if (ready_sampled && holding) begin
        holding = 0;
        hold_released = 1;
      end
      if (ready_sampled && pix_valid === 1'b1) begin
        hold_released = 0;
        if (pix_sof === 1'b1) begin
          watch_open = 1;
          watch_count = 1;
          watch_tag = stream_tag;
          watch_tile_x = tag_tile_x[stream_tag];
          watch_tile_y = tag_tile_y[stream_tag];
          sof_taken_time[stream_tag] = $realtime;
        end else if (watch_open) begin
          watch_count++;
          if (watch_count == FRAME_PIXELS) begin
            watch_open = 0;
            watch_count = 0;
          end
        end
      end
    end
    ready_before = ready_sampled;
  end

  task automatic watch_start();
    for (int tag = 0; tag < MAX_TAGS; tag++) begin
      hold_first[tag] = -1;
      sof_taken_time[tag] = -1.0;
    end
    holding = 0;
    hold_released = 0;
    hold_watch = 1;
  endtask

  // After RUN has been low, no frame is open and a hold that ended is forgotten.
  task automatic watch_resume();
    watch_open = 0;
    holding = 0;
    hold_released = 0;
    hold_watch = 1;
  endtask

  task automatic queue_watched(input int fate, input int length, input int idle, input int gap_percent);
    tag_tile_x[tags_queued] = shadow_tile_x;
    tag_tile_y[tags_queued] = shadow_tile_y;
    queue_frame(fate, length, idle, gap_percent);
  endtask

  task automatic expect_first_hold(input int tag, input int index, input string what);
    if (hold_first[tag] != index)
      fail($sformatf("%s: first hold of frame %0d before pixel %0d, expected before pixel %0d", what, tag,
                     hold_first[tag], index));
  endtask

  // TEST: PIXEL HOLD POSITIONS
  // Row 0 of the second tile completes at its pixel 39 while the first tile's correlation
  // still reads row 0.
  task automatic pixel_hold_rows();
    int tag;
    set_tile_origin(24, 24);
    make_star_frame(0, 10, 30, 1'b1);
    queue_watched(FATE_DECIDED, FRAME_PIXELS, 0, 0);
    set_tile_origin(0, 0);
    tag = tags_queued;
    make_star_frame(0, 10, 30, 1'b1);
    queue_watched(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
    wait_quiet("tile row hold");
    expect_first_hold(tag, 39, "tile row 0 reused");
  endtask

  // A complete frame, a frame dropped after 1 or 700 pixels or by RUN falling, and a frame in
  // the first one's half whose word 0 waits for that frame's decision, so its pixel 63 is held.
  task automatic pixel_hold_words();
    int tag;
    set_tile_origin(12, 24);
    for (int variant = 0; variant < 3; variant++) begin
      make_star_frame(0, 10, 30, 1'b1);
      queue_watched(FATE_DECIDED, FRAME_PIXELS, 0, 0);
      make_star_frame(0, 10, 30, 1'b1);
      if (variant < 2)
        queue_watched(FATE_DROPPED, variant == 0 ? 1 : 700, 0, 0);
      else begin
        checker_stop();
        tag = tags_queued;
        queue_watched(FATE_DROPPED, 400, 150, 0);
        wait_pixel(tag, 100);
        hold_watch = 0;
        set_control(1'b0, 1'b0);
        wait_pixel(tag, 400);
        set_control(1'b1, 1'b0);
        watch_resume();
      end
      tag = tags_queued;
      make_star_frame(0, 10, 30, 1'b1);
      queue_watched(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
      checker_enabled = 1;
      wait_quiet("word hold after a dropped frame");
      expect_first_hold(tag, 63, variant < 2 ? "map word after an early pix_sof" : "map word after RUN fell");
    end
  endtask

  // Dense frames back to back, so the extraction falls behind until the stream is held at map
  // words from about the twelfth frame. The last two have idle cycles from the source.
  task automatic pixel_hold_dense();
    int tag;
    int held;
    set_frame_settings(32'h4000, 600, 0, 13, 8, 8);
    clear_stack("before the dense frames");
    set_control(1'b1, 1'b1);
    holds_at_word = 0;
    holds_at_row = 0;
    tag = tags_queued;
    for (int f = 0; f < 14; f++) begin
      make_dense_frame();
      queue_watched(FATE_DECIDED, FRAME_PIXELS, 0, f < 12 ? 0 : 5);
    end
    wait_quiet("dense frames");
    held = 0;
    for (int t = tag; t < tags_queued; t++)
      if (hold_first[t] >= 0)
        held++;
    note($sformatf("dense frames: %0d holds at a map word and %0d at a tile row, in %0d of 14 frames",
                   holds_at_word, holds_at_row, held));
    if (holds_at_word == 0)
      fail("dense frames: the stream was never held at a map word");
  endtask

  task automatic pixel_hold_parts(input string part);
    part_setup(24, 24);
    set_control(1'b1, 1'b0);
    checker_enabled = 1;
    watch_start();
    if (part == "all" || part == "rows")
      pixel_hold_rows();
    if (part == "all" || part == "words")
      pixel_hold_words();
    if (part == "all" || part == "dense")
      pixel_hold_dense();
    hold_watch = 0;
    checker_stop();
    decision_poll();
    check_counters("pixel hold");
    check_histogram("pixel hold");
    check_all_seen();
    for (int i = reset_base; i < records; i++)
      record_must_see[i] = 0;
  endtask

  // TEST: ORDER OF PIXELS TAKEN BEFORE A HOLD
  // Frame A is complete and accepted, B has one pixel and C 64 in A's half, so C's word 0
  // waits for A's decision and the stream is held before C's pixel 63. D's pix_sof is taken
  // after that hold, and a register write 40 ns later must find D already started.
  task automatic hold_order_form(input string form);
    int tag_c;
    int tag_d;
    int record_a;
    int record_d;
    note($sformatf("form %s", form));
    set_frame_settings(32'h0800, 1, 12, 24, 7, 3);
    clear_stack({form, ": setup"});
    set_control(1'b1, 1'b0);
    watch_start();

    record_a = records;
    make_star_frame(0, 10, 30, 1'b1);
    queue_watched(FATE_DECIDED, FRAME_PIXELS, 0, 0);
    checker_stop();
    make_star_frame(0, 10, 30, 1'b1);
    queue_watched(FATE_DROPPED, 1, 0, 0);
    tag_c = tags_queued;
    make_star_frame(0, 10, 30, 1'b1);
    queue_watched(FATE_DROPPED, 64, 0, 0);
    tag_d = tags_queued;
    record_d = records;
    make_star_frame(0, 10, 30, 1'b1);
    if (form == "run")
      queue_watched(FATE_DROPPED, 300, FRAME_IDLE, 0);
    else
      queue_watched(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);

    while (sof_taken_time[tag_d] < 0.0)
      @(negedge core_clk);
    #(40.0 - ($realtime - sof_taken_time[tag_d]));
    expect_first_hold(tag_c, 63, {form, ": map word of a frame in the undecided half"});
    if (form == "threshold") begin
      reg_write(ADDR_ACCEPT_THRESHOLD, 32'h3fff);
      shadow_accept_threshold = 16383;
    end else if (form == "clear") begin
      record_kind[record_d] = KIND_STALE;
      expect_photons_low -= longint'(record_photons[record_a]) + longint'(record_photons[record_d]);
      expect_photons_high -= longint'(record_photons[record_d]);
      clear_stack({form, ": CLEAR_STACK after the pix_sof"});
    end else begin
      hold_watch = 0;
      set_control(1'b0, 1'b0);
      wait_stream_idle();
      set_control(1'b1, 1'b0);
    end
    checker_enabled = 1;
    wait_quiet(form);
    hold_watch = 0;
    if (form == "clear")
      exact_pass(form);
    checker_stop();
    decision_poll();
    check_counters(form);
    check_histogram(form);
    check_all_seen();
    for (int i = reset_base; i < records; i++)
      record_must_see[i] = 0;
  endtask

  task automatic hold_order_forms(input string form);
    part_setup(12, 24);
    if (form != "all")
      hold_order_form(form);
    else begin
      hold_order_form("threshold");
      core_reset(CORE_RESET_CYCLES);
      hold_order_form("clear");
      core_reset(CORE_RESET_CYCLES);
      hold_order_form("run");
    end
  endtask

  // TESTS: TEMPLATE RESET, PIXEL HOLDS AND HOLD ORDER
  // +part picks one part of pixel_hold (rows, words or dense), and +form one form of hold_order
  // (threshold, clear or run).
  task automatic test_template_reset();
    template_reset_sweep();
    end_run();
  endtask

  task automatic test_pixel_hold();
    string part;
    if (!$value$plusargs("part=%s", part))
      part = "all";
    pixel_hold_parts(part);
    end_run();
  endtask

  task automatic test_hold_order();
    string form;
    if (!$value$plusargs("form=%s", form))
      form = "all";
    hold_order_forms(form);
    end_run();
  endtask

  // The three in one run, which sign-off runs at the speed grade's core_clk.
  task automatic test_hold_and_reset();
    template_reset_sweep();
    pixel_hold_parts("all");
    hold_order_forms("all");
    end_run();
  endtask

`ifdef TWINE_PRESET_COUNTERS
  // TEST: COUNTER CARRY AND WRAP
  // No port brings a 32-bit counter near full scale in a short run, so this run deposits a
  // value straight into each counter register of the design at a quiet point. It reaches
  // inside the design, which a sign-off run must not, and is built only with this define.
  task automatic preset_counters(input bit [31:0] value);
    @(negedge core_clk);
    dut.u_frame_ctrl.cnt_frames <= value;
    dut.u_frame_ctrl.cnt_accept <= value;
    dut.u_frame_ctrl.cnt_reject <= value;
    dut.u_frame_ctrl.cnt_short <= value;
    dut.u_frame_ctrl.cnt_extra <= value;
    dut.u_extractor.cnt_photons <= value;
    @(negedge core_clk);
    clear_counter_expectations();
  endtask

  task automatic test_counters();
    bit [31:0] preset;
    bit [31:0] value;
    int total;
    int accept_low;
    int accept_high;
    int start;
    setup_run(32'h1234, 12, 0, 6, 3, template_cone);
    wide_stars = 1;
    set_control(1'b1, 1'b0);

    // Just below the carry into bit 31, then just below the wrap
    for (int phase = 0; phase < 2; phase++) begin
      preset = phase == 0 ? 32'h7fff_ffff : 32'hffff_ffff;
      preset_counters(preset);
      for (bit [9:0] address = ADDR_FRAME_COUNT; address <= ADDR_PHOTON_COUNT; address++)
        reg_expect(address, preset, "counter after its preset");

      // extra pixels, short frames, one accepted and one rejected frame
      make_noise_pixels();
      queue_frame(FATE_EXTRA, 3, 4, 0);
      for (int f = 0; f < 3; f++) begin
        make_star_frame(0, 10, 30, 1'b1);
        queue_frame(FATE_DROPPED, 100 + 50 * f, 0, 0);
      end
      make_star_frame(0, 10, 30, 1'b1);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
      make_border_frame(1'b1);
      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
      wait_stream_idle();

      // wait for both decisions and the last photon
      start = core_cycle;
      do begin
        repeat (100) @(negedge core_clk);
        reg_read(ADDR_REJECT_COUNT, value);
        total = int'(value - preset);
        reg_read(ADDR_ACCEPT_COUNT, value);
        total += int'(value - preset);
        reg_read(ADDR_PHOTON_COUNT, value);
        value -= preset;
        if (core_cycle - start > 20000)
          fail("the counter run never settled");
      end while ((total < 2 || longint'(value) < expect_photons_high) && core_cycle - start <= 20000);

      decided_range(total, accept_low, accept_high);
      reg_expect(ADDR_FRAME_COUNT, preset + 32'(expect_frames), "FRAME_COUNT past its preset");
      reg_expect(ADDR_ACCEPT_COUNT, preset + 32'(accept_low), "ACCEPT_COUNT past its preset");
      reg_expect(ADDR_REJECT_COUNT, preset + 32'(total - accept_low), "REJECT_COUNT past its preset");
      reg_expect(ADDR_SHORT_COUNT, preset + 32'(expect_short), "SHORT_COUNT past its preset");
      reg_expect(ADDR_EXTRA_PIXEL_COUNT, preset + 32'(expect_extra), "EXTRA_PIXEL_COUNT past its preset");
      reg_expect(ADDR_PHOTON_COUNT, preset + 32'(expect_photons_high), "PHOTON_COUNT past its preset");
      if (accept_low != 1 || total != 2 || expect_short != 3 || expect_photons_high < 2)
        fail("bench: the counter run did not make its events");
      note($sformatf("counters from %h: %0d frames, %0d short, %0d extra pixels, %0d photons", preset,
                     expect_frames, expect_short, expect_extra, expect_photons_high));
    end
    for (int i = reset_base; i < records; i++)
      record_must_see[i] = 0;
    end_run();
  endtask
`endif

  // MAIN
  initial begin
    int watchdog_cycles;
    core_clk = 0;
    fs_clk = 0;
    reg_clk = 0;
    core_rst_n = 0;
    fs_rst_n = 0;
    reg_rst_n = 0;
    pix_valid = 0;
    pix_sof = 0;
    pix_data = 0;
    fs_in = 0;
    stk_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;

    core_cycle = 0;
    errors = 0;
    core_reset_seen = 0;
    fs_reset_seen = 0;
    reg_reset_seen = 0;
    core_up_edges = 0;
    fs_up_edges = 0;
    reg_up_edges = 0;
    reset_epoch = 0;
    reg_busy = 0;
    reg_request_started = 0;
    reg_command = 0;
    reg_command_done = 0;
    reg_command_write = 0;
    reg_command_address = 0;
    reg_command_data = 0;
    reg_command_result = 0;
    checker_enabled = 0;
    checker_busy = 0;
    checker_polls = 0;
    service_op = DO_NOTHING;
    service_fate = 0;
    service_length = 0;
    service_idle = 0;
    service_gap = 0;
    reg_command_check = 0;
    reg_command_expected = 0;
    reg_req_at_edge = 0;
    reg_ack_before = 0;
    reg_rdata_before = 0;
    reg_answered = 0;
    reg_req_before = 0;
    fill_slot = 0;
    stream_slot = 0;
    streaming = 0;
    stream_position = 0;
    stream_idle_left = 0;
    stream_tag = -1;
    tags_queued = 0;
    pixels_taken = 0;
    ready_low_cycles = 0;
    first_pixel_waits = 0;
    expect_ready = 0;
    slot_loaded[0] = 0;
    slot_loaded[1] = 0;
    host_mode = HOST_READY;
    last_word_cycle = 0;
    gap_exact = 0;
    gap_floor = 0;
    gap_floor_armed = 0;
    word_log_count = 0;
    exact_passes_done = 0;
    exact_words_checked = 0;
    live_words_checked = 0;
    skip_until_ack = 0;
    clear_twice = 0;
    clean_pass = 0;
    records = 0;
    frames_accepted = 0;
    photons_accepted = 0;
    random_state = 32'h2545_f491;
    wide_stars = 0;
    shadow_defaults();
    after_core_reset();
    chain_valid = 0;

    core_period = 13.333;
    reg_period = 40.0;
    if ($value$plusargs("reg_period_ns=%f", reg_period))
      $display("register clock period %0.3f ns", reg_period);
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + 32'(test_name.getc(i));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      forever #5.0 fs_clk = ~fs_clk;
      forever #(reg_period / 2.0) reg_clk = ~reg_clk;
    join_none

    if (self_test() != 0)
      fail("reference model self-test");
    cone_template(template_cone);
    ring_template(template_ring);

    watchdog_cycles = 160000;
    if (test_name == "hold_and_reset")
      watchdog_cycles = 320000;
    fork
      begin
        repeat (watchdog_cycles) @(posedge core_clk);
        $display("BENCH FAIL [%s] watchdog: no verdict after %0d core cycles", test_name, watchdog_cycles);
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "hazard": test_hazard();
      "resets": test_resets();
      "origin": test_origin();
      "reject": test_reject();
      "framing": test_framing();
      "dense": test_dense();
      "readout": test_readout();
      "template_reset": test_template_reset();
      "pixel_hold": test_pixel_hold();
      "hold_order": test_hold_order();
      "hold_and_reset": test_hold_and_reset();
`ifdef TWINE_PRESET_COUNTERS
      "counters": test_counters();
`endif
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
