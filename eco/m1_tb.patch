--- a/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
+++ b/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
@@ -5,6 +5,11 @@
   bit [31:0]   value;
 endpackage
 
+package twine_sram_watch;
+  int unsigned data_writes;     // nonzero words latched for a write, in every macro of this type
+  int unsigned full_writes;     // of which at full scale
+endpackage
+
 module sky130_sram_2kbyte_1rw1r_32x512_8 (
   input         clk0,
   input         csb0,
@@ -73,6 +78,17 @@
   always @(twine_sram_preload::requests)
     mem[twine_sram_preload::address] = twine_sram_preload::value;
 
+  // BENCH WATCH
+  // A bench finds the edge of each latched write from these counts, again without a path
+  // into the design.
+  always @(posedge clk0)
+    if (!csb0 && !web0 && wmask0 == 4'hf) begin
+      if (din0 != 32'd0)
+        twine_sram_watch::data_writes++;
+      if (din0 == 32'hffff_ffff)
+        twine_sram_watch::full_writes++;
+    end
+
   always @(negedge clk1) begin
     if (!csb1_q) begin
       if (!csb0_q && !web0_q && addr0_q == addr1_q)
--- a/tb/twine_lis_tb.sv
+++ b/tb/twine_lis_tb.sv
@@ -555,6 +555,7 @@
   bit [3:0]  flags_expected;         // saturation flags that the stacked frames set
   bit [3:0]  flags_clearing;         // flags that may still read 1 until CLEAR_BUSY falls
   bit [3:0]  overflow_banks;         // banks with an update past full scale, in either revision
+  bit [31:0] clear_status_write;     // written to STATUS in the next stack clear
 
   function automatic void chain_reset();
     for (int n = 0; n < STACK_WORDS; n++) begin
@@ -1141,6 +1142,13 @@
     read_status(value);
     if ((value & STATUS_CLEAR_BUSY) == 0)
       fail($sformatf("%s: CLEAR_BUSY low right after CLEAR_STACK", what));
+    if (clear_status_write != 0) begin
+      reg_write(ADDR_STATUS, clear_status_write);
+      clear_status_write = 0;
+      read_status(value);
+      if ((value & STATUS_CLEAR_BUSY) == 0)
+        fail($sformatf("%s: CLEAR_BUSY fell before a STATUS write had ended", what));
+    end
 
     // A second clear 300 cycles in must be ignored, so the first still ends near 512 cycles.
     if (clear_twice) begin
@@ -1455,6 +1463,7 @@
   // along a row meets every word twice on consecutive cycles.
   localparam int PLAN_SINGLE = 0;
   localparam int PLAN_CHAINS = 1;
+  localparam int PLAN_ONE = 2;            // the first photon of PLAN_SINGLE alone
   localparam int PLAN_ROW = 19;
   localparam int PLAN_TRIES = 30;
 
@@ -1626,9 +1635,9 @@
       plan_policy[a] = LOAD_NONE;
 
     placed = 1;
-    if (kind == PLAN_SINGLE) begin
+    if (kind != PLAN_CHAINS) begin
       // Photon j has one pixel in each bank, each at an address of its own.
-      for (int j = 0; j < 3; j++) begin
+      for (int j = 0; j < (kind == PLAN_ONE ? 1 : 3); j++) begin
         u0 = column + 4 * j;
         placed &= plan_place(u0 - plan_shift_u, PLAN_ROW - plan_shift_v);
         for (int i = 0; i < 4; i++) begin
@@ -1677,7 +1686,7 @@
       if (kind == PLAN_CHAINS && (cover_forward1[b] == 0 || cover_forward2[b] == 0))
         return 0;
     end
-    return kind == PLAN_SINGLE || cover_exact_then_over > 0;
+    return kind != PLAN_CHAINS || cover_exact_then_over > 0;
   endfunction
 
   function automatic void chain_append(input int n, input bit [31:0] value);
@@ -1836,6 +1845,335 @@
     end_run();
   endtask
 
+  // TEST: SATURATION FLAGS CLEARED BY THE HOST
+  // Core edges are numbered by the value of core_cycle after the edge.
+
+  // REGISTER TIMING MONITOR
+  // Notes the first core_clk edge after each reg_clk edge, and after the reg_clk edge that
+  // takes each request.
+  int  reg_edge_count;
+  bit  reg_edge_pending;
+  int  mapped_reg_edge;
+  int  mapped_core_edge;            // first core_clk edge after mapped_reg_edge
+  bit  request_seen;
+  bit  take_pending;
+  int  take_count;
+  int  take_reg_edge;               // reg_clk edge that took the latest request
+  int  take_core_edge;              // first core_clk edge after it
+  int  port_idle_edges;
+  int  take_idle_edges;             // reg_clk edges without request or acknowledge before it
+
+  always @(posedge reg_clk) begin
+    reg_edge_count++;
+    reg_edge_pending = 1;
+    if (reg_req && !request_seen) begin
+      take_pending = 1;
+      take_reg_edge = reg_edge_count;
+      take_idle_edges = port_idle_edges;
+    end
+    request_seen = reg_req;
+    port_idle_edges = (reg_req || reg_ack) ? 0 : port_idle_edges + 1;
+  end
+
+  always @(posedge core_clk) begin
+    if (reg_edge_pending) begin
+      reg_edge_pending = 0;
+      mapped_reg_edge = reg_edge_count;
+      mapped_core_edge = core_cycle + 1;
+    end
+    if (take_pending) begin
+      take_pending = 0;
+      take_core_edge = core_cycle + 1;
+      take_count++;
+    end
+  end
+
+  // ACCUMULATOR WRITE MONITOR
+  // A photon writes a nonzero word into each bank on one edge, and the score SRAM, the
+  // other macro of this type, one word at a time, so an edge with two or more is a photon's.
+  int unsigned data_seen;
+  int unsigned full_seen;
+  int     photon_edge;               // latest core edge with a photon's writes
+  int     photon_run;                // consecutive such edges up to it
+  int     full_edge;                 // latest core edge that latched a word at full scale
+  int     full_words;                // such words since the bench last set this to 0
+
+  always @(negedge core_clk) begin
+    if (twine_sram_watch::data_writes - data_seen >= 2) begin
+      photon_run = photon_edge == core_cycle - 1 ? photon_run + 1 : 1;
+      photon_edge = core_cycle;
+    end
+    data_seen = twine_sram_watch::data_writes;
+    if (twine_sram_watch::full_writes != full_seen) begin
+      full_words += int'(twine_sram_watch::full_writes - full_seen);
+      full_edge = core_cycle;
+      full_seen = twine_sram_watch::full_writes;
+    end
+  end
+
+  task automatic expect_flags(input bit [3:0] flags, input string what);
+    bit [31:0] value;
+    flags_expected = flags;
+    read_status(value);
+    if (value[7:4] !== flags)
+      fail($sformatf("%s: STATUS %h, expected saturation flags %b", what, value, flags));
+  endtask
+
+  task automatic write_status(input bit [31:0] data, input bit [3:0] flags, input string what);
+    reg_write(ADDR_STATUS, data);
+    expect_flags(flags, what);
+  endtask
+
+  // ACCESS EDGE CALIBRATION
+  // CLEAR_STACK holds the extractor on the edge that carries out the command, and a photon
+  // is written four edges after the extractor registers it. In a stream of one photon a
+  // cycle the last photon write is therefore three edges after that edge, which gives the
+  // delay from the first core_clk edge after the taking reg_clk edge to the access.
+  int access_delay;
+
+  task automatic calibrate_access();
+    decision_t star;
+    longint photons_low;
+    int takes;
+    int command_edge;
+    int start;
+    bit found;
+    found = 0;
+    for (int attempt = 0; attempt < 20 && !found; attempt++) begin
+      make_star_frame(0, 0, 0, 1'b1);
+      found = frame_decision.shift_x[7:0] != 0 && frame_decision.shift_y[7:0] != 0;
+    end
+    if (!found) begin
+      fail("bench: no star frame with a fractional shift for the calibration");
+      return;
+    end
+    star = frame_decision;
+
+    // rows 6 to 21 lie above the tile and, after any star shift, inside the grid
+    for (int k = 0; k < 16 * 48; k++)
+      frame_map[6 + k / 48][8 + k % 48] = 1'b1;
+    judge();
+    if (frame_decision != star)
+      fail("bench: the calibration block moved the decision");
+    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
+    photons_low = expect_photons_low;
+    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
+    expect_photons_low = photons_low;
+
+    start = core_cycle;
+    while (photon_run < 64) begin
+      @(negedge core_clk);
+      if (core_cycle - start > 20000) begin
+        fail("calibration: no stream of photon writes");
+        return;
+      end
+    end
+    takes = take_count;
+    fork
+      clear_stack("calibration");
+      begin
+        wait (take_count != takes);
+        command_edge = take_core_edge;
+        if (take_idle_edges < 4)
+          fail("bench: the calibration command followed another access too closely");
+      end
+    join
+    access_delay = photon_edge - 3 - command_edge;
+    note($sformatf("calibration: CLEAR_STACK request at core edge %0d, photon writes ran %0d edges to edge %0d, so an access comes %0d edges after its request",
+                   command_edge, photon_run, photon_edge, access_delay));
+    if (photon_run < 64 || photon_run > 700)
+      fail($sformatf("calibration: photon writes ran %0d edges, so the clear did not cut a steady stream", photon_run));
+    if (access_delay < 1 || access_delay > 8)
+      fail($sformatf("calibration: an access %0d edges after its request", access_delay));
+    wait_quiet("calibration");
+  endtask
+
+  // SAME-EDGE SWEEP
+  // One planned frame, sent again and again, clamps one word of SWEEP_BANK a fixed number
+  // of edges after its first pixel, which the first run measures. Each later run aims the
+  // STATUS write that clears the flag at an offset from the clamped write, through the
+  // edge of the first pixel and the reg_clk edge of the request. The offset is then taken
+  // from what was seen: the clamped write's edge in the SRAM models, and the access edge
+  // from the request's reg_clk edge and the calibration. After a write before or on the
+  // clamped write's edge the flag must read 1, and after a later one 0. The two clocks
+  // drift by a core edge now and then, which moves a write one edge off its aim, so an
+  // offset that was missed is tried again.
+  localparam int SWEEP_BANK = 1;
+  localparam int SWEEP_COLUMN = 21;
+  localparam int SWEEP_RUNS = 9;
+
+  task automatic sweep_same_edge();
+    bit [3:0] over;
+    bit [31:0] value;
+    bit planned_well;
+    bit expected;
+    real ratio;
+    int edges_per_reg;
+    int tag;
+    int lead;
+    int target;
+    int first;
+    int access;
+    int reg_target;
+    int offset;
+    int covered [5];
+    over = 4'b0001 << SWEEP_BANK;
+    ratio = reg_period / core_period;
+    edges_per_reg = int'(ratio);
+    if (ratio - real'(edges_per_reg) > 0.001 || ratio - real'(edges_per_reg) < -0.001) begin
+      fail("bench: the sweep needs reg_clk at a whole number of core_clk periods");
+      return;
+    end
+    planned_well = 0;
+    for (int attempt = 0; attempt < PLAN_TRIES && !planned_well; attempt++) begin
+      make_star_frame(0, 0, 0, 1'b1);
+      planned_well = plan_frame(PLAN_ONE, over, 4'b0000, SWEEP_COLUMN);
+    end
+    if (!planned_well) begin
+      fail("bench: no frame met the sweep plan");
+      return;
+    end
+    judge();
+    to_pixels(frame_map, random_state, shadow_photon_threshold, staging);
+    for (int i = 0; i < 5; i++)
+      covered[i] = 0;
+
+    // first run, with the write well after the update
+    preload_plan();
+    full_words = 0;
+    tag = tags_queued;
+    queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
+    wait_quiet("sweep");
+    lead = full_edge - first_pixel_cycle[tag];
+    note($sformatf("sweep: the clamped write comes %0d edges after the first pixel", lead));
+    if (full_words != 1)
+      fail($sformatf("bench: the sweep frame wrote %0d words at full scale", full_words));
+    expect_flags(over, "sweep, first run");
+    write_status(32'h10 << SWEEP_BANK, 4'b0000, "sweep, first run cleared");
+
+    for (int run = 0; run < SWEEP_RUNS; run++) begin
+      target = 3;
+      for (int i = 4; i >= 0; i--)
+        if (covered[i] == 0)
+          target = i - 2;
+      if (target == 3)
+        break;
+      plan_simulate(1'b1);
+      if (plan_over_banks != over)
+        fail($sformatf("bench: the sweep frame now clamps banks %b", plan_over_banks));
+      preload_plan();
+      full_words = 0;
+
+      // first pixel on an edge that a request can reach at the offset
+      while (port_idle_edges < 8)
+        @(negedge reg_clk);
+      do begin
+        @(posedge core_clk);
+        #1;
+        first = core_cycle + 1;
+        access = first + lead + target;
+      end while ((access - access_delay - mapped_core_edge) % edges_per_reg != 0);
+      tag = tags_queued;
+      queue_frame(FATE_DECIDED, FRAME_PIXELS, FRAME_IDLE, 0);
+      wait_pixel(tag, 1);
+      if (first_pixel_cycle[tag] != first)
+        fail($sformatf("bench: the sweep frame started on edge %0d, not %0d", first_pixel_cycle[tag], first));
+
+      // The request rises on the falling edge before reg_target, which is chosen again
+      // from the latest edges seen.
+      do begin
+        @(negedge reg_clk);
+        reg_target = mapped_reg_edge + (access - access_delay - mapped_core_edge + edges_per_reg / 2) / edges_per_reg;
+      end while (reg_edge_count < reg_target - 2);
+      reg_write(ADDR_STATUS, 32'h10 << SWEEP_BANK);
+      if (take_reg_edge != reg_target || take_idle_edges < 4)
+        fail($sformatf("bench: the sweep write was taken on reg_clk edge %0d after %0d idle edges, aimed at %0d",
+                       take_reg_edge, take_idle_edges, reg_target));
+      access = take_core_edge + access_delay;
+      wait_quiet("sweep");
+      if (full_words != 1) begin
+        fail($sformatf("bench: the sweep frame wrote %0d words at full scale", full_words));
+        continue;
+      end
+
+      offset = access - full_edge;
+      expected = offset <= 0;
+      flags_expected[SWEEP_BANK] = expected;
+      read_status(value);
+      note($sformatf("sweep: STATUS write on core edge %0d, clamped write on %0d, offset %0d (aimed %0d), STATUS %h",
+                     access, full_edge, offset, target, value));
+      if (value[7:4] !== flags_expected)
+        fail($sformatf("STATUS write %0d edges after a saturating update of bank %0d left STATUS %h, expected flags %b",
+                       offset, SWEEP_BANK, value, flags_expected));
+      if (offset >= -2 && offset <= 2)
+        covered[offset + 2]++;
+      if (full_edge - first_pixel_cycle[tag] != lead) begin
+        note($sformatf("sweep: the clamped write came %0d edges after the first pixel", full_edge - first_pixel_cycle[tag]));
+        lead = full_edge - first_pixel_cycle[tag];
+      end
+    end
+
+    if (covered[1] == 0 || covered[2] == 0 || covered[3] == 0)
+      fail($sformatf("sweep: writes one edge before, on and one edge after the update came %0d, %0d and %0d times",
+                     covered[1], covered[2], covered[3]));
+    write_status(32'h10 << SWEEP_BANK, 4'b0000, "after the sweep");
+  endtask
+
+  task automatic test_sat_clear();
+    setup_run(32'h0800, 24, 24, 7, 3, template_cone);
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    set_control(1'b1, 1'b0);
+    calibrate_access();
+    sweep_same_edge();
+
+    // each bank alone
+    saturate_frame(PLAN_SINGLE, 4'b0001, 4'b0000, 5, 4'b0001, "bank 0 alone");
+    write_status(32'h0000_0010, 4'b0000, "bank 0 cleared");
+    saturate_frame(PLAN_SINGLE, 4'b0010, 4'b0000, 29, 4'b0010, "bank 1 alone");
+    write_status(32'h0000_0020, 4'b0000, "bank 1 cleared");
+    saturate_frame(PLAN_SINGLE, 4'b0100, 4'b0000, 41, 4'b0100, "bank 2 alone");
+    write_status(32'h0000_0040, 4'b0000, "bank 2 cleared");
+    saturate_frame(PLAN_SINGLE, 4'b1000, 4'b0000, 51, 4'b1000, "bank 3 alone");
+    write_status(32'h0000_0080, 4'b0000, "bank 3 cleared");
+
+    // single flags among set ones
+    saturate_frame(PLAN_SINGLE, 4'b1111, 4'b0000, 13, 4'b1111, "all banks");
+    write_status(32'h0000_0010, 4'b1110, "flag 0 written 1");
+    write_status(32'hffff_ff0f, 4'b1110, "flags written 0");
+    write_status(32'h0000_0050, 4'b1010, "flags 0 and 2 written 1");
+
+    // a register reset alone keeps them, and the first access after it clears one
+    while (reg_busy)
+      @(negedge reg_clk);
+    @(posedge reg_clk);
+    #3;
+    reg_rst_n = 0;
+    repeat (3) @(posedge reg_clk);
+    #3;
+    reg_rst_n = 1;
+    write_status(32'h0000_0020, 4'b1000, "first access after a register reset");
+    write_status(32'h0000_0080, 4'b0000, "flag 3 written 1");
+
+    // all four in one write
+    saturate_frame(PLAN_SINGLE, 4'b1111, 4'b0000, 37, 4'b1111, "all banks again");
+    write_status(32'h0000_00f0, 4'b0000, "all flags written 1");
+    write_status(32'h0000_00f0, 4'b0000, "all flags written 1 while clear");
+    exact_pass("sat_clear");
+
+    // written during a stack clear, which clears them all
+    saturate_frame(PLAN_SINGLE, 4'b1111, 4'b0000, 45, 4'b1111, "all banks before a stack clear");
+    clear_status_write = 32'h0000_0030;
+    clear_stack("flags written during a stack clear");
+
+    // a core reset clears them, and the first access after it finds them clear
+    saturate_frame(PLAN_SINGLE, 4'b0110, 4'b0000, 9, 4'b0110, "banks 1 and 2");
+    core_reset(CORE_RESET_CYCLES);
+    reg_write(ADDR_STATUS, 32'h0000_00f4);
+    reg_expect(ADDR_STATUS, STATUS_STOPPED, "first access after a core reset");
+    reg_expect(ADDR_ID, ID_VALUE, "ID after a core reset");
+    end_run();
+  endtask
+
   // TEST: RESETS
   task automatic check_reset_values_body(input string what);
     reg_expect(ADDR_ID, ID_VALUE, what);
@@ -2662,6 +3000,25 @@
     frames_accepted = 0;
     photons_accepted = 0;
     random_state = 32'h2545_f491;
+    reg_edge_count = 0;
+    reg_edge_pending = 0;
+    mapped_reg_edge = 0;
+    mapped_core_edge = 0;
+    request_seen = 0;
+    take_pending = 0;
+    take_count = 0;
+    take_reg_edge = 0;
+    take_core_edge = 0;
+    port_idle_edges = 0;
+    take_idle_edges = 0;
+    data_seen = twine_sram_watch::data_writes;
+    full_seen = twine_sram_watch::full_writes;
+    photon_edge = -2;
+    photon_run = 0;
+    full_edge = 0;
+    full_words = 0;
+    access_delay = 0;
+    clear_status_write = 0;
     wide_stars = 0;
     shadow_defaults();
     after_core_reset();
@@ -2700,6 +3057,7 @@
 
     case (test_name)
       "saturate": test_saturate();
+      "sat_clear": test_sat_clear();
       "workload": test_workload();
       "hazard": test_hazard();
       "resets": test_resets();
--- a/tb/twine_model.sv
+++ b/tb/twine_model.sv
@@ -11,8 +11,10 @@
 
   // REVISION
   // The saturating revision clamps every accumulator sum at full scale and flags its bank.
+  // Its metal revision 1 lets the host clear the flags.
   localparam bit SATURATING = 1'b1;
-  localparam bit [31:0] REVISION_ID = SATURATING ? 32'h544c_0002 : 32'h544c_0001;
+  localparam bit [7:0] METAL_REVISION = 8'd1;
+  localparam bit [31:0] REVISION_ID = {16'h544c, METAL_REVISION, SATURATING ? 8'h02 : 8'h01};
   localparam bit [31:0] FULL_SCALE = 32'hffff_ffff;
 
   typedef bit [63:0] map_t [64];              // map_t[y][x]
