--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/kmr_apply.sv",
     "rtl/kmr_morph.sv",
     "rtl/kmr_blur_adder.sv",
+    "rtl/kmr_blur_snap.sv",
     "rtl/kmr_blur_clamp.sv",
     "rtl/kmr_blur.sv",
     "rtl/kmr_temporal.sv",
--- a/rtl/kmr_csr.sv
+++ b/rtl/kmr_csr.sv
@@ -32,6 +32,7 @@
   output logic [15:0] eps,
   output logic [8:0] w_base,
   output logic [7:0] w_gain,
+  output logic [3:0] snap,
   output logic [8:0] wt,
   output logic clear_request,
   output logic [kmr_pkg::STATUS_WIDTH-1:0] clear_mask
@@ -93,6 +94,7 @@
       eps <= 16'd1024;
       w_base <= 9'd64;
       w_gain <= 8'd32;
+      snap <= 4'd0;
       wt <= 9'd128;
     end else if (write) begin
       case (write_index)
@@ -135,6 +137,9 @@
           if (strobe[2]) begin
             w_gain <= data[23:16];
           end
+          if (strobe[3]) begin
+            snap <= data[27:24];
+          end
         end
         INDEX_TEMPORAL: begin
           if (strobe[0]) begin
@@ -191,6 +196,7 @@
       INDEX_BLUR: begin
         read_data[8:0] = w_base;
         read_data[23:16] = w_gain;
+        read_data[27:24] = snap;
       end
       INDEX_TEMPORAL: begin
         read_data[8:0] = wt;
--- a/rtl/kmr_shadow.sv
+++ b/rtl/kmr_shadow.sv
@@ -10,6 +10,7 @@
   input  logic [15:0] eps,
   input  logic [8:0] w_base,
   input  logic [7:0] w_gain,
+  input  logic [3:0] snap,
   input  logic [8:0] wt,
   output logic blend_q,
   output logic [1:0] shrink_grow_q,
@@ -18,6 +19,7 @@
   output logic [15:0] eps_q,
   output logic [8:0] w_base_q,
   output logic [7:0] w_gain_q,
+  output logic [3:0] snap_q,
   output logic [8:0] wt_q,
   input  logic [kmr_pkg::STATUS_WIDTH-1:0] events,
   input  logic clear_request,
@@ -55,6 +57,7 @@
       eps_q <= 16'd1024;
       w_base_q <= 9'd64;
       w_gain_q <= 8'd32;
+      snap_q <= 4'd0;
       wt_q <= 9'd128;
     end else if (load) begin
       blend_q <= blend;
@@ -64,6 +67,7 @@
       eps_q <= eps;
       w_base_q <= w_base;
       w_gain_q <= w_gain;
+      snap_q <= snap;
       wt_q <= wt_clamped;
     end
   end
--- a/rtl/kmr_top.sv
+++ b/rtl/kmr_top.sv
@@ -86,6 +86,7 @@
   logic [15:0]             csr_eps;
   logic [8:0]              csr_w_base;
   logic [7:0]              csr_w_gain;
+  logic [3:0]              csr_snap;
   logic [8:0]              csr_wt;
   logic                    clear_request;
   logic [STATUS_WIDTH-1:0] clear_mask;
@@ -120,6 +121,7 @@
     .eps            (csr_eps),
     .w_base         (csr_w_base),
     .w_gain         (csr_w_gain),
+    .snap           (csr_snap),
     .wt             (csr_wt),
     .clear_request  (clear_request),
     .clear_mask     (clear_mask)
@@ -135,6 +137,7 @@
   logic [15:0]             eps_q;
   logic [8:0]              w_base_q;
   logic [7:0]              w_gain_q;
+  logic [3:0]              snap_q;
   logic [8:0]              wt_q;
   logic [STATUS_WIDTH-1:0] input_events;
   logic                    underflow;
@@ -158,6 +161,7 @@
     .eps             (csr_eps),
     .w_base          (csr_w_base),
     .w_gain          (csr_w_gain),
+    .snap            (csr_snap),
     .wt              (csr_wt),
     .blend_q         (blend_q),
     .shrink_grow_q   (shrink_grow_q),
@@ -166,6 +170,7 @@
     .eps_q           (eps_q),
     .w_base_q        (w_base_q),
     .w_gain_q        (w_gain_q),
+    .snap_q          (snap_q),
     .wt_q            (wt_q),
     .events          (events),
     .clear_request   (clear_request),
@@ -389,6 +394,7 @@
     .x          (morph_x),
     .w_base     (w_base_q),
     .w_gain     (w_gain_q),
+    .snap       (snap_q),
     .en_out     (blur_en),
     .flags_out  (blur_flags),
     .state      (blur_state),
--- a/rtl/kmr_blur.sv
+++ b/rtl/kmr_blur.sv
@@ -3,6 +3,8 @@
 // evaluates ((256 - w)*s + w*x + 128) >> 8 with its clamp. The product is a
 // radix-4 Booth array on s with the precomputed term as one more row, reduced
 // by two levels of 4:2 compressors and a parallel-prefix adder in its own module.
+// The clip snap compares the carry-save sum beside that adder and joins the
+// clamp's select.
 module kmr_blur (
   input  logic clk,
   input  logic rst_n,
@@ -12,6 +14,7 @@
   input  logic [9:0] x,
   input  logic [8:0] w_base,
   input  logic [7:0] w_gain,
+  input  logic [3:0] snap,
   output logic en_out,
   output logic [kmr_pkg::FLAG_WIDTH-1:0] flags_out,
   output logic [9:0] state,
@@ -206,6 +209,8 @@
   logic [SUM_WIDTH-1:0] total;
   logic [9:0] state_d;
   logic [FLAG_WIDTH-1:0] flags_state_q;
+  logic snap_low;
+  logic snap_high;
 
   kmr_blur_adder #(
     .WIDTH (SUM_WIDTH)
@@ -215,10 +220,20 @@
     .total (total)
   );
 
+  kmr_blur_snap u_snap (
+    .field (snap),
+    .sum   (loop_sum),
+    .carry (loop_carry),
+    .low   (snap_low),
+    .high  (snap_high)
+  );
+
   kmr_blur_clamp u_clamp (
-    .overflow (total[SUM_WIDTH-1]),
-    .value    (total[17:8]),
-    .state    (state_d)
+    .overflow  (total[SUM_WIDTH-1]),
+    .snap_low  (snap_low),
+    .snap_high (snap_high),
+    .value     (total[17:8]),
+    .state     (state_d)
   );
 
   always_ff @(posedge state_clk) begin
--- /dev/null
+++ b/rtl/kmr_blur_snap.sv
@@ -0,0 +1,50 @@
+// Clip-snap comparisons of the new blur state, made on the loop's carry-save
+// sum so that they run beside the final adder. The new state X is bits 18:8 of
+// sum + carry, so it is the upper halves' sum plus the carry out of the low
+// byte. Each comparison adds a threshold word to the upper halves through one
+// row of full adders and forms only the sign of the result, with the low
+// byte's carry entering last. Bit 10 of X is zero for every reachable state,
+// so 11 bits hold both differences.
+module kmr_blur_snap (
+  input  logic [3:0] field,
+  input  logic [18:0] sum,
+  input  logic [18:0] carry,
+  output logic low,
+  output logic high
+);
+
+  // carry out of the low byte
+  logic [8:0] low_byte;
+  logic byte_carry;
+
+  assign low_byte = {1'b0, sum[7:0]} + {1'b0, carry[7:0]};
+  assign byte_carry = low_byte[8];
+
+  // Threshold words, wired from the field (D = 4 * field). X - (D + 1) is
+  // X + ~D, and X - (1023 - D) is X + D + 1025, both modulo 2^11.
+  logic [10:0] low_word;
+  logic [10:0] high_word;
+
+  assign low_word = {5'b11111, ~field, 2'b11};
+  assign high_word = {5'b10000, field, 2'b01};
+
+  // sign of upper + word + byte carry
+  function automatic logic negative(
+    input logic [10:0] a,
+    input logic [10:0] b,
+    input logic [10:0] word,
+    input logic carry_in
+  );
+    logic [10:0] parity;
+    logic [10:0] majority;
+    logic [11:0] total;
+    parity = a ^ b ^ word;
+    majority = (a & b) | (a & word) | (b & word);
+    total = {1'b0, parity} + {majority, 1'b0} + {11'b0, carry_in};
+    return total[10];
+  endfunction
+
+  assign low = negative(sum[18:8], carry[18:8], low_word, byte_carry);
+  assign high = !negative(sum[18:8], carry[18:8], high_word, byte_carry);
+
+endmodule
--- a/rtl/kmr_blur_clamp.sv
+++ b/rtl/kmr_blur_clamp.sv
@@ -1,10 +1,12 @@
-// Saturation of the new blur state
+// Saturation and clip snap of the new blur state
 module kmr_blur_clamp (
   input  logic       overflow,
+  input  logic       snap_low,
+  input  logic       snap_high,
   input  logic [9:0] value,
   output logic [9:0] state
 );
 
-  assign state = overflow ? 10'd1023 : value;
+  assign state = snap_low ? 10'd0 : (overflow | snap_high) ? 10'd1023 : value;
 
 endmodule
--- a/rtl/kmr_blur_plain.sv
+++ b/rtl/kmr_blur_plain.sv
@@ -1,7 +1,8 @@
 // Edge-aware recursive blur along the line, plain form of the recursion.
 // The gradient stage forms |x(c) - x(c-1)| times the gain, the weight stage
 // forms w, and the state stage runs s + ((w*(x - s) + 128) >>> 8) with its
-// clamp. This version is the reference for the equivalence proof of kmr_blur.
+// clamp and clip snap. This version is the reference for the equivalence
+// proof of kmr_blur.
 module kmr_blur_plain (
   input  logic clk,
   input  logic rst_n,
@@ -11,6 +12,7 @@
   input  logic [9:0] x,
   input  logic [8:0] w_base,
   input  logic [7:0] w_gain,
+  input  logic [3:0] snap,
   output logic en_out,
   output logic [kmr_pkg::FLAG_WIDTH-1:0] flags_out,
   output logic [9:0] state,
@@ -120,6 +122,8 @@
   logic signed [19:0] product;
   logic signed [11:0] correction;
   logic signed [12:0] update;
+  logic [9:0] clamped;
+  logic [9:0] distance;
   logic [9:0] state_d;
   logic [FLAG_WIDTH-1:0] flags_state_q;
 
@@ -130,11 +134,24 @@
 
   always_comb begin
     if (update < 0) begin
-      state_d = '0;
+      clamped = '0;
     end else if (update > 13'sd1023) begin
+      clamped = 10'd1023;
+    end else begin
+      clamped = update[9:0];
+    end
+  end
+
+  // clip snap, four codes a step
+  assign distance = {4'b0, snap, 2'b00};
+
+  always_comb begin
+    if (clamped <= distance) begin
+      state_d = '0;
+    end else if (clamped >= 10'd1023 - distance) begin
       state_d = 10'd1023;
     end else begin
-      state_d = update[9:0];
+      state_d = clamped;
     end
   end
 
