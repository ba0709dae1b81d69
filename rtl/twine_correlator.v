// Correlation sequencer, lanes and score packing into the score SRAM.
module twine_correlator #(
  parameter LANES = 8
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             corr_req,
  input             dq_full,
  input             sel_idle,
  output reg        corr_ack,
  output            corr_start,     // frame settings are taken on this edge
  output reg [6:0]  corr_row_free,
  output            tile_rd_en,
  output reg [5:0]  tile_rd_row,
  input      [39:0] tile_row_a,
  input      [39:0] tile_row_b,
  output reg        tmpl_rd_en,
  output reg [3:0]  tmpl_rd_row,
  input      [95:0] tmpl_rd_data,
  output            score_valid,
  output     [13:0] score_value,
  output reg [9:0]  score_pos,
  output reg [4:0]  score_dx,
  output reg [4:0]  score_dy,
  output            score_last,
  input             score_rd_en,
  input      [8:0]  score_rd_addr,
  output     [31:0] score_rd_data
);

  localparam [5:0] LANE_STEP  = LANES[5:0];
  localparam [3:0] LANE_COUNT = LANES[3:0];

  // SEQUENCER
  // A round puts LANES consecutive positions through the 16 template rows. The lane
  // count is below the row length of 25, so a round spans at most two values of dy.
  reg       run;
  reg [3:0] row;
  reg [4:0] base_dx;      // position of lane 0
  reg [4:0] base_dy;

  wire       start      = corr_req && sel_idle && !dq_full;
  wire [5:0] dx_sum     = {1'b0, base_dx} + LANE_STEP;
  wire       dx_wrap    = dx_sum >= 6'd25;
  wire [4:0] next_dx    = dx_wrap ? dx_sum[4:0] - 5'd25 : dx_sum[4:0];
  wire [4:0] next_dy    = base_dy + {4'h0, dx_wrap};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_ack <= 1'b0;
      run <= 1'b0;
      row <= 4'h0;
      base_dx <= 5'h00;
      base_dy <= 5'h00;
      tile_rd_row <= 6'h00;
    end else begin
      corr_ack <= start;

      if (start) begin
        run <= 1'b1;
        row <= 4'h0;
        base_dx <= 5'h00;
        base_dy <= 5'h00;
        tile_rd_row <= 6'h00;
      end else if (run) begin
        row <= row + 4'h1;
        if (row == 4'hf) begin
          base_dx <= next_dx;
          base_dy <= next_dy;
          tile_rd_row <= {1'b0, next_dy};
          if (next_dy == 5'd25)
            run <= 1'b0;
        end else begin
          tile_rd_row <= tile_rd_row + 6'h01;
        end
      end
    end
  end

  assign tile_rd_en = run;
  assign corr_start = start;

  // TILE ROW RELEASE
  // Rows below the first row of the round being read are never read again in this
  // frame. The value lags the sequencer by one cycle, which only delays the release.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      corr_row_free <= 7'd40;
    else if (run)
      corr_row_free <= {2'b00, base_dy};
    else if (corr_req)
      corr_row_free <= 7'd0;
    else
      corr_row_free <= 7'd40;
  end

  // PIPELINE CONTROL
  // Stage 1 holds the tile rows, stage 2 the window and the template row, stage 3
  // the group sums and stage 4 the accumulated score.
  reg valid_2;
  reg first_2;
  reg last_2;
  reg valid_3;
  reg first_3;
  reg last_3;
  reg capture;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_rd_en <= 1'b0;
      tmpl_rd_row <= 4'h0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
      capture <= 1'b0;
    end else begin
      tmpl_rd_en <= run;
      tmpl_rd_row <= row;
      valid_2 <= tmpl_rd_en;
      first_2 <= tmpl_rd_en && tmpl_rd_row == 4'h0;
      last_2 <= tmpl_rd_en && tmpl_rd_row == 4'hf;
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
      capture <= last_3;
    end
  end

  wire lane_enable = tmpl_rd_en || valid_2 || valid_3;

  // LANES
  // Every lane takes its window position at row 0 of a round, through one shared gate.
  wire [13:0] lane_score [0:LANES-1];
  wire        window_clk;

  twine_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (run && row == 4'h0),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      localparam [5:0] LANE = l;

      // Lane l sits at base_dx + l, on the next row of the tile when that passes 24.
      wire [5:0] lane_sum  = {1'b0, base_dx} + LANE;
      wire       lane_wrap = lane_sum >= 6'd25;

      reg [4:0] window_dx;
      reg       window_use_b;

      always @(posedge window_clk) begin
        window_dx <= lane_wrap ? lane_sum[4:0] - 5'd25 : lane_sum[4:0];
        window_use_b <= lane_wrap;
      end

      twine_corr_lane u_lane (
        .clk          (clk),
        .scan_en      (scan_en),
        .enable       (lane_enable),
        .tile_row_a   (tile_row_a),
        .tile_row_b   (tile_row_b),
        .window_dx    (window_dx),
        .window_use_b (window_use_b),
        .coef         (tmpl_rd_data),
        .first_row    (first_3),
        .score        (lane_score[l])
      );
    end
  endgenerate

  // SCORE SERIALIZER
  // The finished scores of a round are taken into a shift chain and leave one a
  // cycle in raster order, well inside the 16 cycles of the next round.
  reg  [3:0] emit_count;
  wire       emitting = emit_count != 4'h0;
  wire       hold_clk;

  twine_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (capture || emitting),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  wire [13:0] hold_value [0:LANES-1];

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_hold
      reg [13:0] value;

      if (l == LANES - 1) begin : g_tail
        always @(posedge hold_clk)
          value <= lane_score[l];
      end else begin : g_link
        always @(posedge hold_clk)
          value <= capture ? lane_score[l] : hold_value[l+1];
      end

      assign hold_value[l] = value;
    end
  endgenerate

  assign score_valid = emitting;
  assign score_value = hold_value[0];
  assign score_last  = score_pos == 10'd624;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      emit_count <= 4'h0;
    else if (capture)
      emit_count <= LANE_COUNT;
    else if (emitting)
      emit_count <= score_last ? 4'h0 : emit_count - 4'h1;
  end

  // A gate in front of flops with a reset also opens during reset. A simulator that
  // starts with the reset already low sees no reset edge, and only a clock edge then
  // resets those flops.
  wire position_clk;

  twine_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (!rst_n || start || emitting),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_pos <= 10'h000;
      score_dx <= 5'h00;
      score_dy <= 5'h00;
    end else if (start) begin
      score_pos <= 10'h000;
      score_dx <= 5'h00;
      score_dy <= 5'h00;
    end else begin
      score_pos <= score_pos + 10'h001;
      if (score_dx == 5'd24) begin
        score_dx <= 5'h00;
        score_dy <= score_dy + 5'h01;
      end else begin
        score_dx <= score_dx + 5'h01;
      end
    end
  end

  // SCORE WRITES
  // An even score waits for its odd neighbour, which can come in the next round
  // when LANES is odd. Score 624 has no neighbour and goes out alone.
  // The address and data registers load only with a write, since the macro takes
  // them only with score_wr_en.
  reg        score_wr_en;
  reg [8:0]  score_wr_addr;
  reg [31:0] score_wr_data;
  reg [13:0] pending;

  wire score_write = emitting && (score_pos[0] || score_last);
  wire pending_clk;
  wire write_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      score_wr_en <= 1'b0;
    else
      score_wr_en <= score_write;
  end

  twine_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (emitting && !score_pos[0]),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  twine_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (score_write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always @(posedge pending_clk)
    pending <= score_value;

  always @(posedge write_clk) begin
    score_wr_addr <= score_pos[9:1];
    score_wr_data <= score_pos[0] ? {2'b00, score_value, 2'b00, pending}
                                  : {18'h00000, score_value};
  end

  twine_sram_word u_score_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (score_wr_en),
    .wr_addr (score_wr_addr),
    .wr_data (score_wr_data),
    .rd_en   (score_rd_en),
    .rd_addr (score_rd_addr),
    .rd_data (score_rd_data)
  );

endmodule
