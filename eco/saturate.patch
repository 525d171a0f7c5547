--- a/rtl/fsc_alu.v
+++ b/rtl/fsc_alu.v
@@ -55,6 +55,8 @@
     wire [63:0] old_word;
     wire [63:0] addend;
     wire [63:0] sum;
+    wire        saturate;
+    wire [63:0] add_word;
     wire [63:0] merged;
     wire [31:0] tokens;
     wire [31:0] burst;
@@ -74,8 +76,9 @@
     genvar byte_index;
 
     // Stamp that the command now in the execute stage will leave. An add
-    // carries into the stamp field, so its stamp is summed here from registers.
-    assign forward_stamp = t_meter_q ? t_now_q : (t_add_q ? (old_word[31:0] + t_operand_q[31:0]) : (t_mask_write_q ? merged[31:0] : old_word[31:0]));
+    // carries into the stamp field, so its stamp is summed here from registers,
+    // and a saturated byte add sets it to all ones.
+    assign forward_stamp = t_meter_q ? t_now_q : (t_add_q ? ((old_word[31:0] + t_operand_q[31:0]) | {32{saturate}}) : (t_mask_write_q ? merged[31:0] : old_word[31:0]));
     assign elapsed_forward = now - forward_stamp;
 
     // Old word and elapsed time for either way, so that the tag compare only picks one at the end
@@ -123,9 +126,13 @@
     // Forward the result of the command one ahead
     assign old_word = t_forward_q ? fwd_word_q : t_word_q;
 
-    // Add and byte add
+    // Add, and byte add saturating at all ones
+    // A byte add's addend is below 2^54, so it carries out of bit 63 exactly
+    // when bit 63 falls from one to zero.
     assign addend = t_byte_q ? {10'd0, t_operand_q} : {{10{t_operand_q[53]}}, t_operand_q};
     assign sum = old_word + addend;
+    assign saturate = t_byte_q & old_word[63] & ~sum[63];
+    assign add_word = sum | {64{saturate}};
 
     // Masked write
     generate
@@ -147,7 +154,7 @@
     assign tokens_next = over ? (t_burst_covers_q ? t_burst_left_q : burst) : (fits ? after_length[31:0] : level);
 
     // Result select
-    assign result = ({64{t_pass_q}} & old_word) | ({64{t_add_q}} & sum) | ({64{t_meter_q}} & {tokens_next, t_now_q}) | ({64{t_mask_write_q}} & merged);
+    assign result = ({64{t_pass_q}} & old_word) | ({64{t_add_q}} & add_word) | ({64{t_meter_q}} & {tokens_next, t_now_q}) | ({64{t_mask_write_q}} & merged);
 
     fsc_clock_gate u_execute_gate (
         .clk         (clk),
@@ -156,11 +163,11 @@
         .gated_clk   (execute_clock)
     );
 
-    // Overflow stays low in this revision but is carried as a real register
+    // Overflow flags a saturated byte add
     always @(posedge execute_clock) begin
         fwd_word_q <= result;
         result_conform_q <= t_meter_q & conform;
-        result_overflow_q <= 1'b0;
+        result_overflow_q <= saturate;
     end
 
 endmodule
