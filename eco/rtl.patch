--- a/rtl/twine_acc_bank.v
+++ b/rtl/twine_acc_bank.v
@@ -18,7 +18,8 @@
   output        write_hit,     // the write latched at the next edge is to read_word
   output [31:0] read_data,
   input         zero_write,
-  input  [8:0]  zero_addr
+  input  [8:0]  zero_addr,
+  output reg    saturated      // a sum of this bank has been held at full scale
 );
 
   localparam COLUMN = BANK % 2;
@@ -97,24 +98,40 @@
 
   // ADD
   // One photon ahead on the same word hands its sum straight to the adder.
-  // The carry out is kept for the saturating revision.
-  /* verilator lint_off UNUSEDSIGNAL */
-  reg  [32:0] sum_next;
-  /* verilator lint_on UNUSEDSIGNAL */
+  // The wrapped sum is kept as a net of its own, so that the adder ends there and the
+  // clamp behind it can be changed alone.
   wire [31:0] addend = data_forward ? sum_value : data_value;
+  (* keep *) wire [31:0] sum_wrap;
 
-  always @(*) begin
-    sum_next = {1'b0, addend} + {16'h0000, data_weight};
-  end
+  assign sum_wrap = addend + {15'h0000, data_weight};
+
+  // CLAMP
+  // The weight is below 2^17, so a sum passes full scale exactly when bits 31 to 17 of the
+  // addend are all set and a carry into bit 17 has cleared that bit of the wrapped sum. That bit
+  // is ready half-way along the carry chain, so the clamp does not wait for the top bit.
+  wire addend_top_set = data_forward ? (&sum_value[31:17]) : (&data_value[31:17]);
+  wire overflow = addend_top_set & ~sum_wrap[17];
+  wire [31:0] sum_next = sum_wrap | {32{overflow}};
 
   always @(posedge clk) begin
-    sum_value <= sum_next[31:0];
+    sum_value <= sum_next;
+  end
+
+  // SATURATION FLAG
+  // Every zero write of a stack clear resets the flag, so that it reads 0 once CLEAR_BUSY falls.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      saturated <= 1'b0;
+    else if (zero_write)
+      saturated <= 1'b0;
+    else if (data_valid && overflow)
+      saturated <= 1'b1;
   end
 
   // WRITE
-  // The macro latches the adder output on the same edge as the sum register.
+  // The macro latches the clamped sum on the same edge as the sum register.
   wire [8:0]  write_addr = zero_write ? zero_addr : data_word[8:0];
-  wire [31:0] write_data = sum_next[31:0] & {32{!zero_write}};
+  wire [31:0] write_data = sum_next & {32{!zero_write}};
   wire write_north = zero_write || (data_valid && !data_word[9]);
   wire write_south = zero_write || (data_valid && data_word[9]);
 
--- a/rtl/twine_lis.v
+++ b/rtl/twine_lis.v
@@ -127,6 +127,7 @@
   wire        fe_idle;
   wire        corr_idle;
   wire        clear_busy;
+  wire [3:0]  sat_flags;
   wire [15:0] stack_pass;
   wire [15:0] clean_pass;
   wire [31:0] cnt_frames;
@@ -174,6 +175,7 @@
     .fe_idle              (fe_idle),
     .corr_idle            (corr_idle),
     .clear_busy           (clear_busy),
+    .sat_flags            (sat_flags),
     .stack_pass           (stack_pass),
     .clean_pass           (clean_pass),
     .cnt_frames           (cnt_frames),
@@ -521,7 +523,8 @@
     .write_hit    (write_hit[0]),
     .read_data    (bank_data[31:0]),
     .zero_write   (zero_write),
-    .zero_addr    (zero_addr)
+    .zero_addr    (zero_addr),
+    .saturated    (sat_flags[0])
   );
 
   twine_acc_bank #(
@@ -540,7 +543,8 @@
     .write_hit    (write_hit[1]),
     .read_data    (bank_data[63:32]),
     .zero_write   (zero_write),
-    .zero_addr    (zero_addr)
+    .zero_addr    (zero_addr),
+    .saturated    (sat_flags[1])
   );
 
   twine_acc_bank #(
@@ -559,7 +563,8 @@
     .write_hit    (write_hit[2]),
     .read_data    (bank_data[95:64]),
     .zero_write   (zero_write),
-    .zero_addr    (zero_addr)
+    .zero_addr    (zero_addr),
+    .saturated    (sat_flags[2])
   );
 
   twine_acc_bank #(
@@ -578,7 +583,8 @@
     .write_hit    (write_hit[3]),
     .read_data    (bank_data[127:96]),
     .zero_write   (zero_write),
-    .zero_addr    (zero_addr)
+    .zero_addr    (zero_addr),
+    .saturated    (sat_flags[3])
   );
 
   // READOUT AND STACK STREAM
--- a/rtl/twine_regfile.v
+++ b/rtl/twine_regfile.v
@@ -41,6 +41,7 @@
   input  wire        fe_idle,
   input  wire        corr_idle,
   input  wire        clear_busy,
+  input  wire [3:0]  sat_flags,
   input  wire [15:0] stack_pass,
   input  wire [15:0] clean_pass,
   input  wire [31:0] cnt_frames,
@@ -57,7 +58,7 @@
   input  wire [15:0] last_shift_y
 );
 
-  localparam [31:0] ID_VALUE = 32'h544C0001;
+  localparam [31:0] ID_VALUE = 32'h544C0002;
 
   localparam [9:0] ADDR_ID                = 10'h000;
   localparam [9:0] ADDR_CONTROL           = 10'h001;
@@ -236,6 +237,7 @@
           read_value[0] = stopped;
           read_value[1] = clear_busy;
           read_value[2] = template_error;
+          read_value[7:4] = sat_flags;
         end
         ADDR_PHOTON_THRESHOLD: begin
           read_value[15:0] = cfg_photon_threshold;
