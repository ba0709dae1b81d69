--- a/rtl/twine_acc_bank.v
+++ b/rtl/twine_acc_bank.v
@@ -19,6 +19,7 @@
   output [31:0] read_data,
   input         zero_write,
   input  [8:0]  zero_addr,
+  input         sat_clear,     // host write of 1 to this bank's flag
   output reg    saturated      // a sum of this bank has been held at full scale
 );
 
@@ -119,6 +120,7 @@
 
   // SATURATION FLAG
   // Every zero write of a stack clear resets the flag, so that it reads 0 once CLEAR_BUSY falls.
+  // A saturation on the edge of a host clear sets the flag, so that it is never lost.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       saturated <= 1'b0;
@@ -126,6 +128,8 @@
       saturated <= 1'b0;
     else if (data_valid && overflow)
       saturated <= 1'b1;
+    else if (sat_clear)
+      saturated <= 1'b0;
   end
 
   // WRITE
--- a/rtl/twine_lis.v
+++ b/rtl/twine_lis.v
@@ -128,6 +128,7 @@
   wire        corr_idle;
   wire        clear_busy;
   wire [3:0]  sat_flags;
+  wire [3:0]  sat_clear;
   wire [15:0] stack_pass;
   wire [15:0] clean_pass;
   wire [31:0] cnt_frames;
@@ -176,6 +177,7 @@
     .corr_idle            (corr_idle),
     .clear_busy           (clear_busy),
     .sat_flags            (sat_flags),
+    .sat_clear            (sat_clear),
     .stack_pass           (stack_pass),
     .clean_pass           (clean_pass),
     .cnt_frames           (cnt_frames),
@@ -528,6 +530,7 @@
     .read_data    (bank_data[31:0]),
     .zero_write   (zero_write),
     .zero_addr    (zero_addr),
+    .sat_clear    (sat_clear[0]),
     .saturated    (sat_flags[0])
   );
 
@@ -548,6 +551,7 @@
     .read_data    (bank_data[63:32]),
     .zero_write   (zero_write),
     .zero_addr    (zero_addr),
+    .sat_clear    (sat_clear[1]),
     .saturated    (sat_flags[1])
   );
 
@@ -568,6 +572,7 @@
     .read_data    (bank_data[95:64]),
     .zero_write   (zero_write),
     .zero_addr    (zero_addr),
+    .sat_clear    (sat_clear[2]),
     .saturated    (sat_flags[2])
   );
 
@@ -588,6 +593,7 @@
     .read_data    (bank_data[127:96]),
     .zero_write   (zero_write),
     .zero_addr    (zero_addr),
+    .sat_clear    (sat_clear[3]),
     .saturated    (sat_flags[3])
   );
 
--- a/rtl/twine_regfile.v
+++ b/rtl/twine_regfile.v
@@ -42,6 +42,7 @@
   input  wire        corr_idle,
   input  wire        clear_busy,
   input  wire [3:0]  sat_flags,
+  output wire [3:0]  sat_clear,
   input  wire [15:0] stack_pass,
   input  wire [15:0] clean_pass,
   input  wire [31:0] cnt_frames,
@@ -85,7 +86,7 @@
   wire [7:0] metal_revision;
 
   twine_metal_revision #(
-    .VALUE (8'h00)
+    .VALUE (8'h01)
   ) u_metal_revision (
     .revision (metal_revision)
   );
@@ -224,6 +225,9 @@
       template_error <= 1'b0;
   end
 
+  // SATURATION FLAG CLEAR
+  assign sat_clear = {4{write_status}} & access_wdata[7:4];
+
   // READ MUX
   reg [31:0] read_value;
 
