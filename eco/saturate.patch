--- a/rtl/fsc_alu.v
+++ b/rtl/fsc_alu.v
@@ -48,6 +48,7 @@
     wire [63:0] lookup_word;
     wire        forward_match;
     (* keep *) wire [31:0] forward_stamp;
+    wire [31:0] saturated_stamp;
     wire [31:0] elapsed_forward;
     wire [31:0] elapsed;
     wire [31:0] refill;
@@ -67,6 +68,8 @@
     wire        conform;
     wire [31:0] tokens_next;
     wire [63:0] result;
+    wire        saturate;
+    wire [63:0] saturated_result;
     wire        lookup_clock;
     wire        execute_clock;
 
@@ -76,7 +79,8 @@
     // Stamp that the command now in the execute stage will leave. An add
     // carries into the stamp field, so its stamp is summed here from registers.
     assign forward_stamp = t_meter_q ? t_now_q : (t_add_q ? (old_word[31:0] + t_operand_q[31:0]) : (t_mask_write_q ? merged[31:0] : old_word[31:0]));
-    assign elapsed_forward = now - forward_stamp;
+    assign saturated_stamp = forward_stamp | {32{saturate}};
+    assign elapsed_forward = now - saturated_stamp;
 
     // Old word and elapsed time for either way, so that the tag compare only picks one at the end
     assign stored_word[0] = way0_word;
@@ -149,6 +153,13 @@
     // Result select
     assign result = ({64{t_pass_q}} & old_word) | ({64{t_add_q}} & sum) | ({64{t_meter_q}} & {tokens_next, t_now_q}) | ({64{t_mask_write_q}} & merged);
 
+    // Saturate a byte add at all ones, the result and the stamp forwarded to T alike.
+    // A byte add's addend is below 2^54 and the result select then passes the
+    // sum alone, so the add carries out of bit 63 exactly when that bit falls
+    // from one to zero.
+    assign saturate = t_byte_q & old_word[63] & ~result[63];
+    assign saturated_result = result | {64{saturate}};
+
     fsc_clock_gate u_execute_gate (
         .clk         (clk),
         .enable      (execute_load | ~rst_n),
@@ -156,11 +167,11 @@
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
