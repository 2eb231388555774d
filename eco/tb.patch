--- a/tb/hacc_tb.sv
+++ b/tb/hacc_tb.sv
@@ -155,6 +155,7 @@
     longint frame_sum;
     int  frame_count;
     int  count_time, count_channel, count_slot, count_word, count_hit;
+    longint markers_taken = 0;
 
     int  link_state [4];
     int  link_pos   [4];
@@ -241,6 +242,27 @@
       endcase
     endfunction
 
+    // counts by their offset from DROP_TIME
+    function automatic int count_of(int index);
+      case (index)
+        0:       return count_time;
+        1:       return count_channel;
+        2:       return count_slot;
+        3:       return count_word;
+        default: return count_hit;
+      endcase
+    endfunction
+
+    function automatic void set_count(int index, int value);
+      case (index)
+        0:       count_time    = value;
+        1:       count_channel = value;
+        2:       count_slot    = value;
+        3:       count_word    = value;
+        default: count_hit     = value;
+      endcase
+    endfunction
+
     // expected read value and the mask of defined bits
     function automatic bit model_reg_read(logic [15:0] addr, output logic [31:0] value, output logic [31:0] mask);
       value = '0;
@@ -315,6 +337,7 @@
     endfunction
 
     function automatic void take_marker(int link, int position, bit end_flag);
+      markers_taken++;
       link_state[link] = SYNC;
       link_pos[link]   = position;
       lane_drift[link] = track ? tracker_drift : drift_set;
@@ -617,6 +640,7 @@
   int          beat_index  = 0;
   int          slots_read  = 0;
   int          beat_errors = 0;
+  longint      beat_total  = 0;
   bit          stalled     = 0;
   logic [67:0] stalled_beat;
 
@@ -637,6 +661,7 @@
     for (int j = 0; j < 4; j++) begin
       expect_count = current.counts[4*beat_index + j];
       got_count    = m_axis_tdata[16*j +: 16];
+      beat_total  += got_count;
       if (m_axis_tdata[16*j +: 16] !== 16'(expect_count)) begin
         beat_errors++;
         fail($sformatf("slot %0d channel %0d: count %0d, expected %0d", current.tag, 4*beat_index + j, got_count, expect_count));
@@ -2145,6 +2170,843 @@
   endtask
 
   // ================================================================
+  //  Count aliases: traffic on every count
+  // ================================================================
+
+  // counts by their offset from DROP_TIME
+  localparam int TIME_INDEX    = 0;
+  localparam int CHANNEL_INDEX = 1;
+  localparam int SLOT_INDEX    = 2;
+  localparam int WORD_INDEX    = 3;
+  localparam int HIT_INDEX     = 4;
+
+  localparam int ALIAS_READ  = 0;
+  localparam int PLAIN_READ  = 1;
+  localparam int WRITE_CLEAR = 2;
+  localparam int ALIAS_WRITE = 3;
+
+  function automatic string count_name(int index);
+    case (index)
+      TIME_INDEX:    return "DROP_TIME";
+      CHANNEL_INDEX: return "DROP_CHANNEL";
+      SLOT_INDEX:    return "DROP_SLOT";
+      WORD_INDEX:    return "DROP_WORD";
+      default:       return "HIT_COUNT";
+    endcase
+  endfunction
+
+  function automatic string access_name(int access);
+    case (access)
+      ALIAS_READ:  return "alias read";
+      PLAIN_READ:  return "read";
+      WRITE_CLEAR: return "write-clear";
+      default:     return "alias write";
+    endcase
+  endfunction
+
+  function automatic logic [15:0] count_address(int index, bit alias_address);
+    return (alias_address ? REG_DROP_TIME_RC : REG_DROP_TIME) + 16'(index);
+  endfunction
+
+  // a word that the model counts in the given count
+  function automatic logic [63:0] count_word(int link, int index);
+    logic [63:0] word;
+    int          tag;
+    int          slot;
+    int          channel;
+    int          raw;
+    int          outcome;
+    if (index == WORD_INDEX)
+      return hit_word($urandom_range(255), $urandom_range(1023), $urandom_range(511), $urandom_range(65535), $urandom_range(1023));
+    tag = model.link_pos[link] + 1;
+    repeat (20) begin
+      case (index)
+        TIME_INDEX:    word = model.make_hit(link, tag, K_TIME, 1020 + $urandom_range(3));
+        CHANNEL_INDEX: word = model.make_hit(link, tag, K_TAG, $urandom_range(3));
+        SLOT_INDEX:    word = model.make_hit(link, tag + 100, K_TAG);
+        default:       word = model.make_hit(link, tag, K_TAG);
+      endcase
+      outcome = model.evaluate_hit(link, word, slot, channel, raw);
+      if (outcome == (index == TIME_INDEX ? DROP_TIME : index == CHANNEL_INDEX ? DROP_CHANNEL :
+                      index == SLOT_INDEX ? DROP_SLOT : KEEP))
+        return word;
+    end
+    fail($sformatf("bench: no word on link %0d found for %s", link, count_name(index)));
+    return word;
+  endfunction
+
+  // Links 0 to 2 carry time, channel and slot drops and kept hits in
+  // turn, each link a kind ahead of the last, so that three of the four
+  // counts move in each cycle. Link 3 has ended, so each of its words
+  // is discarded into DROP_WORD, as are those of every link once the
+  // scan has ended.
+  bit feed_on    = 0;
+  bit feed_link  [4] = '{1, 1, 1, 1};
+  bit feed_kind  [5] = '{1, 1, 1, 1, 1};
+  int feed_round = 400;
+  int feed_sent  [4] = '{0, 0, 0, 0};
+
+  always @(negedge clk_core) begin
+    int kinds [4];
+    int choices;
+    if (feed_on) begin
+      choices = 0;
+      foreach (kinds[k]) begin
+        int index;
+        index = k == 3 ? HIT_INDEX : k;
+        if (feed_kind[index]) begin
+          kinds[choices] = index;
+          choices++;
+        end
+      end
+      for (int i = 0; i < 4; i++) begin
+        if (!feed_link[i]) continue;
+        if (i < 3 && model.link_state[i] == SYNC) begin
+          while (choices > 0 && link_q[i].size() < 3) begin
+            feed_sent[i]++;
+            if (feed_round > 0 && feed_sent[i] % feed_round == 0) send_marker(i, model.link_pos[i] + 1);
+            else send(i, count_word(i, kinds[(feed_sent[i] + i) % choices]));
+          end
+        end
+        else if (model.link_state[i] != SYNC && feed_kind[WORD_INDEX])
+          while (link_q[i].size() < 3) send(i, count_word(i, WORD_INDEX));
+      end
+    end
+  end
+
+  function automatic void feed_all();
+    foreach (feed_link[i]) feed_link[i] = 1;
+    foreach (feed_kind[k]) feed_kind[k] = 1;
+    feed_round = 400;
+  endfunction
+
+  function automatic void start_alias_scan(int tag);
+    start_scan(tag);
+    send_marker(3, tag + 1, 1);
+  endfunction
+
+  function automatic void end_alias_scan();
+    for (int i = 0; i < 3; i++) send_marker(i, model.link_pos[i] + 1, 1);
+  endfunction
+
+  // ================================================================
+  //  Count aliases: accounting
+  // ================================================================
+
+  // The model counts an event when its word is queued, ahead of the
+  // block, and each value read through an alias is taken off it, so
+  // once the links drain the model holds what each count must hold.
+  longint alias_sum  [5];
+  longint count_seen [5];
+
+  function automatic void clear_seen();
+    foreach (count_seen[k]) count_seen[k] = 0;
+  endfunction
+
+  function automatic void take_alias_value(int index, logic [31:0] value, string where);
+    if ($isunknown(value)) begin
+      fail($sformatf("%s alias read %s: 0x%08h", count_name(index), where, value));
+      return;
+    end
+    if (longint'(value) > longint'(model.count_of(index)))
+      fail($sformatf("%s alias read %s: %0d, above the %0d events not yet read", count_name(index), where, value, model.count_of(index)));
+    if (longint'(value) < count_seen[index])
+      fail($sformatf("%s alias read %s: %0d, below the %0d read before", count_name(index), where, value, count_seen[index]));
+    model.set_count(index, model.count_of(index) - int'(value));
+    alias_sum[index] += longint'(value);
+    count_seen[index] = 0;
+  endfunction
+
+  function automatic void take_plain_value(int index, logic [31:0] value, string where);
+    if ($isunknown(value) || longint'(value) > longint'(model.count_of(index)) || longint'(value) < count_seen[index])
+      fail($sformatf("%s read %s: %0d, expected %0d to %0d", count_name(index), where, value, count_seen[index], model.count_of(index)));
+    else count_seen[index] = longint'(value);
+  endfunction
+
+  task automatic alias_read(int index, string where);
+    logic [31:0] got;
+    reg_read(count_address(index, 1), got);
+    take_alias_value(index, got, where);
+  endtask
+
+  task automatic plain_read(int index, string where);
+    logic [31:0] got;
+    reg_read(count_address(index, 0), got);
+    take_plain_value(index, got, where);
+  endtask
+
+  // Stop one kind and wait until every word of it already queued has
+  // been counted. With check set the count must then equal the model's.
+  task automatic freeze(int index, bit check, output logic [31:0] held);
+    longint target [4];
+    bit     reached;
+    feed_kind[index] = 0;
+    for (int i = 0; i < 4; i++) target[i] = words_taken[i] + link_q[i].size();
+    for (int k = 0; k < 2000; k++) begin
+      reached = 1;
+      for (int i = 0; i < 4; i++) if (words_taken[i] < target[i] && link_q[i].size() != 0) reached = 0;
+      if (reached) break;
+      @(negedge clk_core);
+    end
+    wait_cycles(24);
+    for (int tries = 0; tries < 4; tries++) begin
+      reg_read(count_address(index, 0), held);
+      if (!check || held === 32'(model.count_of(index))) return;
+      wait_cycles(60);
+    end
+    fail($sformatf("%s holds %0d once its traffic stopped, expected %0d", count_name(index), held, model.count_of(index)));
+    model.set_count(index, int'(held));
+  endtask
+
+  // Every count read at its plain address once the links have drained.
+  // A count found wrong is taken over, so that later checks stand alone.
+  task automatic drain_and_check(string where);
+    bit          was_on;
+    logic [31:0] got;
+    was_on  = feed_on;
+    feed_on = 0;
+    wait_links_empty(40);
+    for (int k = 0; k < 5; k++) begin
+      reg_read(count_address(k, 0), got);
+      if (got !== 32'(model.count_of(k))) begin
+        fail($sformatf("%s %s: read %0d, expected %0d", count_name(k), where, got, model.count_of(k)));
+        model.set_count(k, int'(got));
+      end
+    end
+    clear_seen();
+    feed_on = was_on;
+  endtask
+
+  // ================================================================
+  //  Test: alias reads under sustained traffic
+  // ================================================================
+
+  task automatic alias_workload();
+    longint      words_start;
+    longint      markers_start;
+    longint      beats_start;
+    longint      cycle_start;
+    longint      words;
+    longint      total;
+    logic [31:0] left [5];
+    logic [31:0] got;
+    int          reads;
+    int          pending;
+    int          burst_index;
+
+    words_start = 0;
+    for (int i = 0; i < 4; i++) words_start += words_taken[i];
+    markers_start = model.markers_taken;
+    beats_start   = beat_total;
+    cycle_start   = cycle;
+    foreach (alias_sum[k]) alias_sum[k] = 0;
+    clear_seen();
+    for (int k = 0; k < 5; k++)
+      if (model.count_of(k) != 0) fail($sformatf("bench: %s not zero at the start of the alias workload", count_name(k)));
+
+    // reads at mixed spacing, with bursts
+    feed_all();
+    feed_on = 1;
+    wait_cycles(300);
+    reads       = 0;
+    pending     = 0;
+    burst_index = 0;
+    while (reads < 120) begin
+      int index;
+      int choice;
+      int gap;
+      if (pending > 0) begin
+        index = burst_index;
+        pending--;
+        if ($urandom_range(1)) burst_index = (burst_index + 1) % 5;
+      end else begin
+        index = $urandom_range(4);
+        if ($urandom_range(9) == 0) begin
+          pending     = $urandom_range(6, 2);
+          burst_index = index;
+        end
+      end
+      choice = $urandom_range(99);
+      if (choice < 82 || pending > 0) begin
+        alias_read(index, "under traffic");
+        reads++;
+      end else if (choice < 94) plain_read(index, "under traffic");
+      else reg_write(count_address(index, 1), $urandom_range(1) ? 32'hFFFF_FFFF : $urandom);
+      choice = $urandom_range(99);
+      gap = pending > 0 || choice < 45 ? 0 : choice < 75 ? $urandom_range(3, 1) : $urandom_range(12, 4);
+      repeat (gap) @(negedge clk_reg);
+    end
+    $write("events a cycle under alias reads:");
+    for (int k = 0; k < 5; k++)
+      $write(" %s %0.2f", count_name(k), real'(alias_sum[k] + model.count_of(k)) / real'(cycle - cycle_start));
+    $display("");
+
+    // end of scan, then DROP_WORD from all four links through the carry
+    // into its upper half
+    feed_on = 0;
+    wait_links_empty(20);
+    end_alias_scan();
+    foreach (feed_kind[k]) feed_kind[k] = k == WORD_INDEX;
+    feed_on = 1;
+    alias_read(WORD_INDEX, "at the end of scan");
+    while (model.count_of(WORD_INDEX) < 66000) begin
+      int other;
+      plain_read(WORD_INDEX, "past 65535");
+      other = $urandom_range(3);
+      if (other == WORD_INDEX) alias_read(HIT_INDEX, "with DROP_WORD alone");
+      else if ($urandom_range(2) == 0) alias_read(other, "with DROP_WORD alone");
+    end
+    reg_read(count_address(WORD_INDEX, 1), got);
+    if (got < 32'd65536) fail($sformatf("DROP_WORD alias read 0x%08h after more than 65536 events", got));
+    take_alias_value(WORD_INDEX, got, "past 65535");
+    repeat (4) alias_read(WORD_INDEX, "after the carry");
+    feed_on = 0;
+    wait_links_empty(20);
+    wait_readout();
+    wait_cycles(40);
+
+    // what is left in each count
+    words = 0;
+    for (int i = 0; i < 4; i++) words += words_taken[i];
+    words -= words_start;
+    total  = 0;
+    for (int k = 0; k < 5; k++) begin
+      reg_read(count_address(k, 0), left[k]);
+      if (left[k] !== 32'(model.count_of(k))) begin
+        fail($sformatf("%s: %0d read through the alias and %0d left, expected %0d in all", count_name(k),
+                       alias_sum[k], left[k], alias_sum[k] + model.count_of(k)));
+        model.set_count(k, int'(left[k]));
+      end
+      total += alias_sum[k] + longint'(left[k]);
+      $display("%-12s %8d read through the alias, %6d left", count_name(k), alias_sum[k], left[k]);
+    end
+    if (total != words - (model.markers_taken - markers_start))
+      fail($sformatf("counts hold %0d events for %0d words and %0d markers taken", total, words, model.markers_taken - markers_start));
+    if (alias_sum[HIT_INDEX] + longint'(left[HIT_INDEX]) != beat_total - beats_start)
+      fail($sformatf("HIT_COUNT holds %0d hits, histograms %0d", alias_sum[HIT_INDEX] + left[HIT_INDEX], beat_total - beats_start));
+    $display("alias workload: %0d words in %0d cycles", words, cycle - cycle_start);
+    clear_seen();
+  endtask
+
+  // ================================================================
+  //  Test: one event against each access, cycle by cycle
+  // ================================================================
+
+  // The request rises half a cycle before a clk_core edge and the event
+  // word is offered a fixed number of cycles from it, so each offset
+  // meets the access at the same cycle every time.
+  task automatic edge_point(int index, int access, int offset, int event_link,
+                            output logic [31:0] value, output logic [31:0] left);
+    longint anchor;
+    int     waited;
+    @(negedge clk_core);
+    #0.05;
+    anchor    = cycle;
+    reg_we    = access == WRITE_CLEAR || access == ALIAS_WRITE;
+    reg_addr  = count_address(index, access == ALIAS_READ || access == ALIAS_WRITE);
+    reg_wdata = $urandom;
+    link_not_before[event_link] = anchor + 20 + offset;
+    send(event_link, count_word(event_link, index));
+    while (cycle < anchor + 20) begin
+      @(negedge clk_core);
+      #0.05;
+    end
+    reg_req = 1'b1;
+    waited  = 0;
+    while (reg_ack !== 1'b1 && waited < 100) begin
+      @(negedge clk_reg);
+      waited++;
+    end
+    value   = reg_rdata;
+    reg_req = 1'b0;
+    while (reg_ack !== 1'b0 && waited < 200) begin
+      @(negedge clk_reg);
+      waited++;
+    end
+    if (waited >= 100) fail($sformatf("no acknowledge of the %s of %s", access_name(access), count_name(index)));
+    if (accept_cycle[event_link] != anchor + 20 + offset)
+      fail($sformatf("bench: event word on link %0d taken at cycle %0d, offered at %0d", event_link,
+                     accept_cycle[event_link] - anchor - 20, offset));
+    wait_cycles(30);
+    reg_read(count_address(index, 0), left);
+  endtask
+
+  task automatic alias_edges(int index, int first, int last);
+    int          event_link;
+    int          held;
+    logic [31:0] value;
+    logic [31:0] left;
+    bit          later  [int];
+    bit          plain  [int];
+    bit          kept   [int];
+    int          step;
+    string       name;
+    name = count_name(index);
+
+    // one other count keeps the block awake
+    foreach (feed_link[i]) feed_link[i] = 0;
+    foreach (feed_kind[k]) feed_kind[k] = 0;
+    feed_round = 0;
+    if (index == WORD_INDEX) begin
+      event_link = 3;
+      feed_link[1] = 1;
+      feed_kind[TIME_INDEX] = 1;
+    end else begin
+      event_link = 0;
+      feed_link[3] = 1;
+      feed_kind[WORD_INDEX] = 1;
+    end
+    feed_on = 1;
+    drain_and_check($sformatf("before the %s edges", name));
+
+    for (int offset = first; offset <= last; offset++) begin
+      for (int access = ALIAS_READ; access <= ALIAS_WRITE; access++) begin
+        held = model.count_of(index);
+        edge_point(index, access, offset, event_link, value, left);
+        case (access)
+          ALIAS_READ: begin
+            if ((value !== 32'(held) && value !== 32'(held + 1)) || longint'(value) + longint'(left) != held + 1)
+              fail($sformatf("%s alias read, event at offset %0d: read %0d and left %0d of %0d", name, offset, value, left, held + 1));
+            later[offset] = left == 1;
+            model.set_count(index, int'(left));
+          end
+          PLAIN_READ: begin
+            if ((value !== 32'(held) && value !== 32'(held + 1)) || left !== 32'(held + 1))
+              fail($sformatf("%s read, event at offset %0d: read %0d and left %0d of %0d", name, offset, value, left, held + 1));
+            plain[offset] = value == held + 1;
+          end
+          WRITE_CLEAR: begin
+            if (left !== 32'd0 && left !== 32'd1)
+              fail($sformatf("%s write-clear, event at offset %0d: left %0d", name, offset, left));
+            kept[offset] = left == 1;
+            model.set_count(index, int'(left));
+          end
+          default: begin
+            if (left !== 32'(held + 1))
+              fail($sformatf("%s alias write, event at offset %0d: left %0d of %0d", name, offset, left, held + 1));
+          end
+        endcase
+      end
+    end
+
+    // The alias read takes the increment of its access cycle as the new
+    // count, where the write-clear loses it, so the write keeps an event
+    // from one offset later than the alias leaves it in the count.
+    step = 0;
+    for (int offset = first; offset <= last; offset++) begin
+      if (offset > first && later[offset] < later[offset - 1])
+        fail($sformatf("%s alias read: event at offset %0d read, at offset %0d left", name, offset, offset - 1));
+      if (later[offset] && (offset == first || !later[offset - 1])) step = offset;
+      if (plain[offset] != !later[offset])
+        fail($sformatf("%s: event at offset %0d %s the read and %s the alias read", name, offset,
+                       plain[offset] ? "in" : "not in", later[offset] ? "not in" : "in"));
+      if (kept[offset] != (offset > first && later[offset - 1]))
+        fail($sformatf("%s write-clear: event at offset %0d %s, alias read left it from offset %0d", name, offset,
+                       kept[offset] ? "kept" : "lost", step));
+    end
+    if (later[first] || !later[last]) fail($sformatf("bench: %s access cycle outside offsets %0d to %0d", name, first, last));
+    $display("%s: the alias access cycle meets an event offered at offset %0d", name, step);
+
+    feed_on = 0;
+    wait_links_empty(20);
+    feed_all();
+  endtask
+
+  // ================================================================
+  //  Test: register reset across an alias read
+  // ================================================================
+
+  realtime core_edge = 0.0;
+
+  always @(posedge clk_core) core_edge = $realtime;
+
+  // Reset delay after a request raised now. The first four points
+  // straddle the first clk_core edge after the request, so that the reset
+  // and the request are seen at one synchronizer edge or one apart; the
+  // rest fall one in each later clk_core cycle.
+  function automatic realtime sweep_delay(int point);
+    realtime first;
+    first = core_edge + period_ns - $realtime;
+    case (point)
+      0:       first -= 0.25 * period_ns;
+      1:       first -= 0.05 * period_ns;
+      2:       first += 0.05 * period_ns;
+      3:       first += 0.25 * period_ns;
+      default: return (point - 3 + 0.05 + $urandom_range(900) / 1000.0) * period_ns;
+    endcase
+    return first > 0.01 ? first : 0.01;
+  endfunction
+
+  // The reset starts at a sweep point after the request and lasts its
+  // minimum. A controller that has seen the acknowledge first keeps the
+  // data. limit is the model's count a few cycles into the reset, when
+  // the core can no longer start the access.
+  task automatic cut_alias_read(int index, int point, output bit acked, output logic [31:0] value,
+                                output int limit, output realtime delay);
+    realtime reset_at;
+    bit      cut;
+    cut       = 0;
+    acked     = 0;
+    value     = 'x;
+    limit     = 0;
+    reset_at  = 0.0;
+    reg_we    = 1'b0;
+    reg_addr  = count_address(index, 1);
+    reg_wdata = $urandom;
+    ack_rise_time = 0.0;
+    @(negedge clk_reg);
+    reg_req = 1'b1;
+    delay   = sweep_delay(point);
+    fork
+      begin
+        while (!cut && !acked) begin
+          @(negedge clk_reg);
+          if (!cut && reg_ack === 1'b1) begin
+            acked   = 1;
+            value   = reg_rdata;
+            reg_req = 1'b0;
+          end
+        end
+      end
+      begin
+        #(delay);
+        if (!acked && reg_ack === 1'b1) begin
+          acked = 1;
+          value = reg_rdata;
+        end
+        cut       = 1;
+        reset_at  = $realtime;
+        rst_reg_n = 1'b0;
+        reg_req   = 1'b0;
+        repeat (6) @(negedge clk_core);
+        limit = model.count_of(index);
+        #(reset_at + 2.0 * reg_period - $realtime);
+        rst_reg_n = 1'b1;
+      end
+    join
+    if (!acked && ack_rise_time > 0.0)
+      fail($sformatf("%s alias read cut by the register reset at %0.2f ns was acknowledged", count_name(index), delay));
+
+    // An acknowledge that rose just before the reset stays up until the
+    // synchronized reset clears it, which can be after the pin rises, so
+    // the next request waits for it to fall as after any transfer.
+    while (reg_ack !== 1'b0) @(negedge clk_reg);
+  endtask
+
+  // acknowledge time of an alias read, for the length of the sweeps
+  task automatic measure_ack(output int steps);
+    realtime longest;
+    realtime start;
+    longest = 0.0;
+    repeat (10) begin
+      fork
+        alias_read($urandom_range(4), "for timing");
+        begin
+          @(posedge reg_req);
+          start = $realtime;
+          @(posedge reg_ack);
+          if ($realtime - start > longest) longest = $realtime - start;
+        end
+      join
+    end
+    steps = int'(longest / period_ns) + 3;
+    $display("alias read acknowledged within %0.1f ns, resets swept over %0d clk_core cycles", longest, steps);
+  endtask
+
+
+  task automatic register_cut_sweep(int steps);
+    logic [31:0] held;
+    logic [31:0] value;
+    logic [31:0] again;
+    logic [31:0] earlier;
+    logic [31:0] left;
+    bit          acked;
+    int          limit;
+    int          lost;
+    realtime     delay;
+    int          outcomes [3];
+    int          index;
+
+    // count held still, so the repeated read tells which case it was
+    outcomes = '{0, 0, 0};
+    for (int point = 0; point < steps + 4; point++) begin
+      index = point % 5;
+      freeze(index, 1, held);
+      if (held == 0) fail($sformatf("bench: %s is zero before the cut read", count_name(index)));
+      cut_alias_read(index, point, acked, value, limit, delay);
+      reg_read(count_address(index, 1), again);
+      if (acked) begin
+        if (value !== held || again !== 32'd0)
+          fail($sformatf("%s alias read acknowledged before the register reset at %0.2f ns: read %0d, then %0d, count %0d",
+                         count_name(index), delay, value, again, held));
+        outcomes[2]++;
+      end else if (again === held) outcomes[0]++;
+      else if (again === 32'd0) outcomes[1]++;
+      else
+        fail($sformatf("%s alias read cut by the register reset at %0.2f ns: repeated read %0d, expected %0d or 0",
+                       count_name(index), delay, again, held));
+      model.set_count(index, 0);
+      feed_kind[index] = 1;
+      wait_cycles($urandom_range(60, 20));
+    end
+    $display("register reset, count held: %0d reads not performed, %0d lost, %0d acknowledged", outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0) fail("bench: the register reset sweep missed a case");
+
+    // Count running. The loss is the count left short of the model once
+    // the traffic stops: zero, or one value no lower than the plain read
+    // just before and no higher than the events sent by the reset.
+    outcomes = '{0, 0, 0};
+    for (int point = 0; point < steps + 4; point++) begin
+      index = (point + 2) % 5;
+      wait_cycles($urandom_range(60, 20));
+      reg_read(count_address(index, 0), earlier);
+      take_plain_value(index, earlier, "before a cut read");
+      cut_alias_read(index, point, acked, value, limit, delay);
+      count_seen[index] = 0;
+      if (acked) take_alias_value(index, value, "acknowledged before the register reset");
+      reg_read(count_address(index, 1), again);
+      take_alias_value(index, again, "after the register reset");
+      freeze(index, 0, left);
+      lost = model.count_of(index) - int'(left);
+      if (acked && lost != 0)
+        fail($sformatf("%s alias read acknowledged before the register reset at %0.2f ns: %0d events missing",
+                       count_name(index), delay, lost));
+      else if (!acked && lost != 0 && (lost < int'(earlier) || lost > limit))
+        fail($sformatf("%s alias read cut by the register reset at %0.2f ns: %0d events missing, expected 0 or %0d to %0d",
+                       count_name(index), delay, lost, earlier, limit));
+      outcomes[acked ? 2 : lost == 0 ? 0 : 1]++;
+      model.set_count(index, int'(left));
+      clear_seen();
+      feed_kind[index] = 1;
+    end
+    $display("register reset, count running: %0d reads not performed, %0d lost, %0d acknowledged", outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[1] == 0) fail("bench: the register reset sweep under traffic lost no read");
+    drain_and_check("after the register reset sweeps");
+  endtask
+
+  // ================================================================
+  //  Test: core reset across an alias read
+  // ================================================================
+
+  int scan_tag = 0;
+
+  // Core reset of minimum length at a given time after the request, with
+  // the new scan offered through the reset. Returns the read value and
+  // whether its acknowledge came before the reset.
+  task automatic core_cut_read(int index, int point, output logic [31:0] value, output bit early,
+                               output realtime delay);
+    realtime reset_at;
+    ack_rise_time = 0.0;
+    ack_unbounded = 1;
+    fork
+      reg_transfer(0, count_address(index, 1), $urandom, value);
+      begin
+        @(posedge reg_req);
+        delay = sweep_delay(point);
+        #(delay);
+        reset_at = $realtime;
+        feed_on  = 0;
+        core_reset_pulse(2.0 * period_ns);
+        while (hit_ready !== 4'h0 && $realtime < core_reset_fall + 4.0 * period_ns) @(negedge clk_core);
+        scan_tag = $urandom_range(255);
+        start_alias_scan(scan_tag);
+        feed_all();
+        feed_on = 1;
+        check_reset_quiet(1);
+      end
+    join
+    ack_unbounded = 0;
+    early = ack_rise_time < reset_at + 3.0 * reg_period;
+    if (!early && ack_rise_time < core_reset_rise + 264.0 * period_ns)
+      fail($sformatf("acknowledge %0.1f ns after a core reset, during the reset or clear pass", ack_rise_time - reset_at));
+  endtask
+
+  task automatic core_cut_sweep(int steps);
+    logic [31:0] held;
+    logic [31:0] value;
+    bit          early;
+    int          index;
+    int          outcomes [2];
+    outcomes = '{0, 0};
+    for (int point = 0; point < steps + 4; point++) begin
+      realtime delay;
+      index = (point + 1) % 5;
+      freeze(index, 1, held);
+      if (held == 0) fail($sformatf("bench: %s is zero before the core reset", count_name(index)));
+      core_cut_read(index, point, value, early, delay);
+      clear_seen();
+      if (early) begin
+        if (value !== held)
+          fail($sformatf("%s alias read acknowledged before a core reset at %0.2f ns: %0d, count %0d",
+                         count_name(index), delay, value, held));
+      end
+      else take_alias_value(index, value, $sformatf("after a core reset at %0.2f ns", delay));
+      outcomes[early]++;
+
+      // conservation from the reset on
+      wait_cycles($urandom_range(60, 20));
+      if (point % 4 == 3) alias_read($urandom_range(4), "after a core reset");
+      drain_and_check($sformatf("after a core reset %0.2f ns into an alias read", delay));
+    end
+    $display("core reset: %0d reads served after it, %0d before", outcomes[0], outcomes[1]);
+    if (outcomes[0] == 0 || outcomes[1] == 0) fail("bench: the core reset sweep missed a case");
+  endtask
+
+  // ================================================================
+  //  Test: access in the first cycle after a reset
+  // ================================================================
+
+  task automatic first_access(int access, int index, string where, bit traffic);
+    logic [31:0] got;
+    logic [31:0] left;
+    int          held;
+    held = model.count_of(index);
+    case (access)
+      ALIAS_READ: begin
+        reg_read(count_address(index, 1), got);
+        if (!traffic && got !== 32'(held)) fail($sformatf("%s alias read %s: %0d, expected %0d", count_name(index), where, got, held));
+        take_alias_value(index, got, where);
+      end
+      PLAIN_READ: begin
+        reg_read(count_address(index, 0), got);
+        if (!traffic && got !== 32'(held)) fail($sformatf("%s read %s: %0d, expected %0d", count_name(index), where, got, held));
+        take_plain_value(index, got, where);
+      end
+      default: begin
+        reg_write(count_address(index, 0), $urandom);
+        reg_read(count_address(index, 0), left);
+        if (left !== 32'd0) fail($sformatf("%s write-clear %s: %0d left", count_name(index), where, left));
+      end
+    endcase
+  endtask
+
+  task automatic reset_then_access();
+    logic [31:0] held;
+    int          index;
+    bit          traffic;
+
+    // register reset alone, counts held
+    for (int access = ALIAS_READ; access <= WRITE_CLEAR; access++) begin
+      index = (access + 3) % 5;
+      freeze(index, 1, held);
+      @(negedge clk_reg);
+      #(0.3 * reg_period);
+      rst_reg_n = 1'b0;
+      #(2.0 * reg_period);
+      rst_reg_n = 1'b1;
+      first_access(access, index, "in the first cycle after a register reset", 0);
+      feed_kind[index] = 1;
+      wait_cycles(60);
+    end
+    drain_and_check("after accesses next to a register reset");
+
+    // core reset alone: request raised as the pin rises, then as hit_ready rises
+    for (int n = 0; n < 6; n++) begin
+      int access;
+      access  = n % 3;
+      index   = (n + 1) % 5;
+      traffic = access != WRITE_CLEAR;
+      if (!traffic) freeze(index, 1, held);
+      feed_on       = 0;
+      ack_unbounded = 1;
+      core_reset_pulse(2.0 * period_ns);
+      clear_seen();
+      fork
+        begin
+          if (n >= 3) begin
+            while (hit_ready === 4'h0) @(negedge clk_core);
+          end
+          first_access(access, index, n < 3 ? "raised as the core reset ends" : "raised as hit_ready rises", traffic);
+        end
+        begin
+          while (hit_ready !== 4'h0 && $realtime < core_reset_fall + 4.0 * period_ns) @(negedge clk_core);
+          scan_tag = $urandom_range(255);
+          start_alias_scan(scan_tag);
+          feed_all();
+          if (!traffic) feed_kind[index] = 0;
+          feed_on = 1;
+          check_reset_quiet(1);
+        end
+      join
+      ack_unbounded = 0;
+      feed_kind[index] = 1;
+      wait_cycles(100);
+      drain_and_check($sformatf("after a %s next to a core reset", access_name(access)));
+    end
+  endtask
+
+  // ================================================================
+  //  Test: count aliases
+  // ================================================================
+
+  function automatic void section_errors(string name, inout int seen);
+    $display("%s: %0d errors", name, errors - seen);
+    seen = errors;
+  endfunction
+
+  task automatic test_alias();
+    int steps;
+    int seen;
+    power_on();
+    configure_standard(0);
+
+    // Table word 0 of every lane sends its columns below channel 0, and
+    // word 255 moves its columns 127 time units early, so that time drops
+    // can be made from the reset windows too.
+    for (int word = 0; word < 256; word += 255) begin
+      int toff [4];
+      int coff [4];
+      logic [63:0] value;
+      for (int j = 0; j < 4; j++) begin
+        toff[j] = word == 0 ? 0 : 127;
+        coff[j] = word == 0 ? j - 100 : 0;
+      end
+      value = table_word(toff, coff);
+      reg_write(REG_TBL_LO, value[31:0]);
+      reg_write(REG_TBL_HI, value[63:32]);
+      for (int lane = 0; lane < 4; lane++) begin
+        reg_write(REG_TBL_CMD, {18'd0, 2'd0, 2'd0, 2'(lane), 8'(word)});
+        model.reserved_word[lane][word] = 1;
+      end
+    end
+    tready_pct = 100;
+    for (int i = 0; i < 4; i++) link_rate[i] = 100;
+    scan_tag = $urandom_range(255);
+    start_alias_scan(scan_tag);
+    wait_links_empty(20);
+    seen = errors;
+
+    alias_workload();
+    section_errors("alias workload", seen);
+
+    scan_tag = $urandom_range(255);
+    start_alias_scan(scan_tag);
+    wait_links_empty(20);
+    for (int index = 0; index < 5; index++) begin
+      if (index == WORD_INDEX) alias_edges(index, -1, 3);
+      else alias_edges(index, -5, -1);
+    end
+    section_errors("access edges", seen);
+
+    feed_all();
+    feed_on = 1;
+    measure_ack(steps);
+    register_cut_sweep(steps);
+    section_errors("register reset sweeps", seen);
+    core_cut_sweep(steps);
+    section_errors("core reset sweep", seen);
+    reset_then_access();
+    section_errors("access after a reset", seen);
+
+    feed_on = 0;
+    wait_links_empty(20);
+    end_alias_scan();
+    wait_links_empty(20);
+    wait_readout();
+    check_counters("at the end of the alias test");
+  endtask
+
+  // ================================================================
   //  Run selection
   // ================================================================
 
@@ -2178,7 +3040,18 @@
       "idle":       begin watchdog_ns = 60000.0;  test_idle();        end
       "reset_core": begin watchdog_ns = 60000.0;  test_reset_core();  end
       "reset_port": begin watchdog_ns = 80000.0;  test_reset_port();  end
-      "reset_both": begin watchdog_ns = 80000.0;  test_reset_both();  end
+      "reset_both": begin
+        watchdog_ns = 80000.0;
+        test_reset_both();
+
+        // a second seed's sequence in the same run
+        if ($value$plusargs("next_seed=%d", seed)) begin
+          void'($urandom(seed));
+          watchdog_ns = $realtime + 80000.0;
+          test_reset_both();
+        end
+      end
+      "alias":      begin watchdog_ns = 400000.0; test_alias();       end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
--- a/tb/hacc_tb_pkg.sv
+++ b/tb/hacc_tb_pkg.sv
@@ -32,6 +32,13 @@
   localparam logic [15:0] REG_TBL_HI       = 16'h0101;
   localparam logic [15:0] REG_TBL_CMD      = 16'h0102;
 
+  // read-and-clear aliases of the counts
+  localparam logic [15:0] REG_DROP_TIME_RC    = 16'h0018;
+  localparam logic [15:0] REG_DROP_CHANNEL_RC = 16'h0019;
+  localparam logic [15:0] REG_DROP_SLOT_RC    = 16'h001A;
+  localparam logic [15:0] REG_DROP_WORD_RC    = 16'h001B;
+  localparam logic [15:0] REG_HIT_COUNT_RC    = 16'h001C;
+
   localparam logic [31:0] ID_VALUE         = 32'h48414343;
   localparam int          T_MAX_RESET      = 32'h7FFFF;
 
