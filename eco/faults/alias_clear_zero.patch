deliberate test bug: an alias read clears the count to zero and loses
the increment of its own cycle

--- a/build/eco1/src/rtl/hacc_regs.sv
+++ b/build/eco1/src/rtl/hacc_regs.sv
@@ -411,7 +411,7 @@
         count_carry[c]         <= 1'b0;
         count_full[c]          <= 1'b0;
       end else if (restart) begin
-        count_low[16*c +: 16]  <= 16'(increment[3*c +: 3]);
+        count_low[16*c +: 16]  <= '0;
         count_high[16*c +: 16] <= '0;
         count_carry[c]         <= 1'b0;
         count_full[c]          <= 1'b0;
