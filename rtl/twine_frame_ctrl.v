// Frame records, decision gate, decision queue and frame counters.
module twine_frame_ctrl (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        cmd_clear,
  input  wire        cmd_count_clear,

  // FRONT END
  input  wire        frame_open,
  input  wire        frame_half,
  input  wire [13:0] frame_accept_threshold,
  input  wire [3:0]  frame_hist_shift,
  input  wire        frame_start,
  input  wire        frame_close,
  input  wire        frame_drop,
  input  wire        frame_written,
  input  wire        frame_request,
  input  wire        extra_pixel,
  input  wire        intake_idle,
  output wire [1:0]  map_held,
  output wire        fe_idle,

  // CORRELATOR AND SELECTOR
  output reg         corr_req,
  output reg  [13:0] corr_accept_threshold,
  output reg  [3:0]  corr_hist_shift,
  input  wire        corr_ack,
  input  wire        sel_dec_valid,
  input  wire        sel_accept,
  input  wire [15:0] sel_shift_x,
  input  wire [15:0] sel_shift_y,
  output reg         sel_dec_ready,
  output reg         sel_dec_discard,
  output wire        dq_full,

  // EXTRACTOR
  output wire        dq_valid,
  output wire        dq_half,
  output wire [15:0] dq_shift_x,
  output wire [15:0] dq_shift_y,
  input  wire        ext_take,

  // COUNTERS
  output reg  [31:0] cnt_frames,
  output reg  [31:0] cnt_accept,
  output reg  [31:0] cnt_reject,
  output reg  [31:0] cnt_short,
  output reg  [31:0] cnt_extra
);

  // FRAME RECORDS
  // A record is made when a frame asks for correlation and moves to the selector
  // record at corr_ack. Open means the frame is still taking pixels. A record that
  // is neither open, written nor dropped is the one frame whose last map word waits
  // for release, so frame_written always belongs to it.
  reg req_half;
  reg req_open;
  reg req_written;
  reg req_dropped;
  reg req_stale;

  reg sel_valid;
  reg sel_half;
  reg sel_open;
  reg sel_written;
  reg sel_dropped;
  reg sel_stale;

  reg open_stale;

  wire req_open_next = req_open & ~frame_close & ~frame_drop;
  wire req_written_next = req_written | (~req_open & ~req_dropped & frame_written);
  wire req_dropped_next = req_dropped | (req_open & frame_drop);
  wire req_stale_next = req_stale | cmd_clear;

  wire sel_open_next = sel_open & ~frame_close & ~frame_drop;
  wire sel_written_next = sel_written | (~sel_open & ~sel_dropped & frame_written);
  wire sel_dropped_next = sel_dropped | (sel_open & frame_drop);
  wire sel_stale_next = sel_stale | cmd_clear;

  // DECISION GATE
  reg        queue0_valid;
  reg        queue0_half;
  reg [15:0] queue0_shift_x;
  reg [15:0] queue0_shift_y;
  reg        queue1_valid;
  reg        queue1_half;
  reg [15:0] queue1_shift_x;
  reg [15:0] queue1_shift_y;

  // An accept always finds a free queue entry. While both entries are full their
  // frames hold both halves, so no later frame can be written and decided.
  wire decision_discard = sel_dropped | sel_stale | cmd_clear;
  wire decision_take = sel_dec_valid & ~sel_dec_ready & sel_valid & (sel_written | sel_dropped);
  wire decision_accept = decision_take & ~decision_discard & sel_accept;
  wire decision_reject = decision_take & ~sel_dropped & (sel_stale | cmd_clear | ~sel_accept);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_dec_ready <= 1'b0;
      sel_dec_discard <= 1'b0;
    end else begin
      sel_dec_ready <= decision_take;
      sel_dec_discard <= decision_take & decision_discard;
    end
  end

  // REQUEST RECORD
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      corr_req <= 1'b0;
    else if (frame_request)
      corr_req <= 1'b1;
    else if (corr_ack)
      corr_req <= 1'b0;
  end

  always @(posedge clk) begin
    if (frame_request) begin
      req_open <= ~frame_close;
      req_written <= 1'b0;
      req_dropped <= 1'b0;
      req_stale <= open_stale | cmd_clear;
    end else begin
      req_open <= req_open_next;
      req_written <= req_written_next;
      req_dropped <= req_dropped_next;
      req_stale <= req_stale_next;
    end
  end

  wire request_clk;

  twine_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (frame_request),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    req_half <= frame_half;
    corr_accept_threshold <= frame_accept_threshold;
    corr_hist_shift <= frame_hist_shift;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      open_stale <= 1'b0;
    else if (frame_start)
      open_stale <= cmd_clear;
    else if (cmd_clear)
      open_stale <= 1'b1;
  end

  // SELECTOR RECORD
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sel_valid <= 1'b0;
    else if (corr_ack)
      sel_valid <= 1'b1;
    else if (decision_take)
      sel_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (corr_ack) begin
      sel_half <= req_half;
      sel_open <= req_open_next;
      sel_written <= req_written_next;
      sel_dropped <= req_dropped_next;
      sel_stale <= req_stale_next;
    end else begin
      sel_open <= sel_open_next;
      sel_written <= sel_written_next;
      sel_dropped <= sel_dropped_next;
      sel_stale <= sel_stale_next;
    end
  end

  // DECISION QUEUE
  wire queue_push = decision_accept;
  wire queue_pop = ext_take;
  wire push_to_0 = queue_push & (queue_pop ? ~queue1_valid : ~queue0_valid);
  wire push_to_1 = queue_push & ~push_to_0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else if (cmd_clear) begin
      queue0_valid <= 1'b0;
      queue1_valid <= 1'b0;
    end else begin
      queue0_valid <= push_to_0 | (queue_pop ? queue1_valid : queue0_valid);
      queue1_valid <= push_to_1 | (queue1_valid & ~queue_pop);
    end
  end

  wire queue0_clk;
  wire queue1_clk;

  twine_clock_gate u_queue0_gate (
    .clk     (clk),
    .enable  (push_to_0 | queue_pop),
    .scan_en (scan_en),
    .gclk    (queue0_clk)
  );

  twine_clock_gate u_queue1_gate (
    .clk     (clk),
    .enable  (push_to_1),
    .scan_en (scan_en),
    .gclk    (queue1_clk)
  );

  always @(posedge queue0_clk) begin
    if (push_to_0) begin
      queue0_half <= sel_half;
      queue0_shift_x <= sel_shift_x;
      queue0_shift_y <= sel_shift_y;
    end else begin
      queue0_half <= queue1_half;
      queue0_shift_x <= queue1_shift_x;
      queue0_shift_y <= queue1_shift_y;
    end
  end

  always @(posedge queue1_clk) begin
    queue1_half <= sel_half;
    queue1_shift_x <= sel_shift_x;
    queue1_shift_y <= sel_shift_y;
  end

  assign dq_valid = queue0_valid;
  assign dq_half = queue0_half;
  assign dq_shift_x = queue0_shift_x;
  assign dq_shift_y = queue0_shift_y;
  assign dq_full = queue1_valid;

  // MAP HALVES
  // A half is held by a written frame until its decision and by an accepted frame
  // until the extractor takes it. The extractor's own claim is checked in the
  // front end word by word.
  wire req_holds = corr_req & req_written;
  wire sel_holds = sel_valid & sel_written;

  assign map_held[0] = (req_holds & ~req_half) | (sel_holds & ~sel_half) |
                       (queue0_valid & ~queue0_half) | (queue1_valid & ~queue1_half);
  assign map_held[1] = (req_holds & req_half) | (sel_holds & sel_half) |
                       (queue0_valid & queue0_half) | (queue1_valid & queue1_half);

  assign fe_idle = ~frame_open & intake_idle & ~corr_req & ~sel_valid;

  // COUNTERS
  // Events are registered first, so the counters lag them by one cycle and their
  // carry chains start at a flop. A clear also drops the events of its own cycle.
  reg count_frame;
  reg count_accept;
  reg count_reject;
  reg count_short;
  reg count_extra;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frame <= 1'b0;
      count_accept <= 1'b0;
      count_reject <= 1'b0;
      count_short <= 1'b0;
      count_extra <= 1'b0;
    end else begin
      count_frame <= frame_close & ~cmd_count_clear;
      count_accept <= decision_accept & ~cmd_count_clear;
      count_reject <= decision_reject & ~cmd_count_clear;
      count_short <= frame_drop & ~cmd_count_clear;
      count_extra <= extra_pixel & ~cmd_count_clear;
    end
  end

  // One clock gate per counter
  // A gate in front of flops with a reset also opens during reset. A simulator that
  // starts with the reset already low sees no reset edge, and only a clock edge then
  // resets those flops.
  wire frames_clk;
  wire accept_clk;
  wire reject_clk;
  wire short_clk;
  wire extra_clk;

  twine_clock_gate u_frames_gate (
    .clk     (clk),
    .enable  (~rst_n | cmd_count_clear | count_frame),
    .scan_en (scan_en),
    .gclk    (frames_clk)
  );

  twine_clock_gate u_accept_gate (
    .clk     (clk),
    .enable  (~rst_n | cmd_count_clear | count_accept),
    .scan_en (scan_en),
    .gclk    (accept_clk)
  );

  twine_clock_gate u_reject_gate (
    .clk     (clk),
    .enable  (~rst_n | cmd_count_clear | count_reject),
    .scan_en (scan_en),
    .gclk    (reject_clk)
  );

  twine_clock_gate u_short_gate (
    .clk     (clk),
    .enable  (~rst_n | cmd_count_clear | count_short),
    .scan_en (scan_en),
    .gclk    (short_clk)
  );

  twine_clock_gate u_extra_gate (
    .clk     (clk),
    .enable  (~rst_n | cmd_count_clear | count_extra),
    .scan_en (scan_en),
    .gclk    (extra_clk)
  );

  always @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_frames <= 32'd0;
    else if (cmd_count_clear)
      cnt_frames <= 32'd0;
    else
      cnt_frames <= cnt_frames + 32'd1;
  end

  always @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_accept <= 32'd0;
    else if (cmd_count_clear)
      cnt_accept <= 32'd0;
    else
      cnt_accept <= cnt_accept + 32'd1;
  end

  always @(posedge reject_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_reject <= 32'd0;
    else if (cmd_count_clear)
      cnt_reject <= 32'd0;
    else
      cnt_reject <= cnt_reject + 32'd1;
  end

  always @(posedge short_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_short <= 32'd0;
    else if (cmd_count_clear)
      cnt_short <= 32'd0;
    else
      cnt_short <= cnt_short + 32'd1;
  end

  always @(posedge extra_clk or negedge rst_n) begin
    if (!rst_n)
      cnt_extra <= 32'd0;
    else if (cmd_count_clear)
      cnt_extra <= 32'd0;
    else
      cnt_extra <= cnt_extra + 32'd1;
  end

endmodule
