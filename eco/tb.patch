diff --git a/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v b/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
index c646fdf..0413ea8 100644
--- a/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
+++ b/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
@@ -1,4 +1,10 @@
 // Behavioural model of the 512x32 two-port SRAM macro for simulation.
+package twine_sram_preload;
+  int unsigned requests;
+  bit [8:0]    address;
+  bit [31:0]   value;
+endpackage
+
 module sky130_sram_2kbyte_1rw1r_32x512_8 (
   input         clk0,
   input         csb0,
@@ -61,6 +67,12 @@ module sky130_sram_2kbyte_1rw1r_32x512_8 (
       dout0_q <= mem[addr0_q];
   end
 
+  // BENCH PRELOAD
+  // A bench sets one address in every macro of this type, at a moment without writes, through
+  // the package above. A path into the design would not reach the macros of a flat netlist.
+  always @(twine_sram_preload::requests)
+    mem[twine_sram_preload::address] = twine_sram_preload::value;
+
   always @(negedge clk1) begin
     if (!csb1_q) begin
       if (!csb0_q && !web0_q && addr0_q == addr1_q)
diff --git a/tb/twine_lis_tb.sv b/tb/twine_lis_tb.sv
index 673efdf..660c4f5 100644
--- a/tb/twine_lis_tb.sv
+++ b/tb/twine_lis_tb.sv
@@ -25,7 +25,7 @@ module twine_lis_tb;
   localparam bit [9:0] ADDR_HISTOGRAM = 10'h020;
   localparam bit [9:0] ADDR_TEMPLATE = 10'h040;
 
-  localparam bit [31:0] ID_VALUE = 32'h544c_0001;
+  localparam bit [31:0] ID_VALUE = REVISION_ID;
   localparam bit [31:0] STATUS_STOPPED = 32'h1;
   localparam bit [31:0] STATUS_CLEAR_BUSY = 32'h2;
   localparam bit [31:0] STATUS_TEMPLATE_ERROR = 32'h4;
@@ -552,6 +552,9 @@ module twine_lis_tb;
   int        chain_length [4096];
   int        chain_position [4096];
   bit        chain_valid;
+  bit [3:0]  flags_expected;         // saturation flags that the stacked frames set
+  bit [3:0]  flags_clearing;         // flags that may still read 1 until CLEAR_BUSY falls
+  bit [3:0]  overflow_banks;         // banks with an update past full scale, in either revision
 
   function automatic void chain_reset();
     for (int n = 0; n < STACK_WORDS; n++) begin
@@ -576,7 +579,11 @@ module twine_lis_tb;
               fail("bench: accumulator chain too deep");
               return;
             end
-            chain_value[word[i]][length] = chain_value[word[i]][length - 1] + 32'(weight[i]);
+            if (passes_full_scale(chain_value[word[i]][length - 1], weight[i])) begin
+              overflow_banks[bank_of(word[i])] = 1'b1;
+              flags_expected[bank_of(word[i])] = SATURATING;
+            end
+            chain_value[word[i]][length] = accumulate(chain_value[word[i]][length - 1], weight[i]);
             chain_length[word[i]] = length + 1;
           end
       end
@@ -1009,8 +1016,10 @@ module twine_lis_tb;
   // STATUS
   task automatic read_status(output bit [31:0] value);
     reg_read(ADDR_STATUS, value);
-    if (value[31:3] != 0)
+    if (value[31:8] != 0 || value[3] != 0)
       fail($sformatf("STATUS %h has reserved bits set", value));
+    if ((value[7:4] & ~(flags_expected | flags_clearing)) != 4'd0)
+      fail($sformatf("STATUS %h has a saturation flag set with no overflow in its bank", value));
   endtask
 
   task automatic wait_stopped(input int limit_cycles);
@@ -1122,6 +1131,8 @@ module twine_lis_tb;
     skip_until_ack = 1;
     reg_write(ADDR_COMMAND, COMMAND_CLEAR_STACK);
     chain_reset();
+    flags_clearing = flags_expected;
+    flags_expected = 4'd0;
     skip_until_ack = 0;
 
     // words read before the clear may still sit in the stack FIFO
@@ -1147,6 +1158,9 @@ module twine_lis_tb;
       end
       read_status(value);
     end
+    flags_clearing = 4'd0;
+    if (value[7:4] != 4'd0)
+      fail($sformatf("%s: STATUS %h when CLEAR_BUSY fell, so the saturation flags were not cleared", what, value));
     if (core_cycle - start < 400)
       fail($sformatf("%s: CLEAR_BUSY lasted only %0d cycles for 512 zero writes", what, core_cycle - start));
     if (clear_twice && core_cycle - start > 760)
@@ -1265,6 +1279,8 @@ module twine_lis_tb;
     clear_counter_expectations();
     shadow_defaults();
     chain_valid = 0;
+    flags_expected = 4'd0;
+    flags_clearing = 4'd0;
     stack_index = 0;
     passes_started = 0;
     passes_done = 0;
@@ -1433,6 +1449,393 @@ module twine_lis_tb;
     end_run();
   endtask
 
+  // TEST: SATURATION AT FULL SCALE
+  // Photons are placed by their output pixel, so one plan serves any shift. A single
+  // photon at odd u0 and v0 meets four macro addresses, one bank at each, and a run
+  // along a row meets every word twice on consecutive cycles.
+  localparam int PLAN_SINGLE = 0;
+  localparam int PLAN_CHAINS = 1;
+  localparam int PLAN_ROW = 19;
+  localparam int PLAN_TRIES = 30;
+
+  localparam int LOAD_NONE = 0;
+  localparam int LOAD_OVER_FIRST = 1;     // the first update passes full scale
+  localparam int LOAD_OVER_SECOND = 2;    // the first update lands on full scale
+  localparam int LOAD_EXACT = 3;          // the last update lands on full scale
+  localparam int LOAD_BELOW = 4;          // the last update stops one below it
+  localparam int LOAD_FULL = 5;           // the word is at full scale already
+  localparam int LOAD_CLEAR_16 = 6;       // the last update stops below it with bit 16 clear
+  localparam int LOAD_CLEAR_17 = 7;       // the last update stops below it with bit 17 clear
+
+  int        plan_shift_u;
+  int        plan_shift_v;
+  int        plan_count [4096];
+  int        plan_first [4096];
+  int        plan_total [4096];
+  int        plan_issue [4096];
+  bit        plan_spaced [4096];          // an update two cycles behind the one before
+  bit        plan_over [4096];
+  bit        plan_exact [4096];
+  bit [31:0] plan_value [4096];
+  int        plan_policy [512];
+  bit        plan_loaded [512];
+  bit [31:0] plan_load [512];
+  bit [3:0]  plan_over_banks;
+  int        cover_forward1 [4];
+  int        cover_forward2 [4];
+  int        cover_exact [4];
+  int        cover_exact_then_over;
+
+  // Updates in issue order, one cycle a photon and one for each empty map word. Readout
+  // holds add bubbles that the plan does not see.
+  function automatic void plan_simulate(input bit with_loads);
+    int word [4];
+    int weight [4];
+    int x;
+    int y;
+    int n;
+    int bank;
+    int issue;
+    int distance;
+    int address;
+    bit over;
+    bit [31:0] previous;
+    for (int k = 0; k < STACK_WORDS; k++) begin
+      address = bank_word_of(k) & 511;
+      plan_count[k] = 0;
+      plan_total[k] = 0;
+      plan_spaced[k] = 0;
+      plan_over[k] = 0;
+      plan_exact[k] = 0;
+      plan_value[k] = (with_loads && plan_loaded[address]) ? plan_load[address] : chain_value[k][chain_length[k] - 1];
+    end
+    for (int b = 0; b < 4; b++) begin
+      cover_forward1[b] = 0;
+      cover_forward2[b] = 0;
+      cover_exact[b] = 0;
+    end
+    cover_exact_then_over = 0;
+    plan_over_banks = 0;
+
+    issue = 0;
+    for (int k = 0; k < STACK_WORDS; k++) begin
+      x = k % MAP_SIDE;
+      y = k / MAP_SIDE;
+      if (x % 32 == 0 && frame_map[y][x +: 32] == 32'd0)
+        issue++;
+      if (frame_map[y][x]) begin
+        footprint(x, y, signed16(frame_decision.shift_x), signed16(frame_decision.shift_y), word, weight);
+        for (int i = 0; i < 4; i++)
+          if (word[i] >= 0) begin
+            n = word[i];
+            bank = bank_of(n);
+            previous = plan_value[n];
+            over = passes_full_scale(previous, weight[i]);
+            if (plan_count[n] > 0) begin
+              distance = issue - plan_issue[n];
+              if (distance == 2)
+                plan_spaced[n] = 1;
+              if (plan_over[n] && distance == 1)
+                cover_forward1[bank]++;
+              if (plan_over[n] && distance == 2)
+                cover_forward2[bank]++;
+              if (plan_exact[n] && over)
+                cover_exact_then_over++;
+            end else
+              plan_first[n] = weight[i];
+            plan_value[n] = over ? FULL_SCALE : previous + 32'(weight[i]);
+            plan_over[n] = over;
+            plan_exact[n] = !over && plan_value[n] == FULL_SCALE;
+            if (plan_exact[n])
+              cover_exact[bank]++;
+            if (over)
+              plan_over_banks[bank] = 1'b1;
+            plan_count[n]++;
+            plan_total[n] += weight[i];
+            plan_issue[n] = issue;
+          end
+        issue++;
+      end
+    end
+  endfunction
+
+  // Preload values follow from the weights that the north words of each address receive.
+  function automatic void plan_loads();
+    int n;
+    int least_first;
+    int most_first;
+    int most_total;
+    bit touched;
+    for (int a = 0; a < 512; a++) begin
+      plan_loaded[a] = 0;
+      plan_load[a] = 32'd0;
+      least_first = FULL_WEIGHT + 1;
+      most_first = 0;
+      most_total = 0;
+      touched = 0;
+      for (int b = 0; b < 4; b++) begin
+        n = stack_word_at(b, a);
+        if (plan_count[n] > 0) begin
+          touched = 1;
+          least_first = plan_first[n] < least_first ? plan_first[n] : least_first;
+          most_first = plan_first[n] > most_first ? plan_first[n] : most_first;
+          most_total = plan_total[n] > most_total ? plan_total[n] : most_total;
+        end
+      end
+      if (touched && plan_policy[a] != LOAD_NONE) begin
+        plan_loaded[a] = 1;
+        case (plan_policy[a])
+          LOAD_OVER_FIRST: plan_load[a] = FULL_SCALE - 32'(least_first) + 32'd1;
+          LOAD_OVER_SECOND: plan_load[a] = FULL_SCALE - 32'(most_first);
+          LOAD_EXACT: plan_load[a] = FULL_SCALE - 32'(most_total);
+          LOAD_BELOW: plan_load[a] = FULL_SCALE - 32'(most_total) - 32'd1;
+          LOAD_CLEAR_16: plan_load[a] = FULL_SCALE - 32'(most_total) - 32'h0001_0000;
+          LOAD_CLEAR_17: plan_load[a] = FULL_SCALE - 32'(most_total) - 32'h0002_0000;
+          default: plan_load[a] = FULL_SCALE;
+        endcase
+      end
+    end
+  endfunction
+
+  function automatic bit plan_place(input int x, input int y);
+    if (x < 0 || x >= MAP_SIDE || y < 0 || y >= shadow_tile_y)
+      return 0;
+    frame_map[y][x] = 1'b1;
+    return 1;
+  endfunction
+
+  // Adds the planned photons to the star frame in frame_map and chooses the preloads.
+  function automatic bit plan_frame(input int kind, input bit [3:0] over, input bit [3:0] near, input int column);
+    int fraction_x;
+    int fraction_y;
+    int u0;
+    int row;
+    int n;
+    int address;
+    bit placed;
+    bit spaced;
+    plan_shift_u = (0 - signed16(frame_decision.shift_x)) >>> 8;
+    plan_shift_v = (0 - signed16(frame_decision.shift_y)) >>> 8;
+    fraction_x = (0 - signed16(frame_decision.shift_x)) & 255;
+    fraction_y = (0 - signed16(frame_decision.shift_y)) & 255;
+    if (fraction_x < 16 || fraction_x > 240 || fraction_y < 16 || fraction_y > 240)
+      return 0;
+    if (plan_shift_u < -3 || plan_shift_u > 3 || plan_shift_v < -3 || plan_shift_v > 3)
+      return 0;
+    for (int a = 0; a < 512; a++)
+      plan_policy[a] = LOAD_NONE;
+
+    placed = 1;
+    if (kind == PLAN_SINGLE) begin
+      // Photon j has one pixel in each bank, each at an address of its own.
+      for (int j = 0; j < 3; j++) begin
+        u0 = column + 4 * j;
+        placed &= plan_place(u0 - plan_shift_u, PLAN_ROW - plan_shift_v);
+        for (int i = 0; i < 4; i++) begin
+          n = MAP_SIDE * (PLAN_ROW + i / 2) + u0 + i % 2;
+          address = bank_word_of(n);
+          if (over[bank_of(n)])
+            plan_policy[address] = j == 1 ? LOAD_FULL : LOAD_OVER_FIRST;
+          else if (near[bank_of(n)])
+            plan_policy[address] = j == 1 ? LOAD_BELOW : LOAD_EXACT;
+        end
+      end
+      plan_simulate(1'b0);
+    end else begin
+      // Four blocks, two at each row parity. The last photon of each run, at x = 31, meets
+      // the photon below it two cycles later across an empty map word.
+      for (int k = 0; k < 4; k++) begin
+        row = k < 2 ? 3 + 4 * k : 10 + 4 * (k - 2);
+        for (int x = 20; x < 32; x++)
+          placed &= plan_place(x, row - plan_shift_v);
+        placed &= plan_place(31, row + 1 - plan_shift_v);
+      end
+      plan_simulate(1'b0);
+      for (int a = 0; a < 512; a++) begin
+        spaced = 0;
+        for (int b = 0; b < 4; b++)
+          spaced |= plan_spaced[stack_word_at(b, a)];
+        case (spaced ? 0 : a % 6)
+          2: plan_policy[a] = LOAD_OVER_SECOND;
+          3: plan_policy[a] = LOAD_EXACT;
+          4: plan_policy[a] = LOAD_CLEAR_16;
+          5: plan_policy[a] = LOAD_CLEAR_17;
+          default: plan_policy[a] = LOAD_OVER_FIRST;
+        endcase
+      end
+    end
+    if (!placed)
+      return 0;
+    plan_loads();
+    plan_simulate(1'b1);
+
+    if (plan_over_banks != over)
+      return 0;
+    for (int b = 0; b < 4; b++) begin
+      if (kind == PLAN_SINGLE && near[b] && cover_exact[b] == 0)
+        return 0;
+      if (kind == PLAN_CHAINS && (cover_forward1[b] == 0 || cover_forward2[b] == 0))
+        return 0;
+    end
+    return kind == PLAN_SINGLE || cover_exact_then_over > 0;
+  endfunction
+
+  function automatic void chain_append(input int n, input bit [31:0] value);
+    if (chain_length[n] >= CHAIN_DEPTH) begin
+      fail("bench: accumulator chain too deep");
+      return;
+    end
+    chain_value[n][chain_length[n]] = value;
+    chain_length[n]++;
+  endfunction
+
+  // The bank pipelines are empty and no clear runs, so only a readout read can meet a
+  // preload. It returns the old word or the new one, and the chain holds both.
+  task automatic preload_plan();
+    for (int a = 0; a < 512; a++)
+      if (plan_loaded[a]) begin
+        twine_sram_preload::address = 9'(a);
+        twine_sram_preload::value = plan_load[a];
+        twine_sram_preload::requests++;
+        #1;
+        for (int k = 0; k < 8; k++)
+          chain_append(stack_word_at(k % 4, a + 512 * (k / 4)), plan_load[a]);
+      end
+  endtask
+
+  task automatic check_flags(input bit [3:0] flags, input string what);
+    bit [31:0] value;
+    if (SATURATING && flags_expected != flags)
+      fail($sformatf("bench: %s: the model sets flags %b, the plan %b", what, flags_expected, flags));
+    read_status(value);
+    if (value[7:4] !== flags_expected)
+      fail($sformatf("%s: STATUS %h, expected saturation flags %b", what, value, flags_expected));
+  endtask
+
+  // One process plans and sends every such frame, so the simulator compiles the plan once.
+  int        frame_kind;
+  bit [3:0]  frame_over;
+  bit [3:0]  frame_near;
+  int        frame_column;
+  bit [3:0]  frame_flags;
+  string     frame_what;
+  bit        frame_busy;
+
+  task automatic saturate_frame(input int kind, input bit [3:0] over, input bit [3:0] near, input int column,
+                                input bit [3:0] flags, input string what);
+    frame_kind = kind;
+    frame_over = over;
+    frame_near = near;
+    frame_column = column;
+    frame_flags = flags;
+    frame_what = what;
+    frame_busy = 1;
+    wait (!frame_busy);
+  endtask
+
+  initial begin
+    frame_busy = 0;
+    #1;
+    forever begin
+      wait (frame_busy);
+      saturate_frame_body(frame_kind, frame_over, frame_near, frame_column, frame_flags, frame_what);
+      frame_busy = 0;
+    end
+  end
+
+  task automatic saturate_frame_body(input int kind, input bit [3:0] over, input bit [3:0] near, input int column,
+                                     input bit [3:0] flags, input string what);
+    decision_t planned;
+    bit planned_well;
+    int queued;
+    int words;
+    int widest;
+    int previous;
+    planned_well = 0;
+    for (int attempt = 0; attempt < PLAN_TRIES && !planned_well; attempt++) begin
+      make_star_frame(0, 0, 0, 1'b1);
+      planned_well = plan_frame(kind, over, near, column);
+    end
+    if (!planned_well) begin
+      fail($sformatf("bench: %s: no frame met the plan", what));
+      return;
+    end
+    if (kind == PLAN_CHAINS)
+      note($sformatf("%s: shift (%0d, %0d), sums past full scale forwarded one cycle on %0d %0d %0d %0d, two cycles on %0d %0d %0d %0d, by bank",
+                     what, signed16(frame_decision.shift_x), signed16(frame_decision.shift_y),
+                     cover_forward1[0], cover_forward1[1], cover_forward1[2], cover_forward1[3],
+                     cover_forward2[0], cover_forward2[1], cover_forward2[2], cover_forward2[3]));
+    else
+      note($sformatf("%s: shift (%0d, %0d), banks past full scale %b, landing on it %b", what,
+                     signed16(frame_decision.shift_x), signed16(frame_decision.shift_y), over, near));
+    planned = frame_decision;
+    judge();
+    if (frame_decision != planned)
+      fail("bench: photons outside the tile moved the decision");
+    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
+    preload_plan();
+    overflow_banks = 0;
+    queued = core_cycle;
+    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
+    if (overflow_banks != plan_over_banks)
+      fail($sformatf("bench: %s: the stack model overflows banks %b, the plan %b", what, overflow_banks, plan_over_banks));
+    wait_quiet(what);
+    check_flags(flags, what);
+
+    // Readout words at most 12 cycles apart from the frame's last pixel on mean that a read,
+    // and so a hold of every bank, fell inside each run of 12 photons.
+    if (shadow_readout) begin
+      words = 0;
+      widest = 0;
+      previous = -1;
+      for (int i = word_log_count > 8192 ? word_log_count - 8192 : 0; i < word_log_count; i++)
+        if (word_log_cycle[i % 8192] >= queued + FRAME_PIXELS) begin
+          if (previous >= 0 && word_log_cycle[i % 8192] - previous > widest)
+            widest = word_log_cycle[i % 8192] - previous;
+          previous = word_log_cycle[i % 8192];
+          words++;
+        end
+      note($sformatf("%s: %0d readout words during the stacking, at most %0d cycles apart", what, words, widest));
+      if (words < 10 || widest > 12)
+        fail($sformatf("%s: the readout did not read all through the stacking", what));
+    end
+  endtask
+
+  task automatic test_saturate();
+    setup_run(32'h0800, 24, 24, 7, 3, template_cone);
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    set_control(1'b1, 1'b1);
+
+    // one bank past full scale, the others onto it or one below
+    saturate_frame(PLAN_SINGLE, 4'b0001, 4'b1110, 5, 4'b0001, "bank 0 alone");
+    saturate_frame(PLAN_SINGLE, 4'b0010, 4'b1100, 21, 4'b0011, "bank 1 alone");
+    saturate_frame(PLAN_SINGLE, 4'b0100, 4'b1000, 51, 4'b0111, "bank 2 alone");
+
+    // clamped sums forwarded one and two cycles on, with readout reads among them
+    saturate_frame(PLAN_CHAINS, 4'b1111, 4'b0000, 0, 4'b1111, "forwarded sums");
+    exact_pass("saturate");
+
+    // a register reset leaves the flags and a clear takes them
+    while (reg_busy)
+      @(negedge reg_clk);
+    @(posedge reg_clk);
+    #3;
+    reg_rst_n = 0;
+    repeat (3) @(posedge reg_clk);
+    #3;
+    reg_rst_n = 1;
+    check_flags(4'b1111, "after a register reset");
+    clear_stack("saturate");
+    check_flags(4'b0000, "after CLEAR_STACK");
+
+    // a core reset alone takes them too
+    saturate_frame(PLAN_SINGLE, 4'b1000, 4'b0111, 5, 4'b1000, "bank 3 alone");
+    core_reset(CORE_RESET_CYCLES);
+    reg_expect(ADDR_STATUS, STATUS_STOPPED, "STATUS after a core reset");
+    reg_expect(ADDR_ID, ID_VALUE, "ID after a core reset");
+    end_run();
+  endtask
+
   // TEST: RESETS
   task automatic check_reset_values_body(input string what);
     reg_expect(ADDR_ID, ID_VALUE, what);
@@ -2296,6 +2699,7 @@ module twine_lis_tb;
     join_none
 
     case (test_name)
+      "saturate": test_saturate();
       "workload": test_workload();
       "hazard": test_hazard();
       "resets": test_resets();
diff --git a/tb/twine_model.sv b/tb/twine_model.sv
index 28ff123..66f8cfc 100644
--- a/tb/twine_model.sv
+++ b/tb/twine_model.sv
@@ -9,6 +9,12 @@ package twine_model;
   localparam int STACK_WORDS = MAP_SIDE * MAP_SIDE;
   localparam int FULL_WEIGHT = 65536;
 
+  // REVISION
+  // The saturating revision clamps every accumulator sum at full scale and flags its bank.
+  localparam bit SATURATING = 1'b1;
+  localparam bit [31:0] REVISION_ID = SATURATING ? 32'h544c_0002 : 32'h544c_0001;
+  localparam bit [31:0] FULL_SCALE = 32'hffff_ffff;
+
   typedef bit [63:0] map_t [64];              // map_t[y][x]
   typedef bit [5:0] template_t [16][16];      // template_t[row][column]
   typedef int score_t [625];                  // score_t[25*dy + dx]
@@ -196,6 +202,32 @@ package twine_model;
     end
   endfunction
 
+  // ACCUMULATION
+  function automatic bit passes_full_scale(input bit [31:0] value, input int weight);
+    bit [32:0] sum;
+    sum = {1'b0, value} + 33'(weight);
+    return sum[32];
+  endfunction
+
+  function automatic bit [31:0] accumulate(input bit [31:0] value, input int weight);
+    if (SATURATING && passes_full_scale(value, weight))
+      return FULL_SCALE;
+    return value + 32'(weight);
+  endfunction
+
+  // Stack word n = 64*v + u lives in bank 2*(v & 1) + (u & 1) at bank word 32*(v >> 1) + (u >> 1).
+  function automatic int bank_of(input int n);
+    return 2 * ((n / MAP_SIDE) & 1) + ((n % MAP_SIDE) & 1);
+  endfunction
+
+  function automatic int bank_word_of(input int n);
+    return 32 * ((n / MAP_SIDE) >> 1) + ((n % MAP_SIDE) >> 1);
+  endfunction
+
+  function automatic int stack_word_at(input int bank, input int word);
+    return MAP_SIDE * (2 * (word / 32) + (bank >> 1)) + 2 * (word % 32) + (bank & 1);
+  endfunction
+
   function automatic void stack_frame(input map_t map, input int shift_x, input int shift_y, inout stack_t acc);
     /*verilator no_inline_task*/
     int word [4];
@@ -205,7 +237,7 @@ package twine_model;
         footprint(n % MAP_SIDE, n / MAP_SIDE, shift_x, shift_y, word, weight);
         for (int i = 0; i < 4; i++)
           if (word[i] >= 0)
-            acc[word[i]] = acc[word[i]] + weight[i];
+            acc[word[i]] = accumulate(acc[word[i]], weight[i]);
       end
   endfunction
 
@@ -313,6 +345,19 @@ package twine_model;
       sum += int'(acc[n]);
     if (sum != FULL_WEIGHT) failures++;
 
+    // full scale
+    if (passes_full_scale(FULL_SCALE - 32'd5, 5) || !passes_full_scale(FULL_SCALE - 32'd5, 6)) failures++;
+    if (passes_full_scale(FULL_SCALE, 0) || !passes_full_scale(FULL_SCALE, 1)) failures++;
+    if (accumulate(FULL_SCALE - 32'd5, 5) != FULL_SCALE || accumulate(32'd7, 9) != 32'd16) failures++;
+    if (accumulate(FULL_SCALE - 32'd5, 6) != (SATURATING ? FULL_SCALE : 32'd0)) failures++;
+    if (accumulate(FULL_SCALE, FULL_WEIGHT) != (SATURATING ? FULL_SCALE : 32'hffff)) failures++;
+
+    // bank mapping
+    if (bank_of(64 * 21 + 6) != 2 || bank_word_of(64 * 21 + 6) != 32 * 10 + 3) failures++;
+    if (bank_of(64 * 63 + 63) != 3 || bank_word_of(64 * 63 + 63) != 1023) failures++;
+    for (int n = 0; n < STACK_WORDS; n += 37)
+      if (stack_word_at(bank_of(n), bank_word_of(n)) != n) failures++;
+
     // register images
     for (int k = 0; k < TEMPLATE_SIDE * TEMPLATE_SIDE; k++)
       coef[k / TEMPLATE_SIDE][k % TEMPLATE_SIDE] = 6'((k % TEMPLATE_SIDE == 4) ? 63 : 0);
