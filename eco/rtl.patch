--- a/rtl/hacc_regs.sv
+++ b/rtl/hacc_regs.sv
@@ -167,6 +167,7 @@
   localparam logic [15:0] ADDR_T_HI         = 16'h000A;
   localparam logic [15:0] ADDR_T_MAX        = 16'h000B;
   localparam logic [15:0] ADDR_DROP_TIME    = 16'h0010;
+  localparam logic [15:0] ADDR_DROP_TIME_RC = 16'h0018;
   localparam logic [15:0] ADDR_WALK         = 16'h0020;
   localparam logic [15:0] ADDR_TBL_LO       = 16'h0100;
   localparam logic [15:0] ADDR_TBL_HI       = 16'h0101;
@@ -371,6 +372,8 @@
   // carry back in, and a carry out of the upper half saturates the count.
   logic        select_walk;
   logic        select_counter;
+  logic        select_alias;
+  logic        read_clear;
   logic [19:0] events;
   logic [14:0] increment;
   logic [79:0] count_low;
@@ -380,11 +383,17 @@
 
   assign events = {hit_out, drop_word, drop_slot, drop_channel, drop_time};
 
+  // An alias read returns the count and leaves only the increment of its
+  // own cycle, so no event is lost between the read and the clear.
+  assign read_clear = (state == EXECUTE) && !access_we && select_alias;
+
   for (genvar c = 0; c < 5; c++) begin : g_counter
     logic        clear;
+    logic        restart;
     logic [16:0] low_sum;
 
     assign clear   = write_strobe && select_counter && (access_addr[2:0] == 3'(c));
+    assign restart = read_clear && (access_addr[2:0] == 3'(c));
     assign low_sum = {1'b0, count_low[16*c +: 16]} + 17'(increment[3*c +: 3]);
 
     always_ff @(posedge clk) begin
@@ -401,6 +410,11 @@
         count_high[16*c +: 16] <= '0;
         count_carry[c]         <= 1'b0;
         count_full[c]          <= 1'b0;
+      end else if (restart) begin
+        count_low[16*c +: 16]  <= 16'(increment[3*c +: 3]);
+        count_high[16*c +: 16] <= '0;
+        count_carry[c]         <= 1'b0;
+        count_full[c]          <= 1'b0;
       end else if (!count_full[c]) begin
         count_low[16*c +: 16]  <= low_sum[15:0];
         count_carry[c]         <= low_sum[16];
@@ -425,6 +439,7 @@
 
   assign select_walk    = access_addr[15:5] == ADDR_WALK[15:5];
   assign select_counter = (access_addr[15:3] == ADDR_DROP_TIME[15:3]) && (access_addr[2:0] <= 3'd4);
+  assign select_alias   = (access_addr[15:3] == ADDR_DROP_TIME_RC[15:3]) && (access_addr[2:0] <= 3'd4);
   assign counter_index  = access_addr[2:0];
 
   // Counter read
@@ -450,7 +465,7 @@
     read_value = '0;
     if (select_walk) begin
       read_value = walk_table[32*access_addr[4:0] +: 32];
-    end else if (select_counter) begin
+    end else if (select_counter || select_alias) begin
       read_value = counter_value;
     end else begin
       case (access_addr)
