// Accumulator bank checked against a model that applies every accepted update in order.
module twine_acc_bank_proof #(
  parameter BANK = 3
) (
  input         rst_n,
  input         scan_en,
  input         acc_hold,
  input         photon_valid,
  input  [9:0]  photon_word,
  input  [17:0] factor_x,
  input  [17:0] factor_y,
  input         read_take,
  input  [9:0]  read_word,
  input         zero_write,
  input  [8:0]  zero_addr
);

`ifdef SATURATING
  localparam SATURATE = 1;
`else
  localparam SATURATE = 0;
`endif

  localparam COLUMN = BANK % 2;
  localparam ROW = BANK / 2;

  // CLOCK
  // The solver's global clock takes two steps to a cycle, so that a gated macro clock without a
  // pulse is no edge. Inputs change only as clk rises, as they do from the flops of the photon
  // stage and the readout.
  wire clk;

  twine_proof_clock u_clock (
    .clk (clk)
  );

  wire [70:0] inputs = {rst_n, scan_en, acc_hold, photon_valid, photon_word, factor_x, factor_y,
                        read_take, read_word, zero_write, zero_addr};
  reg  [70:0] inputs_high;

  always @(negedge clk) begin
    inputs_high <= inputs;
  end

  always @(*) begin
    if (!clk)
      assume (inputs == inputs_high);
  end

  wire        write_hit;
  wire [31:0] read_data;
  wire        saturated;

  twine_acc_bank #(
    .BANK (BANK)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .acc_hold     (acc_hold),
    .photon_valid (photon_valid),
    .photon_word  (photon_word),
    .factor_x     (factor_x),
    .factor_y     (factor_y),
    .read_take    (read_take),
    .read_word    (read_word),
    .write_hit    (write_hit),
    .read_data    (read_data),
    .zero_write   (zero_write),
`ifdef SATURATING
    .zero_addr    (zero_addr),
    .saturated    (saturated)
`else
    .zero_addr    (zero_addr)
`endif
  );

`ifndef SATURATING
  assign saturated = 1'b0;
`endif

  // HISTORY
  reg       started = 1'b0;
  reg       hold_1 = 1'b0;
  reg       hold_2 = 1'b0;
  reg       hit_1 = 1'b0;
  reg [9:0] read_word_1;

  always @(posedge clk) begin
    started <= 1'b1;
    hold_1 <= acc_hold;
    hold_2 <= hold_1;
    hit_1 <= write_hit;
    read_word_1 <= read_word;
  end

  // NEIGHBOUR CONTRACT
  // Each assumption is a guarantee of the photon stage or the readout at the top level.
  always @(*) begin
    // Functional mode only. Scan shift deselects every macro and keeps the stack as it is.
    assume (!scan_en);

    // The proof starts in the core reset, which the photon stage and the readout share with the
    // bank, so their valid bits are low while it lasts.
    if (!started)
      assume (!rst_n);
    if (!rst_n)
      assume (!photon_valid && !acc_hold && !read_take && !zero_write);

    // The photon stage gives each factor as a or 256 - a, with a below 256.
    assume (factor_x[8:0] <= 9'd256 && factor_x[17:9] <= 9'd256);
    assume (factor_y[8:0] <= 9'd256 && factor_y[17:9] <= 9'd256);

    // The readout's registered decision raises the hold with the read. It was taken in the cycle
    // before on the same word, and only when no write of that word was due on the edge of the read.
    if (read_take)
      assume (acc_hold && started && !hit_1 && read_word == read_word_1);

    // A clear holds the extractor from its command on and starts the zero writes two cycles
    // later, when the bank pipelines are empty. No readout read is taken during a clear.
    if (zero_write)
      assume (acc_hold && hold_1 && hold_2 && !read_take);
  end

  // WATCHED ADDRESS
  // The model follows the two bank words at one free address, one in each macro. The register
  // starts at any value and keeps it.
  reg [8:0] watch;

  always @(posedge clk) begin
    watch <= watch;
  end

  wire [1:0] macro_write;
  wire [8:0] macro_addr [0:1];
  wire [31:0] macro_data [0:1];
  wire [31:0] macro_word [0:1];

  assign macro_write[0] = !dut.u_acc_n.u_macro.csb0 && !dut.u_acc_n.u_macro.web0;
  assign macro_write[1] = !dut.u_acc_s.u_macro.csb0 && !dut.u_acc_s.u_macro.web0;
  assign macro_addr[0] = dut.u_acc_n.u_macro.addr0;
  assign macro_addr[1] = dut.u_acc_s.u_macro.addr0;
  assign macro_data[0] = dut.u_acc_n.u_macro.din0;
  assign macro_data[1] = dut.u_acc_s.u_macro.din0;
  assign macro_word[0] = dut.u_acc_n.u_macro.mem[watch];
  assign macro_word[1] = dut.u_acc_s.u_macro.mem[watch];

  // ACCEPTED UPDATES
  wire        accepted = photon_valid && !acc_hold;
  wire [16:0] weight = {8'h00, factor_x[9 * COLUMN +: 9]} * {8'h00, factor_y[9 * ROW +: 9]};
  wire        zero_here = zero_write && (zero_addr == watch);

  reg any_1 = 1'b0;
  reg any_2 = 1'b0;

  always @(posedge clk) begin
    any_1 <= rst_n && accepted;
    any_2 <= rst_n && any_1;
  end

  // MODEL OF THE TWO WORDS
  // value has every accepted update applied at its issue, stored every write latched so far.
  // An update written two edges after its issue carries the value that it gave. A core reset
  // drops the updates still in flight, and the model drops them too.
  wire [1:0] pending_2_word;
  wire [1:0] carry_2_word;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : word
      wire [9:0] address = {half == 1, watch};
      wire       issue_here = accepted && (photon_word == address);

      reg [31:0] value;
      reg [31:0] stored;
      reg        pending_1 = 1'b0;
      reg        pending_2 = 1'b0;
      reg [31:0] expect_1;
      reg [31:0] expect_2;
      reg        carry_1;
      reg        carry_2;
      reg        read_1 = 1'b0;
      reg        read_2 = 1'b0;
      reg [31:0] read_expect_1;
      reg [31:0] read_expect_2;

      wire [32:0] total = {1'b0, value} + {16'h0000, weight};
      wire [31:0] next_value = (SATURATE && total[32]) ? 32'hffffffff : total[31:0];

      always @(posedge clk) begin
        if (!rst_n) begin
          pending_1 <= 1'b0;
          pending_2 <= 1'b0;
          read_1 <= 1'b0;
          read_2 <= 1'b0;
          value <= stored;
        end else begin
          pending_1 <= issue_here;
          expect_1 <= next_value;
          carry_1 <= total[32];
          pending_2 <= pending_1;
          expect_2 <= expect_1;
          carry_2 <= carry_1;
          if (issue_here)
            value <= next_value;
          if (pending_2)
            stored <= expect_2;
          if (zero_here) begin
            value <= 32'h00000000;
            stored <= 32'h00000000;
          end
          read_1 <= read_take && (read_word == address);
          read_expect_1 <= stored;
          read_2 <= read_1;
          read_expect_2 <= read_expect_1;
        end
      end

      assign pending_2_word[half] = pending_2;
      assign carry_2_word[half] = carry_2;

      // CHECKS
      wire written = macro_write[half] && (macro_addr[half] == watch);

      always @(*) begin
        if (!started)
          assume (stored == macro_word[half]);

        memory_holds_model: assert (macro_word[half] == stored);

        if (rst_n) begin
          model_in_order: assert (value == (pending_1 ? expect_1 : pending_2 ? expect_2 : stored));
          write_when_due: assert (written == (pending_2 || zero_here));
          if (written)
            write_value: assert (macro_data[half] == (zero_here ? 32'h00000000 : expect_2));
          if (read_word == address)
            write_hit_value: assert (write_hit == pending_1);
          if (read_2)
            read_value: assert (read_data == read_expect_2);
        end
      end

      // REACHED CASES
      reg zeroed = 1'b0;
      reg refilled = 1'b0;
      reg read_refilled_1 = 1'b0;
      reg read_refilled_2 = 1'b0;

      always @(posedge clk) begin
        if (zero_here)
          zeroed <= 1'b1;
        if (zeroed && pending_2)
          refilled <= 1'b1;
        read_refilled_1 <= refilled;
        read_refilled_2 <= read_refilled_1;
      end

      always @(*) begin
        if (rst_n) begin
          forward_one: cover (zeroed && pending_1 && pending_2 && issue_here);
          forward_two: cover (zeroed && pending_2 && !pending_1 && issue_here);
          hold_between: cover (zeroed && pending_1 && photon_valid && acc_hold
                               && photon_word == address);
          read_updated: cover (read_2 && read_refilled_2 && read_data != 32'h00000000);
          if (SATURATE)
            clamp_written: cover (pending_2 && carry_2 && written);
        end
      end
    end
  endgenerate

  // SATURATION FLAG
  // The flag is set on the edge that writes a clamped sum, holds until a zero write or a reset,
  // and rises only on the write of a sum that passed full scale.
  generate
    if (SATURATE) begin : flag
      reg due = 1'b0;
      reg was_cleared = 1'b0;
      reg kept = 1'b0;
      reg cleared = 1'b0;
      reg previous = 1'b0;
      reg rise_allowed = 1'b0;

      always @(posedge clk) begin
        due <= rst_n && |(pending_2_word & carry_2_word);
        if (zero_write)
          was_cleared <= 1'b1;
        kept <= rst_n && saturated && !zero_write;
        cleared <= !rst_n || zero_write;
        previous <= saturated;
        rise_allowed <= rst_n && any_2 && !(|(pending_2_word & ~carry_2_word));
      end

      always @(*) begin
        if (!rst_n)
          flag_reset: assert (!saturated);
        if (started && rst_n) begin
          if (due)
            flag_set: assert (saturated);
          if (kept)
            flag_sticky: assert (saturated);
          if (cleared)
            flag_cleared: assert (!saturated);
          if (saturated && !previous)
            flag_rise: assert (rise_allowed);
        end
        flag_after_clear: cover (started && rst_n && was_cleared && saturated && !previous);
      end
    end
  endgenerate

endmodule
