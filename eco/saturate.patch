--- a/rtl/fsc_alu.v
+++ b/rtl/fsc_alu.v
@@ -72,6 +72,8 @@
     wire        conform;
     wire [31:0] tokens_next;
     wire [63:0] result;
+    wire        saturate;
+    wire [63:0] saturated_result;
     wire        lookup_clock;
     wire        execute_clock;
 
@@ -110,12 +112,12 @@
     assign elapsed = lookup_way ? way_elapsed[1] : way_elapsed[0];
 
     // Meter refill and burst margin, ahead of the loop
-    assign refill = elapsed >> lookup_operand[51:48];
+    // A lookup that takes a saturated word from the execute stage reads its
+    // stamp as all ones, whose elapsed time is now + 1. That refill is chosen
+    // after the shift, so that the saturation flag comes late.
+    assign refill = (forward_hit & saturate) ? refill_after_saturation : (elapsed >> lookup_operand[51:48]);
 
-    // Refill from a stamp of all ones, whose elapsed time is now + 1. This
-    // revision reads it nowhere; it is kept as a net for the saturating
-    // revision, which chooses it for a lookup that takes a saturated word
-    // from the execute stage, so that the choice comes after the shift.
+    // Refill from a stamp of all ones
     assign refill_after_saturation = (now + 32'd1) >> lookup_operand[51:48];
     assign burst_left = {1'b0, lookup_operand[47:16]} - {17'd0, lookup_operand[15:0]};
 
@@ -145,8 +147,8 @@
 
     // Add and byte add
     assign addend = t_byte_q ? {10'd0, t_operand_q} : {{10{t_operand_q[53]}}, t_operand_q};
-    // The carry out of bit 63 is kept as a net for the saturating revision,
-    // built beside the sum; this revision reads it nowhere.
+    // The carry out of bit 63, built beside the sum, flags a byte add that
+    // saturates.
     assign {add_carry, sum} = {1'b0, old_word} + {1'b0, addend};
 
     // Masked write
@@ -171,6 +173,11 @@
     // Result select
     assign result = ({64{t_pass_q}} & old_word) | ({64{t_add_q}} & sum) | ({64{t_meter_q}} & {tokens_next, stamp_sum}) | ({64{t_mask_write_q}} & merged);
 
+    // Saturate a byte add at all ones where its 64-bit sum carries out. A
+    // byte add's addend is below 2^54, so the carry is the overflow.
+    assign saturate = t_byte_q & add_carry;
+    assign saturated_result = result | {64{saturate}};
+
     fsc_clock_gate u_execute_gate (
         .clk         (clk),
         .enable      (execute_load | ~rst_n),
@@ -178,11 +185,11 @@
         .gated_clk   (execute_clock)
     );
 
-    // Overflow stays low in this revision but is carried as a real register
+    // Overflow flags a saturated byte add
     always @(posedge execute_clock) begin
-        fwd_word_q <= result;
+        fwd_word_q <= saturated_result;
         result_conform_q <= t_meter_q & conform;
-        result_overflow_q <= 1'b0;
+        result_overflow_q <= saturate;
     end
 
 endmodule
