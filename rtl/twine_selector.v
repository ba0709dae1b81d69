// Running peak, sub-pixel refinement and accept test of each frame.
module twine_selector (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             corr_start,
  input      [13:0] corr_accept_threshold,
  input      [3:0]  corr_hist_shift,
  output            corr_idle,
  input             score_valid,
  input      [13:0] score_value,
  input      [9:0]  score_pos,
  input      [4:0]  score_dx,
  input      [4:0]  score_dy,
  input             score_last,
  output reg        score_rd_en,
  output reg [8:0]  score_rd_addr,
  input      [31:0] score_rd_data,
  output reg        sel_dec_valid,
  output reg        sel_accept,
  output reg [15:0] sel_shift_x,
  output reg [15:0] sel_shift_y,
  input             sel_dec_ready,
  input             sel_dec_discard,
  output reg [13:0] last_score,
  output reg [4:0]  last_dx,
  output reg [4:0]  last_dy,
  output reg        last_accept,
  output reg [15:0] last_shift_x,
  output reg [15:0] last_shift_y,
  output reg        hist_inc,
  output reg [4:0]  hist_bin
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] PEAK   = 3'd1;
  localparam [2:0] READ   = 3'd2;
  localparam [2:0] CALC   = 3'd3;
  localparam [2:0] DIVIDE = 3'd4;
  localparam [2:0] FINISH = 3'd5;
  localparam [2:0] DECIDE = 3'd6;

  reg [2:0] state;

  // The selector leaves IDLE when the correlation starts and comes back when the
  // decision is taken, so it covers the whole frame.
  assign corr_idle = state == IDLE;

  // FRAME SETTINGS
  reg [13:0] accept_threshold;
  reg [3:0]  hist_shift;

  wire settings_clk;

  twine_clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (corr_start),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always @(posedge settings_clk) begin
    accept_threshold <= corr_accept_threshold;
    hist_shift <= corr_hist_shift;
  end

  // RUNNING PEAK
  reg [13:0] peak_score;
  reg [9:0]  peak_pos;
  reg [4:0]  peak_dx;
  reg [4:0]  peak_dy;

  wire peak_load = state == PEAK && score_valid && (score_pos == 10'd0 || score_value > peak_score);
  wire peak_clk;

  twine_clock_gate u_peak_gate (
    .clk     (clk),
    .enable  (peak_load),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  always @(posedge peak_clk) begin
    peak_score <= score_value;
    peak_pos <= score_pos;
    peak_dx <= score_dx;
    peak_dy <= score_dy;
  end

  wire border = peak_dx == 5'd0 || peak_dx == 5'd24 || peak_dy == 5'd0 || peak_dy == 5'd24;

  // NEIGHBOUR READS
  // Reads go out in the order x-1, x+1, y-1, y+1. Read data arrives two edges after
  // the address register is loaded, so the index and half travel with it.
  reg [2:0] read_step;
  reg [1:0] read_index_1;
  reg       read_high_1;
  reg       read_valid_2;
  reg [1:0] read_index_2;
  reg       read_high_2;

  reg [9:0] neighbour_delta;

  always @(*) begin
    case (read_step[1:0])
      2'd0:    neighbour_delta = 10'h3ff;   // -1
      2'd1:    neighbour_delta = 10'h001;   // +1
      2'd2:    neighbour_delta = 10'h3e7;   // -25
      default: neighbour_delta = 10'h019;   // +25
    endcase
  end

  wire [9:0] neighbour_pos = peak_pos + neighbour_delta;
  wire       read_issue    = state == READ && !border && !read_step[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_rd_en <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      score_rd_en <= read_issue;
      read_valid_2 <= score_rd_en;
    end
  end

  // The address and its tags load only with a read, since nothing uses them
  // without score_rd_en or read_valid_2.
  wire address_clk;

  twine_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (read_issue),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always @(posedge address_clk) begin
    score_rd_addr <= neighbour_pos[9:1];
    read_index_1 <= read_step[1:0];
    read_high_1 <= neighbour_pos[0];
  end

  always @(posedge clk) begin
    read_index_2 <= read_index_1;
    read_high_2 <= read_high_1;
  end

  reg [13:0] near_x_minus;
  reg [13:0] near_x_plus;
  reg [13:0] near_y_minus;
  reg [13:0] near_y_plus;

  wire [13:0] read_score = read_high_2 ? score_rd_data[29:16] : score_rd_data[13:0];
  wire [3:0]  unused_rd_bits = {score_rd_data[31:30], score_rd_data[15:14]};

  wire near_clk;

  twine_clock_gate u_near_gate (
    .clk     (clk),
    .enable  (read_valid_2),
    .scan_en (scan_en),
    .gclk    (near_clk)
  );

  always @(posedge near_clk) begin
    case (read_index_2)
      2'd0:    near_x_minus <= read_score;
      2'd1:    near_x_plus <= read_score;
      2'd2:    near_y_minus <= read_score;
      default: near_y_plus <= read_score;
    endcase
  end

  // PARABOLA TERMS
  reg         axis;         // 0 for x, 1 for y
  reg  [14:0] axis_num;
  reg  [15:0] axis_den;
  wire [13:0] side_minus = axis ? near_y_minus : near_x_minus;
  wire [13:0] side_plus  = axis ? near_y_plus : near_x_plus;

  wire axis_clk;

  twine_clock_gate u_axis_gate (
    .clk     (clk),
    .enable  (state == CALC),
    .scan_en (scan_en),
    .gclk    (axis_clk)
  );

  always @(posedge axis_clk) begin
    axis_num <= {1'b0, side_plus} - {1'b0, side_minus};
    axis_den <= {1'b0, peak_score, 1'b0} - {2'b00, side_minus} - {2'b00, side_plus};
  end

  // DIVISION
  // The peak is the largest score, so |num| <= den and the rounded quotient is at
  // most 128. Eight quotient bits are therefore enough.
  reg         divide_first;
  wire        den_positive  = !axis_den[15] && axis_den != 16'h0000;
  wire [14:0] num_magnitude = axis_num[14] ? 15'h0000 - axis_num : axis_num;
  wire [15:0] dividend_high = {1'b0, num_magnitude} + {9'h000, axis_den[14:8]};
  wire        divider_done;
  wire [7:0]  quotient;

  twine_divider #(
    .DIVISOR_WIDTH  (16),
    .QUOTIENT_WIDTH (8)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (state == DIVIDE && divide_first && den_positive),
    .dividend ({dividend_high, axis_den[7:0]}),
    .divisor  ({axis_den[14:0], 1'b0}),
    .done     (divider_done),
    .quotient (quotient)
  );

  wire [8:0] offset_magnitude = divide_first ? 9'h000 : {1'b0, quotient};
  wire [8:0] offset           = axis_num[14] ? 9'h000 - offset_magnitude : offset_magnitude;
  wire       axis_done        = divide_first ? !den_positive : divider_done;

  // OFFSETS
  reg [8:0] offset_x;
  reg [8:0] offset_y;

  // A gate in front of flops with a reset also opens during reset. A simulator that
  // starts with the reset already low sees no reset edge, and only a clock edge then
  // resets those flops.
  wire offset_clear = state == IDLE && corr_start;
  wire offset_load = state == DIVIDE && axis_done;
  wire offset_clk;

  twine_clock_gate u_offset_gate (
    .clk     (clk),
    .enable  (!rst_n || offset_clear || offset_load),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  always @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_x <= 9'h000;
      offset_y <= 9'h000;
    end else if (offset_clear) begin
      offset_x <= 9'h000;
      offset_y <= 9'h000;
    end else if (axis) begin
      offset_y <= offset;
    end else begin
      offset_x <= offset;
    end
  end

  // DECISION
  wire [5:0]  coarse_x    = {1'b0, peak_dx} - 6'd12;
  wire [5:0]  coarse_y    = {1'b0, peak_dy} - 6'd12;
  wire [15:0] shift_x     = {{2{coarse_x[5]}}, coarse_x, 8'h00} + {{7{offset_x[8]}}, offset_x};
  wire [15:0] shift_y     = {{2{coarse_y[5]}}, coarse_y, 8'h00} + {{7{offset_y[8]}}, offset_y};
  wire [13:0] peak_binned = peak_score >> hist_shift;

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_step <= 3'd0;
      axis <= 1'b0;
      divide_first <= 1'b0;
      sel_dec_valid <= 1'b0;
      hist_inc <= 1'b0;
    end else begin
      divide_first <= 1'b0;
      hist_inc <= 1'b0;

      case (state)
        IDLE: begin
          if (corr_start)
            state <= PEAK;
        end

        PEAK: begin
          read_step <= 3'd0;
          if (score_valid && score_last)
            state <= READ;
        end

        // A peak on the border of the search range keeps zero offsets.
        READ: begin
          if (border) begin
            state <= FINISH;
          end else begin
            if (!read_step[2])
              read_step <= read_step + 3'd1;
            if (read_valid_2 && read_index_2 == 2'd3) begin
              axis <= 1'b0;
              state <= CALC;
            end
          end
        end

        CALC: begin
          divide_first <= 1'b1;
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (axis_done) begin
            if (axis) begin
              state <= FINISH;
            end else begin
              axis <= 1'b1;
              state <= CALC;
            end
          end
        end

        FINISH: begin
          sel_dec_valid <= 1'b1;
          state <= DECIDE;
        end

        DECIDE: begin
          if (sel_dec_ready) begin
            sel_dec_valid <= 1'b0;
            hist_inc <= !sel_dec_discard;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // DECISION REGISTERS
  wire decision_clk;

  twine_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (!rst_n || state == FINISH),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  always @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_accept <= 1'b0;
      sel_shift_x <= 16'h0000;
      sel_shift_y <= 16'h0000;
    end else begin
      sel_accept <= peak_score >= accept_threshold && !border;
      sel_shift_x <= shift_x;
      sel_shift_y <= shift_y;
    end
  end

  always @(posedge clk) begin
    if (state == FINISH)
      hist_bin <= (peak_binned[13:5] != 9'h000) ? 5'd31 : peak_binned[4:0];
  end

  // LAST DECIDED FRAME
  wire last_clk;

  twine_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (!rst_n || (state == DECIDE && sel_dec_ready && !sel_dec_discard)),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_score <= 14'h0000;
      last_dx <= 5'h00;
      last_dy <= 5'h00;
      last_accept <= 1'b0;
      last_shift_x <= 16'h0000;
      last_shift_y <= 16'h0000;
    end else begin
      last_score <= peak_score;
      last_dx <= peak_dx;
      last_dy <= peak_dy;
      last_accept <= sel_accept;
      last_shift_x <= sel_shift_x;
      last_shift_y <= sel_shift_y;
    end
  end

endmodule
