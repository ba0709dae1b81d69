// Lucky-imaging frame selector and shift-and-add stacker.
module twine_lis #(
  parameter LANES = 12
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        fs_clk,
  input  wire        fs_rst_n,
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        pix_valid,
  input  wire        pix_sof,
  input  wire [15:0] pix_data,
  output wire        pix_ready,
  input  wire [67:0] fs_in,
  output wire [67:0] fs_out,
  input  wire        stk_ready,
  output wire        stk_valid,
  output wire        stk_last,
  output wire [31:0] stk_data,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [9:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        scan_en,
  input  wire        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [5:0]  scan_in,    // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [5:0]  scan_out
);

  // RESETS
  wire core_rst_sync_n;
  wire fs_rst_sync_n;
  wire reg_rst_sync_n;

  twine_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  twine_reset_sync u_fs_reset_sync (
    .clk       (fs_clk),
    .rst_n_in  (fs_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fs_rst_sync_n)
  );

  twine_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // PASS-THROUGH
  wire [67:0] fs_middle;

  twine_fs_stage u_fs_stage1 (
    .clk   (fs_clk),
    .rst_n (fs_rst_sync_n),
    .d     (fs_in),
    .q     (fs_middle)
  );

  twine_fs_stage u_fs_stage2 (
    .clk   (fs_clk),
    .rst_n (fs_rst_sync_n),
    .d     (fs_middle),
    .q     (fs_out)
  );

  // SCAN
  assign scan_out = 6'd0;

  // REGISTER PORT
  wire        req_level;
  wire        bus_we;
  wire [9:0]  bus_addr;
  wire [31:0] bus_wdata;
  wire        ack_level;
  wire [31:0] bus_rdata;

  twine_regport u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_sync_n (reg_rst_sync_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .req_level      (req_level),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .ack_level      (ack_level),
    .bus_rdata      (bus_rdata)
  );

  // REGISTER FILE
  wire        cfg_run;
  wire        cfg_readout_en;
  wire [15:0] cfg_photon_threshold;
  wire [13:0] cfg_accept_threshold;
  wire [4:0]  cfg_tile_x;
  wire [4:0]  cfg_tile_y;
  wire [3:0]  cfg_hist_shift;
  wire [7:0]  cfg_readout_interval;
  wire        cmd_clear;
  wire        cmd_hist_clear;
  wire        cmd_count_clear;
  wire        tmpl_wr_en;
  wire [3:0]  tmpl_wr_row;
  wire [1:0]  tmpl_wr_word;
  wire [31:0] tmpl_wr_data;
  wire [3:0]  tmpl_rb_row;
  wire [1:0]  tmpl_rb_word;
  wire [31:0] tmpl_rb_data;
  wire [4:0]  hist_rd_bin;
  wire [15:0] hist_rd_data;
  wire        fe_idle;
  wire        corr_idle;
  wire        clear_busy;
  wire [15:0] stack_pass;
  wire [15:0] clean_pass;
  wire [31:0] cnt_frames;
  wire [31:0] cnt_accept;
  wire [31:0] cnt_reject;
  wire [31:0] cnt_short;
  wire [31:0] cnt_extra;
  wire [31:0] cnt_photons;
  wire [13:0] last_score;
  wire [4:0]  last_dx;
  wire [4:0]  last_dy;
  wire        last_accept;
  wire [15:0] last_shift_x;
  wire [15:0] last_shift_y;

  twine_regfile u_regfile (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .req_level            (req_level),
    .bus_we               (bus_we),
    .bus_addr             (bus_addr),
    .bus_wdata            (bus_wdata),
    .ack_level            (ack_level),
    .bus_rdata            (bus_rdata),
    .cfg_run              (cfg_run),
    .cfg_readout_en       (cfg_readout_en),
    .cfg_photon_threshold (cfg_photon_threshold),
    .cfg_accept_threshold (cfg_accept_threshold),
    .cfg_tile_x           (cfg_tile_x),
    .cfg_tile_y           (cfg_tile_y),
    .cfg_hist_shift       (cfg_hist_shift),
    .cfg_readout_interval (cfg_readout_interval),
    .cmd_clear            (cmd_clear),
    .cmd_hist_clear       (cmd_hist_clear),
    .cmd_count_clear      (cmd_count_clear),
    .tmpl_wr_en           (tmpl_wr_en),
    .tmpl_wr_row          (tmpl_wr_row),
    .tmpl_wr_word         (tmpl_wr_word),
    .tmpl_wr_data         (tmpl_wr_data),
    .tmpl_rb_row          (tmpl_rb_row),
    .tmpl_rb_word         (tmpl_rb_word),
    .tmpl_rb_data         (tmpl_rb_data),
    .hist_rd_bin          (hist_rd_bin),
    .hist_rd_data         (hist_rd_data),
    .fe_idle              (fe_idle),
    .corr_idle            (corr_idle),
    .clear_busy           (clear_busy),
    .stack_pass           (stack_pass),
    .clean_pass           (clean_pass),
    .cnt_frames           (cnt_frames),
    .cnt_accept           (cnt_accept),
    .cnt_reject           (cnt_reject),
    .cnt_short            (cnt_short),
    .cnt_extra            (cnt_extra),
    .cnt_photons          (cnt_photons),
    .last_score           (last_score),
    .last_dx              (last_dx),
    .last_dy              (last_dy),
    .last_accept          (last_accept),
    .last_shift_x         (last_shift_x),
    .last_shift_y         (last_shift_y)
  );

  // FRONT END
  wire [7:0]  frame_readout_interval;
  wire        tile_wr_en;
  wire [5:0]  tile_wr_row;
  wire [39:0] tile_wr_data;
  wire [6:0]  corr_row_free;
  wire        frame_open;
  wire        frame_half;
  wire [13:0] frame_accept_threshold;
  wire [3:0]  frame_hist_shift;
  wire        frame_start;
  wire        frame_close;
  wire        frame_drop;
  wire        frame_written;
  wire        frame_request;
  wire        extra_pixel;
  wire        intake_idle;
  wire [1:0]  map_held;
  wire        ext_busy;
  wire        ext_half;
  wire [7:0]  ext_pass;
  wire        map_rd_en;
  wire [7:0]  map_rd_addr;
  wire [31:0] map_rd_data;

  twine_frontend u_frontend (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .pix_valid              (pix_valid),
    .pix_sof                (pix_sof),
    .pix_data               (pix_data),
    .pix_ready              (pix_ready),
    .cfg_run                (cfg_run),
    .cfg_photon_threshold   (cfg_photon_threshold),
    .cfg_accept_threshold   (cfg_accept_threshold),
    .cfg_tile_x             (cfg_tile_x),
    .cfg_tile_y             (cfg_tile_y),
    .cfg_hist_shift         (cfg_hist_shift),
    .cfg_readout_interval   (cfg_readout_interval),
    .frame_readout_interval (frame_readout_interval),
    .tile_wr_en             (tile_wr_en),
    .tile_wr_row            (tile_wr_row),
    .tile_wr_data           (tile_wr_data),
    .corr_row_free          (corr_row_free),
    .frame_open             (frame_open),
    .frame_half             (frame_half),
    .frame_accept_threshold (frame_accept_threshold),
    .frame_hist_shift       (frame_hist_shift),
    .frame_start            (frame_start),
    .frame_close            (frame_close),
    .frame_drop             (frame_drop),
    .frame_written          (frame_written),
    .frame_request          (frame_request),
    .extra_pixel            (extra_pixel),
    .intake_idle            (intake_idle),
    .map_held               (map_held),
    .ext_busy               (ext_busy),
    .ext_half               (ext_half),
    .ext_pass               (ext_pass),
    .map_rd_en              (map_rd_en),
    .map_rd_addr            (map_rd_addr),
    .map_rd_data            (map_rd_data)
  );

  // FRAME CONTROL
  wire        corr_req;
  wire [13:0] corr_accept_threshold;
  wire [3:0]  corr_hist_shift;
  wire        corr_ack;
  wire        sel_dec_valid;
  wire        sel_accept;
  wire [15:0] sel_shift_x;
  wire [15:0] sel_shift_y;
  wire        sel_dec_ready;
  wire        sel_dec_discard;
  wire        dq_full;
  wire        dq_valid;
  wire        dq_half;
  wire [15:0] dq_shift_x;
  wire [15:0] dq_shift_y;
  wire        ext_take;

  twine_frame_ctrl u_frame_ctrl (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .cmd_clear              (cmd_clear),
    .cmd_count_clear        (cmd_count_clear),
    .frame_open             (frame_open),
    .frame_half             (frame_half),
    .frame_accept_threshold (frame_accept_threshold),
    .frame_hist_shift       (frame_hist_shift),
    .frame_start            (frame_start),
    .frame_close            (frame_close),
    .frame_drop             (frame_drop),
    .frame_written          (frame_written),
    .frame_request          (frame_request),
    .extra_pixel            (extra_pixel),
    .intake_idle            (intake_idle),
    .map_held               (map_held),
    .fe_idle                (fe_idle),
    .corr_req               (corr_req),
    .corr_accept_threshold  (corr_accept_threshold),
    .corr_hist_shift        (corr_hist_shift),
    .corr_ack               (corr_ack),
    .sel_dec_valid          (sel_dec_valid),
    .sel_accept             (sel_accept),
    .sel_shift_x            (sel_shift_x),
    .sel_shift_y            (sel_shift_y),
    .sel_dec_ready          (sel_dec_ready),
    .sel_dec_discard        (sel_dec_discard),
    .dq_full                (dq_full),
    .dq_valid               (dq_valid),
    .dq_half                (dq_half),
    .dq_shift_x             (dq_shift_x),
    .dq_shift_y             (dq_shift_y),
    .ext_take               (ext_take),
    .cnt_frames             (cnt_frames),
    .cnt_accept             (cnt_accept),
    .cnt_reject             (cnt_reject),
    .cnt_short              (cnt_short),
    .cnt_extra              (cnt_extra)
  );

  // EXTRACTOR
  wire        ext_active;
  wire        acc_hold;
  wire        ph_valid;
  wire [5:0]  ph_x;
  wire [5:0]  ph_y;
  wire [15:0] ph_shift_x;
  wire [15:0] ph_shift_y;

  twine_extractor u_extractor (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cmd_clear       (cmd_clear),
    .cmd_count_clear (cmd_count_clear),
    .dq_valid        (dq_valid),
    .dq_half         (dq_half),
    .dq_shift_x      (dq_shift_x),
    .dq_shift_y      (dq_shift_y),
    .ext_take        (ext_take),
    .ext_active      (ext_active),
    .ext_busy        (ext_busy),
    .ext_half        (ext_half),
    .ext_pass        (ext_pass),
    .map_rd_en       (map_rd_en),
    .map_rd_addr     (map_rd_addr),
    .map_rd_data     (map_rd_data),
    .acc_hold        (acc_hold),
    .ph_valid        (ph_valid),
    .ph_x            (ph_x),
    .ph_y            (ph_y),
    .ph_shift_x      (ph_shift_x),
    .ph_shift_y      (ph_shift_y),
    .cnt_photons     (cnt_photons)
  );

  // TILE AND TEMPLATE STORES
  wire        tile_rd_en;
  wire [5:0]  tile_rd_row;
  wire [39:0] tile_row_a;
  wire [39:0] tile_row_b;
  wire        tmpl_rd_en;
  wire [3:0]  tmpl_rd_row;
  wire [95:0] tmpl_rd_data;

  twine_tile_store u_tile_store (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .tile_wr_en   (tile_wr_en),
    .tile_wr_row  (tile_wr_row),
    .tile_wr_data (tile_wr_data),
    .tile_rd_en   (tile_rd_en),
    .tile_rd_row  (tile_rd_row),
    .tile_row_a   (tile_row_a),
    .tile_row_b   (tile_row_b)
  );

  twine_template_store u_template_store (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .tmpl_wr_en   (tmpl_wr_en),
    .tmpl_wr_row  (tmpl_wr_row),
    .tmpl_wr_word (tmpl_wr_word),
    .tmpl_wr_data (tmpl_wr_data),
    .tmpl_rb_row  (tmpl_rb_row),
    .tmpl_rb_word (tmpl_rb_word),
    .tmpl_rb_data (tmpl_rb_data),
    .tmpl_rd_en   (tmpl_rd_en),
    .tmpl_rd_row  (tmpl_rd_row),
    .tmpl_rd_data (tmpl_rd_data)
  );

  // CORRELATOR
  // The selector is idle from the decision being taken until the next start,
  // so its idle flag gates the correlator start and also reports corr_idle.
  wire        corr_start;
  wire        score_valid;
  wire [13:0] score_value;
  wire [9:0]  score_pos;
  wire [4:0]  score_dx;
  wire [4:0]  score_dy;
  wire        score_last;
  wire        score_rd_en;
  wire [8:0]  score_rd_addr;
  wire [31:0] score_rd_data;

  twine_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .corr_req      (corr_req),
    .dq_full       (dq_full),
    .sel_idle      (corr_idle),
    .corr_ack      (corr_ack),
    .corr_start    (corr_start),
    .corr_row_free (corr_row_free),
    .tile_rd_en    (tile_rd_en),
    .tile_rd_row   (tile_rd_row),
    .tile_row_a    (tile_row_a),
    .tile_row_b    (tile_row_b),
    .tmpl_rd_en    (tmpl_rd_en),
    .tmpl_rd_row   (tmpl_rd_row),
    .tmpl_rd_data  (tmpl_rd_data),
    .score_valid   (score_valid),
    .score_value   (score_value),
    .score_pos     (score_pos),
    .score_dx      (score_dx),
    .score_dy      (score_dy),
    .score_last    (score_last),
    .score_rd_en   (score_rd_en),
    .score_rd_addr (score_rd_addr),
    .score_rd_data (score_rd_data)
  );

  // SELECTOR AND HISTOGRAM
  wire       hist_inc;
  wire [4:0] hist_bin;

  twine_selector u_selector (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .corr_start            (corr_start),
    .corr_accept_threshold (corr_accept_threshold),
    .corr_hist_shift       (corr_hist_shift),
    .corr_idle             (corr_idle),
    .score_valid           (score_valid),
    .score_value           (score_value),
    .score_pos             (score_pos),
    .score_dx              (score_dx),
    .score_dy              (score_dy),
    .score_last            (score_last),
    .score_rd_en           (score_rd_en),
    .score_rd_addr         (score_rd_addr),
    .score_rd_data         (score_rd_data),
    .sel_dec_valid         (sel_dec_valid),
    .sel_accept            (sel_accept),
    .sel_shift_x           (sel_shift_x),
    .sel_shift_y           (sel_shift_y),
    .sel_dec_ready         (sel_dec_ready),
    .sel_dec_discard       (sel_dec_discard),
    .last_score            (last_score),
    .last_dx               (last_dx),
    .last_dy               (last_dy),
    .last_accept           (last_accept),
    .last_shift_x          (last_shift_x),
    .last_shift_y          (last_shift_y),
    .hist_inc              (hist_inc),
    .hist_bin              (hist_bin)
  );

  twine_histogram u_histogram (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .hist_inc       (hist_inc),
    .hist_bin       (hist_bin),
    .cmd_hist_clear (cmd_hist_clear),
    .hist_rd_bin    (hist_rd_bin),
    .hist_rd_data   (hist_rd_data)
  );

  // PHOTON STAGE
  wire [3:0]  bank_valid;
  wire [39:0] bank_word;
  wire [17:0] factor_x;
  wire [17:0] factor_y;
  wire        photon_busy;

  twine_photon_stage u_photon_stage (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .ph_valid    (ph_valid),
    .ph_x        (ph_x),
    .ph_y        (ph_y),
    .ph_shift_x  (ph_shift_x),
    .ph_shift_y  (ph_shift_y),
    .acc_hold    (acc_hold),
    .cmd_clear   (cmd_clear),
    .bank_valid  (bank_valid),
    .bank_word   (bank_word),
    .factor_x    (factor_x),
    .factor_y    (factor_y),
    .photon_busy (photon_busy)
  );

  // ACCUMULATOR BANKS
  wire [3:0]   read_take;
  wire [9:0]   read_word;
  wire [3:0]   write_hit;
  wire [127:0] bank_data;
  wire         zero_write;
  wire [8:0]   zero_addr;

  twine_acc_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .acc_hold     (acc_hold),
    .photon_valid (bank_valid[0]),
    .photon_word  (bank_word[9:0]),
    .factor_x     (factor_x),
    .factor_y     (factor_y),
    .read_take    (read_take[0]),
    .read_word    (read_word),
    .write_hit    (write_hit[0]),
    .read_data    (bank_data[31:0]),
    .zero_write   (zero_write),
    .zero_addr    (zero_addr)
  );

  twine_acc_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .acc_hold     (acc_hold),
    .photon_valid (bank_valid[1]),
    .photon_word  (bank_word[19:10]),
    .factor_x     (factor_x),
    .factor_y     (factor_y),
    .read_take    (read_take[1]),
    .read_word    (read_word),
    .write_hit    (write_hit[1]),
    .read_data    (bank_data[63:32]),
    .zero_write   (zero_write),
    .zero_addr    (zero_addr)
  );

  twine_acc_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .acc_hold     (acc_hold),
    .photon_valid (bank_valid[2]),
    .photon_word  (bank_word[29:20]),
    .factor_x     (factor_x),
    .factor_y     (factor_y),
    .read_take    (read_take[2]),
    .read_word    (read_word),
    .write_hit    (write_hit[2]),
    .read_data    (bank_data[95:64]),
    .zero_write   (zero_write),
    .zero_addr    (zero_addr)
  );

  twine_acc_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .acc_hold     (acc_hold),
    .photon_valid (bank_valid[3]),
    .photon_word  (bank_word[39:30]),
    .factor_x     (factor_x),
    .factor_y     (factor_y),
    .read_take    (read_take[3]),
    .read_word    (read_word),
    .write_hit    (write_hit[3]),
    .read_data    (bank_data[127:96]),
    .zero_write   (zero_write),
    .zero_addr    (zero_addr)
  );

  // READOUT AND STACK STREAM
  wire        push;
  wire [31:0] push_data;
  wire        push_last;
  wire [3:0]  fifo_count;

  twine_readout u_readout (
    .clk                    (core_clk),
    .rst_n                  (core_rst_sync_n),
    .scan_en                (scan_en),
    .ext_active             (ext_active),
    .photon_busy            (photon_busy),
    .frame_readout_interval (frame_readout_interval),
    .cfg_readout_en         (cfg_readout_en),
    .cmd_clear              (cmd_clear),
    .acc_hold               (acc_hold),
    .read_take              (read_take),
    .read_word              (read_word),
    .write_hit              (write_hit),
    .bank_data              (bank_data),
    .zero_write             (zero_write),
    .zero_addr              (zero_addr),
    .push                   (push),
    .push_data              (push_data),
    .push_last              (push_last),
    .fifo_count             (fifo_count),
    .stk_valid              (stk_valid),
    .stk_ready              (stk_ready),
    .stk_last               (stk_last),
    .clear_busy             (clear_busy),
    .stack_pass             (stack_pass),
    .clean_pass             (clean_pass)
  );

  twine_stack_fifo u_stack_fifo (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .count     (fifo_count),
    .stk_ready (stk_ready),
    .stk_valid (stk_valid),
    .stk_last  (stk_last),
    .stk_data  (stk_data)
  );

endmodule
