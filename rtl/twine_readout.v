// Paced readout of the stack through the bank read ports, and the stack clear.
module twine_readout (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              ext_active,
  input              photon_busy,
  input      [7:0]   frame_readout_interval,
  input              cfg_readout_en,
  input              cmd_clear,
  output reg         acc_hold,
  output reg [3:0]   read_take,     // one-hot owning bank of this cycle's read
  output     [9:0]   read_word,
  input      [3:0]   write_hit,
  input      [127:0] bank_data,     // bank b at [32b+31:32b]
  output reg         zero_write,
  output reg [8:0]   zero_addr,
  output reg         push,
  output reg [31:0]  push_data,
  output reg         push_last,
  input      [3:0]   fifo_count,
  input              stk_valid,
  input              stk_ready,
  input              stk_last,
  output reg         clear_busy,
  output reg [15:0]  stack_pass,
  output reg [15:0]  clean_pass
);

  reg [11:0] position;        // next word of the pass, 64v + u
  reg        pass_reading;
  reg        pass_closing;    // last word read, stk_last not yet taken
  reg [7:0]  gap;             // cycles since the last read decision
  reg [1:0]  in_flight;
  reg [1:0]  clear_drain;

  reg [3:0]  read_wait;
  reg [3:0]  read_ready;
  reg        take_last;
  reg        wait_last;
  reg        ready_last;

  // WORD AND BANK
  wire [1:0] read_bank = {position[6], position[0]};
  assign read_word = {position[11:7], position[5:1]};

  // PACING
  wire stacking = ext_active || photon_busy;
  wire [7:0] interval_floor = stacking ? 8'd8 : 8'd3;
  wire [7:0] interval = (frame_readout_interval < interval_floor) ? interval_floor : frame_readout_interval;
  wire paced = (gap >= interval);

  // CREDIT
  wire [4:0] committed = {1'b0, fifo_count} + {3'b000, in_flight};
  wire room = (committed < 5'd8);

  // DECISION
  // A read that would land on the edge its word is written waits one cycle and is
  // compared again, so a photon is never held twice for one read.
  wire clear_start = cmd_clear && !clear_busy;
  wire clear_end = zero_write && (zero_addr == 9'h1ff);
  wire take = pass_reading && paced && room && !write_hit[read_bank] && !clear_busy && !cmd_clear;
  wire pass_start = cfg_readout_en && !pass_reading && !pass_closing && !clear_busy && !cmd_clear;
  wire last_taken = stk_valid && stk_ready && stk_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_hold <= 1'b0;
      read_take <= 4'h0;
      gap <= 8'hff;
    end else begin
      acc_hold <= take || clear_start || (clear_busy && !clear_end);
      read_take <= {4{take}} & (4'b0001 << read_bank);
      if (take)
        gap <= 8'd1;
      else if (gap != 8'hff)
        gap <= gap + 8'd1;
    end
  end

  // PASSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_reading <= 1'b0;
      pass_closing <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_reading <= 1'b1;
      end else if (take && position == 12'hfff) begin
        pass_reading <= 1'b0;
        pass_closing <= 1'b1;
      end else if (last_taken) begin
        pass_closing <= 1'b0;
      end
    end
  end

  // A gate in front of flops with a reset also opens during reset. A simulator that
  // starts with the reset already low sees no reset edge, and only a clock edge then
  // resets those flops.
  wire pass_clk;
  wire position_clk;

  twine_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (!rst_n || pass_start),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  twine_clock_gate u_position_gate (
    .clk     (clk),
    .enable  (pass_start || read_take != 4'h0),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n)
      stack_pass <= 16'h0000;
    else
      stack_pass <= stack_pass + 16'h0001;
  end

  always @(posedge position_clk) begin
    if (pass_start)
      position <= 12'h000;
    else
      position <= position + 12'h001;
  end

  // READ DATA
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 4'h0;
      read_ready <= 4'h0;
      push <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      read_wait <= read_take;
      read_ready <= read_wait;
      push <= (read_ready != 4'h0);
      if (take && !push)
        in_flight <= in_flight + 2'd1;
      else if (push && !take)
        in_flight <= in_flight - 2'd1;
    end
  end

  always @(posedge clk) begin
    take_last <= (position == 12'hfff);
    wait_last <= take_last;
    ready_last <= wait_last;
    push_last <= ready_last;
  end

  // The data register loads only with a read, since the FIFO takes it only with push.
  wire data_clk;

  twine_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (read_ready != 4'h0),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    push_data <= ({32{read_ready[0]}} & bank_data[31:0])
               | ({32{read_ready[1]}} & bank_data[63:32])
               | ({32{read_ready[2]}} & bank_data[95:64])
               | ({32{read_ready[3]}} & bank_data[127:96]);
  end

  // CLEAR
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_drain <= 2'd0;
      zero_write <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_drain <= 2'd2;
    end else if (clear_drain != 2'd0) begin
      clear_drain <= clear_drain - 2'd1;
      if (clear_drain == 2'd1)
        zero_write <= 1'b1;
    end else if (clear_end) begin
      zero_write <= 1'b0;
      clear_busy <= 1'b0;
    end
  end

  wire clear_done = !clear_start && clear_drain == 2'd0 && clear_end;
  wire clean_clk;
  wire zero_clk;

  twine_clock_gate u_clean_gate (
    .clk     (clk),
    .enable  (!rst_n || clear_done),
    .scan_en (scan_en),
    .gclk    (clean_clk)
  );

  twine_clock_gate u_zero_gate (
    .clk     (clk),
    .enable  (clear_start | zero_write),
    .scan_en (scan_en),
    .gclk    (zero_clk)
  );

  always @(posedge clean_clk or negedge rst_n) begin
    if (!rst_n)
      clean_pass <= 16'h0000;
    else
      clean_pass <= stack_pass + 16'h0001;
  end

  always @(posedge zero_clk) begin
    if (clear_start)
      zero_addr <= 9'h000;
    else
      zero_addr <= zero_addr + 9'h001;
  end

endmodule
