// ==================================================================
//  hacc_tb.sv  Self-checking top-level testbench of hacc
// ==================================================================

`timescale 1ns/1ps

module hacc_tb;
  import hacc_tb_pkg::*;

  // ================================================================
  //  Slot record of the reference model
  // ================================================================

  class slot_record;
    int tag;
    int counts[1024];
    function new(int slot_tag);
      tag = slot_tag;
      foreach (counts[c]) counts[c] = 0;
    endfunction
  endclass

  // ================================================================
  //  Pins
  // ================================================================

  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic [3:0]   hit_valid  = '0;
  logic [255:0] hit_data   = '0;
  wire  [3:0]   hit_ready;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire  [2:0]   m_axis_tuser;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  hacc dut (
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ================================================================
  //  Run options and clocks
  // ================================================================

  string    test_name  = "workload";
  int       seed       = 1;
  real      period_ns  = 0.941;
  real      reg_period = 20.0;
  longint   cycle      = 0;
  int       errors     = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // clk_reg starts at an odd phase to the core clock
  initial begin
    #3.217;
    forever begin
      #(reg_period / 2.0) clk_reg = ~clk_reg;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  task automatic finish_run();
    errors += model.errors;
    $display("[%0.3f ns] %0d cycles, %0d slots read, %0d errors", $realtime, cycle, slots_read, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog in simulated time
  realtime watchdog_ns = 400000.0;
  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog expired in test %s", test_name));
    finish_run();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ================================================================
  //  Reference model and stimulus state
  // ================================================================

  class bench_model;
    int errors = 0;

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("[%0.3f ns] ERROR %s", $realtime, message);
    endfunction

    logic [63:0] table_mem [4][256];
    logic [31:0] walk_reg [32];
    logic [63:0] staging;
    int  t_min, t_lo, t_hi, t_max;
    int  zl_lo, zl_hi, zl_ref, drift_min;
    bit  track;
    int  shift;
    int  drift_set;
    int  tracker_drift;
    longint frame_sum;
    int  frame_count;
    int  count_time, count_channel, count_slot, count_word, count_hit;

    int  link_state [4];
    int  link_pos   [4];
    int  lane_drift [4];
    bit  base_set;
    int  base_tag;
    int  scan_number;
    int  next_close;
    bit  scan_over;

    slot_record live [int];
    slot_record expected [$];

    function automatic void model_core_reset();
      foreach (walk_reg[n]) walk_reg[n] = '0;
      staging       = '0;
      t_min         = 0;
      t_lo          = 0;
      t_hi          = 0;
      t_max         = T_MAX_RESET;
      zl_lo         = 0;
      zl_hi         = 0;
      zl_ref        = 0;
      drift_min     = 0;
      track         = 0;
      shift         = 0;
      drift_set     = 0;
      tracker_drift = 0;
      frame_sum     = 0;
      frame_count   = 0;
      count_time    = 0;
      count_channel = 0;
      count_slot    = 0;
      count_word    = 0;
      count_hit     = 0;
      for (int i = 0; i < 4; i++) begin
        link_state[i] = UNSYNC;
        link_pos[i]   = 0;
        lane_drift[i] = 0;
      end
      base_set   = 0;
      base_tag   = 0;
      next_close = 0;
      scan_over  = 0;
      live.delete();
      expected.delete();
    endfunction

    // ================================================================
    //  Reference model: registers
    // ================================================================

    function automatic void model_reg_write(logic [15:0] addr, logic [31:0] data);
      int lane;
      int word;
      case (addr)
        REG_CTRL:         begin track = data[0]; shift = data[6:4]; end
        REG_DRIFT_SET:    drift_set = sext(data, 16);
        REG_ZL_WINDOW:    begin zl_lo = data[9:0]; zl_hi = data[25:16]; end
        REG_ZL_REF:       zl_ref = data[13:0];
        REG_DRIFT_MIN:    drift_min = data[15:0];
        REG_T_MIN:        t_min = sext(data, 20);
        REG_T_LO:         t_lo = sext(data, 20);
        REG_T_HI:         t_hi = sext(data, 20);
        REG_T_MAX:        t_max = sext(data, 20);
        REG_DROP_TIME:    count_time = 0;
        REG_DROP_CHANNEL: count_channel = 0;
        REG_DROP_SLOT:    count_slot = 0;
        REG_DROP_WORD:    count_word = 0;
        REG_HIT_COUNT:    count_hit = 0;
        REG_TBL_LO:       staging[31:0] = data;
        REG_TBL_HI:       staging[63:32] = data;
        REG_TBL_CMD: begin
          word = data[7:0];
          lane = data[9:8];
          case (data[13:12])
            2'd0: table_mem[lane][word] = staging;
            2'd1: staging = table_mem[lane][word];
            2'd2: for (int w = 0; w < 256; w++) table_mem[lane][w] = staging;
            default: ;
          endcase
        end
        default: if (addr >= REG_WALK && addr < REG_WALK + 32) walk_reg[addr - REG_WALK] = data;
      endcase
    endfunction

    // expected read value and the mask of defined bits
    function automatic bit model_reg_read(logic [15:0] addr, output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask  = 32'hFFFF_FFFF;
      case (addr)
        REG_ID:           value = ID_VALUE;
        REG_CTRL:         begin value = {25'd0, shift[2:0], 3'd0, track}; mask = 32'h71; end
        REG_DRIFT_SET:    begin value = drift_set; mask = 32'hFFFF; end
        REG_DRIFT:        begin value = tracker_drift; mask = 32'hFFFF; end
        REG_ZL_WINDOW:    begin value = {6'd0, zl_hi[9:0], 6'd0, zl_lo[9:0]}; mask = 32'h03FF_03FF; end
        REG_ZL_REF:       begin value = zl_ref; mask = 32'h3FFF; end
        REG_DRIFT_MIN:    begin value = drift_min; mask = 32'hFFFF; end
        REG_T_MIN:        begin value = t_min; mask = 32'hF_FFFF; end
        REG_T_LO:         begin value = t_lo; mask = 32'hF_FFFF; end
        REG_T_HI:         begin value = t_hi; mask = 32'hF_FFFF; end
        REG_T_MAX:        begin value = t_max; mask = 32'hF_FFFF; end
        REG_DROP_TIME:    value = count_time;
        REG_DROP_CHANNEL: value = count_channel;
        REG_DROP_SLOT:    value = count_slot;
        REG_DROP_WORD:    value = count_word;
        REG_HIT_COUNT:    value = count_hit;
        REG_TBL_LO:       value = staging[31:0];
        REG_TBL_HI:       value = staging[63:32];
        REG_STATUS, REG_TBL_CMD: return 0;
        default: begin
          if (addr >= REG_WALK && addr < REG_WALK + 32) value = walk_reg[addr - REG_WALK];
        end
      endcase
      return 1;
    endfunction

    // ================================================================
    //  Reference model: slots, links and hits
    // ================================================================

    function automatic void open_slot(int slot);
      if (!live.exists(slot) && slot >= next_close) live[slot] = new(slot & 255);
    endfunction

    function automatic void frame_end();
      if (frame_count > 0 && frame_count >= drift_min)
        tracker_drift = tracker_step(tracker_drift, zl_lo, zl_ref, frame_sum, frame_count, shift);
      frame_sum   = 0;
      frame_count = 0;
    endfunction

    function automatic bit delivered(int link, int marker);
      if (link_state[link] == ENDED) return 1;
      if (link_state[link] == SYNC && link_pos[link] >= marker) return 1;
      return 0;
    endfunction

    function automatic void check_close();
      bit all_ended;
      while (live.exists(next_close)) begin
        bit ready;
        ready = 1;
        for (int i = 0; i < 4; i++) if (!delivered(i, next_close + 1)) ready = 0;
        if (!ready) break;
        expected.push_back(live[next_close]);
        live.delete(next_close);
        frame_end();
        next_close++;
      end
      all_ended = 1;
      for (int i = 0; i < 4; i++) if (link_state[i] != ENDED) all_ended = 0;
      if (all_ended) begin
        scan_over = 1;
        base_set  = 0;
        for (int i = 0; i < 4; i++) link_state[i] = UNSYNC;
      end
    endfunction

    function automatic void take_marker(int link, int position, bit end_flag);
      link_state[link] = SYNC;
      link_pos[link]   = position;
      lane_drift[link] = track ? tracker_drift : drift_set;
      if (!end_flag) for (int s = position; s <= position + 2; s++) open_slot(s);
      if (end_flag) link_state[link] = ENDED;
      check_close();
    endfunction

    function automatic void model_marker(int link, logic [63:0] word);
      int  tag;
      bit  end_flag;
      bit  start_flag;
      tag        = word[62:55];
      end_flag   = word[54];
      start_flag = word[53];
        case (link_state[link])
        UNSYNC: begin
          if (!start_flag) count_word++;
          else if (!base_set) begin
            scan_number++;
            base_set   = 1;
            scan_over  = 0;
            base_tag   = 1024 * scan_number + tag;
            next_close = base_tag;
            live.delete();
            take_marker(link, base_tag, end_flag);
          end
          else if (tag == (base_tag & 255)) take_marker(link, base_tag, end_flag);
          else count_word++;
        end
        SYNC: begin
          if (start_flag) count_word++;
          else if (tag == ((link_pos[link] + 1) & 255)) take_marker(link, link_pos[link] + 1, end_flag);
          else count_word++;
        end
        default: begin
          if (start_flag) fail($sformatf("bench: start marker on link %0d before the scan has ended", link));
          count_word++;
        end
      endcase
    endfunction

    // outcome of one hit word on a synchronized link
    function automatic int evaluate_hit(int link, logic [63:0] word, output int slot, output int channel, output int raw);
      int tag;
      int column;
      int toa;
      int tot;
      logic [15:0] entry;
      int toff;
      int coff;
      int t;
      int offset;
      tag    = link_pos[link] + sext(32'(word[62:55] - link_pos[link][7:0]), 8);
      column = word[54:45];
      toa    = word[35:20];
      tot    = word[19:10];
      entry  = table_mem[link][column[9:2]][16*column[1:0] +: 16];
      toff   = sext(32'(entry[15:8]), 8);
      coff   = sext(32'(entry[7:0]), 8);
      t      = toa - walk_of(walk_reg[tot[9:5]], tot) - toff;
      raw    = column + coff;
      channel = raw - drift_round(lane_drift[link]);
      offset = slot_offset(t, t_min, t_lo, t_hi, t_max);
      slot   = tag + offset;
      if (offset == 2) return DROP_TIME;
      if (channel < 0 || channel > 1023) return DROP_CHANNEL;
      if (!live.exists(slot)) return DROP_SLOT;
      return KEEP;
    endfunction

    function automatic void model_word(int link, logic [63:0] word);
      int slot;
      int channel;
      int raw;
      if (word[63]) begin
        model_marker(link, word);
        return;
      end
      if (link_state[link] != SYNC) begin
        count_word++;
        return;
      end
      case (evaluate_hit(link, word, slot, channel, raw))
        DROP_TIME:    count_time++;
        DROP_CHANNEL: count_channel++;
        DROP_SLOT:    count_slot++;
        default: begin
          count_hit++;
          live[slot].counts[channel] = saturate16(live[slot].counts[channel] + 1);
          if (raw >= zl_lo && raw <= zl_hi) begin
            frame_sum   += raw - zl_lo;
            frame_count += 1;
          end
        end
      endcase
    endfunction

    bit reserved_word [4][256];
    bit reserved_segment [32];
    int guard_band = 0;
    int fill_toff [4];
    int fill_coff [4];

    function automatic int table_toff(int link, int column);
      return sext(32'(table_mem[link][column / 4][16*(column % 4) + 8 +: 8]), 8);
    endfunction

    function automatic int table_coff(int link, int column);
      return sext(32'(table_mem[link][column / 4][16*(column % 4) +: 8]), 8);
    endfunction

    function automatic int pick_column(int link);
      int column;
      repeat (50) begin
        column = $urandom_range(1023);
        if (!reserved_word[link][column / 4]) return column;
      end
      return column;
    endfunction

    function automatic int pick_tot();
      int tot;
      repeat (50) begin
        tot = $urandom_range(1023);
        if (!reserved_segment[tot / 32]) return tot;
      end
      return tot;
    endfunction

    function automatic bit near_boundary(int t);
      if (guard_band == 0) return 0;
      if (t > t_lo - guard_band && t < t_lo + guard_band) return 1;
      if (t > t_hi - guard_band && t < t_hi + guard_band) return 1;
      if (t < t_min + guard_band || t > t_max - guard_band) return 1;
      return 0;
    endfunction

    function automatic int pick_time(int kind);
      int choice;
      int low;
      int high;
      // one hit in five on a window edge, where one time unit decides the slot
      if (kind == K_MIX && guard_band == 0 && $urandom_range(4) == 0) begin
        choice = $urandom_range(7);
        return choice == 0 ? t_min - 1 : choice == 1 ? t_min : choice == 2 ? t_lo - 1 : choice == 3 ? t_lo :
               choice == 4 ? t_hi : choice == 5 ? t_hi + 1 : choice == 6 ? t_max : t_max + 1;
      end
      if (kind == K_MIX) begin
        choice = $urandom_range(99);
        kind = choice < 15 ? K_EARLY : choice < 30 ? K_LATE : choice < 35 && guard_band == 0 ? K_TIME : K_TAG;
      end
      case (kind)
        K_EARLY: begin low = t_min; high = t_lo - 1; end
        K_LATE:  begin low = t_hi + 1; high = t_max; end
        K_TIME: begin
          if ($urandom_range(1)) begin low = t_min - 600; high = t_min - 1; end
          else begin low = t_max + 1; high = t_max + 600; end
        end
        default: begin low = t_lo; high = t_hi; end
      endcase
      if (high < low) begin low = t_lo; high = t_hi; end
      if (high - low > 4000) begin
        if (kind == K_EARLY) low = high - 4000;
        else high = low + 4000;
      end
      return low + int'($urandom_range(high - low));
    endfunction

    // a hit of the given tag and kind; column -1 picks one at random
    function automatic logic [63:0] make_hit(int link, int tag, int kind, int column = -1);
      int tot;
      int t;
      int toa;
      if (column < 0) column = pick_column(link);
      repeat (40) begin
        tot = pick_tot();
        t   = pick_time(kind);
        toa = t + walk_of(walk_reg[tot / 32], tot) + table_toff(link, column);
        if (toa >= 0 && toa <= 65535 && !near_boundary(t)) break;
      end

      // a clamped time could sit next to a window edge that is being rewritten
      if (guard_band != 0 && (toa < 0 || toa > 65535 || near_boundary(t))) begin
        t = (t_lo + t_hi) / 2;
        for (tot = 0; tot < 1024; tot++) begin
          toa = t + walk_of(walk_reg[tot / 32], tot) + table_toff(link, column);
          if (!reserved_segment[tot / 32] && toa >= 0 && toa <= 65535) break;
        end
      end
      if (toa < 0) toa = 0;
      if (toa > 65535) toa = 65535;
      return hit_word(tag, column, $urandom_range(511), toa, tot);
    endfunction

    // column that lands on a channel with the lane's filled offset and the current drift
    function automatic int column_for(int link, int channel);
      int column;
      column = channel - fill_coff[link] + drift_round(lane_drift[link]);
      if (column < 0) column = 0;
      if (column > 1023) column = 1023;
      return column;
    endfunction
  endclass

  bench_model model = new();

  // ================================================================
  //  Link drivers
  // ================================================================

  logic [63:0] link_q [4][$];
  int     link_rate      [4];
  bit     link_offering  [4];
  longint link_not_before[4];
  longint offer_cycle    [4];
  longint accept_cycle   [4];
  int     accept_delay   [4];
  longint words_taken    [4];
  longint stall_cycles   [4];
  longint hits_taken;
  bit     links_enabled = 0;
  bit     trace = 0;

  always @(negedge clk_core) begin
    cycle++;
    for (int i = 0; i < 4; i++) begin
      if (!links_enabled || link_q[i].size() == 0) link_offering[i] = 0;
      else if (!link_offering[i] && cycle >= link_not_before[i] && $urandom_range(99) < link_rate[i]) begin
        link_offering[i] = 1;
        offer_cycle[i]   = cycle;
      end
      hit_valid[i] = link_offering[i];
      hit_data[64*i +: 64] = link_offering[i] ? link_q[i][0] : {$urandom, $urandom};
      if (link_offering[i] && hit_ready[i] !== 1'b1) stall_cycles[i]++;
      if (link_offering[i] && hit_ready[i] === 1'b1) begin
        if (trace) $display("[%0.3f ns] link %0d takes %016h", $realtime, i, link_q[i][0]);
        if (!link_q[i][0][63]) hits_taken++;
        void'(link_q[i].pop_front());
        words_taken[i]++;
        accept_cycle[i]  = cycle;
        accept_delay[i]  = int'(cycle - offer_cycle[i]);
        link_offering[i] = 0;
      end
    end
  end

  // Mirrored links
  bit     mirror_on = 0;
  longint mirror_diff [2];

  always @(negedge clk_core)
    if (mirror_on)
      for (int side = 0; side < 2; side++)
        if (hit_ready[2*side] !== hit_ready[2*side+1]) mirror_diff[side]++;

  function automatic void send(int link, logic [63:0] word);
    model.model_word(link, word);
    link_q[link].push_back(word);
  endfunction

  function automatic bit links_empty();
    for (int i = 0; i < 4; i++) if (link_q[i].size() != 0) return 0;
    return 1;
  endfunction

  task automatic wait_links_empty(int extra, int limit = 200000);
    int waited;
    waited = 0;
    while (!links_empty()) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("links did not drain: %0d %0d %0d %0d words left", link_q[0].size(), link_q[1].size(), link_q[2].size(), link_q[3].size()));
        for (int i = 0; i < 4; i++) link_q[i].delete();
        break;
      end
    end
    wait_cycles(extra);
  endtask

  function automatic void flush_links();
    for (int i = 0; i < 4; i++) begin
      link_q[i].delete();
      link_not_before[i] = 0;
    end
  endfunction

  // ================================================================
  //  Readout sink and scoreboard
  // ================================================================

  int          tready_pct  = 100;
  bit          tready_hold = 0;
  int          tready_credit = 0;
  longint      release_at [$];
  bit          sink_enabled = 0;
  bit          sink_flush   = 0;
  slot_record  current;
  int          beat_index  = 0;
  int          slots_read  = 0;
  int          beat_errors = 0;
  bit          stalled     = 0;
  logic [67:0] stalled_beat;

  function automatic void take_beat();
    int expect_count;
    int got_count;
    if (beat_index == 0) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("beat with no closed slot expected (tuser %0d)", m_axis_tuser));
        return;
      end
      current = model.expected.pop_front();
    end
    if (m_axis_tuser !== current.tag[2:0])
      fail($sformatf("slot %0d beat %0d: tuser %0d", current.tag, beat_index, m_axis_tuser));
    if (m_axis_tlast !== (beat_index == 255))
      fail($sformatf("slot %0d beat %0d: tlast %b", current.tag, beat_index, m_axis_tlast));
    for (int j = 0; j < 4; j++) begin
      expect_count = current.counts[4*beat_index + j];
      got_count    = m_axis_tdata[16*j +: 16];
      if (m_axis_tdata[16*j +: 16] !== 16'(expect_count)) begin
        beat_errors++;
        fail($sformatf("slot %0d channel %0d: count %0d, expected %0d", current.tag, 4*beat_index + j, got_count, expect_count));
      end
    end
    beat_index++;
    if (beat_index == 256) begin
      beat_index = 0;
      slots_read++;
    end
  endfunction

  always @(negedge clk_core) begin
    bit ready;
    ready = !tready_hold && ($urandom_range(99) < tready_pct);
    if (release_at.size() != 0 && cycle >= release_at[0]) begin
      void'(release_at.pop_front());
      tready_credit += 2;
    end
    if (tready_credit > 0) ready = 1;
    m_axis_tready = ready;
    if (sink_enabled && !sink_flush) begin
      if (stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== stalled_beat))
        fail("readout beat changed or dropped while stalled");
      if (m_axis_tvalid === 1'b1 && ready) begin
        take_beat();
        if (tready_credit > 0) tready_credit--;
      end
      else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid unknown");
      stalled      = m_axis_tvalid === 1'b1 && !ready;
      stalled_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    end
    else stalled = 0;
  end

  function automatic void flush_sink();
    beat_index = 0;
    current    = null;
    stalled    = 0;
  endfunction

  task automatic wait_readout(int limit = 100000);
    int waited;
    waited = 0;
    while (model.expected.size() != 0 || beat_index != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("readout stalled: %0d slots and %0d beats outstanding", model.expected.size(), beat_index == 0 ? 0 : 256 - beat_index));
        break;
      end
    end
  endtask

  // ================================================================
  //  Register port controller
  // ================================================================

  realtime ack_rise_time = 0.0;
  bit      port_abort    = 0;
  bit      ack_unbounded = 0;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  // four-phase access; returns 0 when aborted by the register reset or timed out
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit fill = 0);
    realtime start;
    realtime limit;
    int      waited;
    rdata = 'x;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    @(negedge clk_reg);
    if (port_abort) return;
    reg_req = 1'b1;
    start   = $realtime;
    waited  = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (port_abort || rst_reg_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no acknowledge for %s of 0x%04h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    limit = 6.0 * reg_period + (fill ? 256.0 * period_ns : 0.0);
    if (rst_core_n === 1'b1 && !sink_flush && !ack_unbounded && ack_rise_time - start > limit + 0.01)
      fail($sformatf("acknowledge of 0x%04h after %0.1f ns, limit %0.1f ns", addr, ack_rise_time - start, limit));
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (port_abort || rst_reg_n !== 1'b1) return;
      waited++;
      if (waited > 100) begin
        fail($sformatf("acknowledge of 0x%04h did not fall", addr));
        return;
      end
    end
  endtask

  // one process drives the port, so the access sequence is built once
  bit          port_go    = 0;
  bit          port_write = 0;
  bit          port_fill  = 0;
  bit          port_update = 0;
  logic [15:0] port_addr  = '0;
  logic [31:0] port_wdata = '0;
  logic [31:0] port_rdata = '0;

  initial forever begin
    wait (port_go);
    reg_access(port_write, port_addr, port_wdata, port_rdata, port_fill);
    if (port_update) model.model_reg_write(port_addr, port_wdata);
    port_update = 0;
    port_go     = 0;
  end

  task automatic reg_transfer(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] rdata, input bit fill = 0);
    wait (!port_go);
    port_write = write;
    port_addr  = addr;
    port_wdata = data;
    port_fill  = fill;
    port_go    = 1;
    wait (!port_go);
    rdata = port_rdata;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    wait (!port_go);
    port_write  = 1;
    port_addr   = addr;
    port_wdata  = data;
    port_fill   = addr == REG_TBL_CMD && data[13:12] == 2;
    port_update = 1;
    port_go     = 1;
    wait (!port_go);
  endtask

  // reg_wdata is don't-care on a read, so it is driven at random
  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_transfer(0, addr, $urandom, data);
  endtask

  task automatic reg_check(logic [15:0] addr, string what = "");
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] got;
    if (!model.model_reg_read(addr, value, mask)) return;
    reg_read(addr, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("register 0x%04h %s: read 0x%08h, expected 0x%08h", addr, what, got & mask, value & mask));
  endtask

  task automatic check_counters(string where);
    for (int k = 0; k < 5; k++) reg_check(REG_DROP_TIME + 16'(k), where);
  endtask

  localparam logic [15:0] SETTINGS [15] = '{REG_CTRL, REG_DRIFT_SET, REG_ZL_WINDOW, REG_ZL_REF, REG_DRIFT_MIN,
                                            REG_T_MIN, REG_T_LO, REG_T_HI, REG_T_MAX, REG_WALK, REG_WALK + 16'd5,
                                            REG_WALK + 16'd10, REG_WALK + 16'd17, REG_WALK + 16'd30, REG_WALK + 16'd31};

  task automatic check_settings(string where);
    for (int k = 0; k < 15; k++) reg_check(SETTINGS[k], where);
  endtask

  // base: 0 or 1, or 2 where the specification leaves it open
  task automatic check_status(logic [3:0] synced, logic [3:0] ended, int base, string where);
    logic [31:0] got;
    reg_read(REG_STATUS, got);
    if (got[0] !== 1'b1 || (base < 2 && got[2] !== base[0]) || got[7:4] !== synced || got[11:8] !== ended)
      fail($sformatf("STATUS %s: ready %b base %b synced %b ended %b, expected 1 %s %b %b",
                     where, got[0], got[2], got[7:4], got[11:8], base == 2 ? "x" : $sformatf("%0d", base), synced, ended));
  endtask

  task automatic wait_core_ready(int limit_us = 20);
    logic [31:0] got;
    realtime     start;
    start = $realtime;
    ack_unbounded = 1;
    do begin
      reg_read(REG_STATUS, got);
      if ($realtime - start > limit_us * 1000.0) begin
        fail("STATUS.ready did not rise");
        break;
      end
    end while (got[0] !== 1'b1);
    ack_unbounded = 0;
  endtask

  // ================================================================
  //  Stimulus generation
  // ================================================================

  function automatic void send_hits(int link, int tag, int count, int kind = K_MIX);
    for (int h = 0; h < count; h++) send(link, model.make_hit(link, tag, kind));
  endfunction

  function automatic void send_marker(int link, int tag, bit end_flag = 0, bit start_flag = 0);
    send(link, marker_word(tag, end_flag, start_flag));
  endfunction

  function automatic void start_scan(int tag);
    for (int i = 0; i < 4; i++) send_marker(i, tag, 0, 1);
  endfunction

  // rounds of random hits and markers on every link, each link on its own
  function automatic void random_rounds(int first_tag, int rounds, int low, int high, bit end_scan, int kind = K_MIX);
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < rounds; r++) begin
        send_hits(i, first_tag + r, $urandom_range(high, low), kind);
        send_marker(i, first_tag + r, end_scan && r == rounds - 1);
      end
    end
  endfunction

  function automatic void end_scan(int tag);
    for (int i = 0; i < 4; i++) send_marker(i, tag, 1);
  endfunction

  function automatic void set_rates(int low, int high);
    for (int i = 0; i < 4; i++) link_rate[i] = $urandom_range(high, low);
  endfunction

  // ================================================================
  //  Configuration
  // ================================================================

  task automatic table_write(int lane, int word, logic [63:0] value);
    reg_write(REG_TBL_LO, value[31:0]);
    reg_write(REG_TBL_HI, value[63:32]);
    reg_write(REG_TBL_CMD, {18'd0, 2'd0, 2'd0, 2'(lane), 8'(word)});
    reg_check(REG_TBL_LO, "after a table write");
    reg_check(REG_TBL_HI, "after a table write");
  endtask

  task automatic table_check(int lane, int word);
    logic [63:0] expect_word;
    logic [31:0] low;
    logic [31:0] high;
    expect_word = model.table_mem[lane][word];
    reg_write(REG_TBL_CMD, {18'd0, 2'd1, 2'd0, 2'(lane), 8'(word)});
    reg_read(REG_TBL_LO, low);
    reg_read(REG_TBL_HI, high);
    if ({high, low} !== expect_word)
      fail($sformatf("table lane %0d word %0d: read 0x%016h, expected 0x%016h", lane, word, {high, low}, expect_word));
  endtask

  task automatic table_fill(int lane, logic [63:0] value);
    reg_write(REG_TBL_LO, value[31:0]);
    reg_write(REG_TBL_HI, value[63:32]);
    reg_write(REG_TBL_CMD, {18'd0, 2'd2, 2'd0, 2'(lane), 8'd0});
    reg_check(REG_TBL_LO, "after a table fill");
    reg_check(REG_TBL_HI, "after a table fill");
  endtask

  task automatic fill_tables(int special_words);
    int toff [4];
    int coff [4];
    for (int lane = 0; lane < 4; lane++) begin
      model.fill_toff[lane] = $urandom_range(40) - 20;
      model.fill_coff[lane] = $urandom_range(6) - 3;
      for (int j = 0; j < 4; j++) begin
        toff[j] = model.fill_toff[lane];
        coff[j] = model.fill_coff[lane];
      end
      table_fill(lane, table_word(toff, coff));
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < special_words; k++) begin
        for (int j = 0; j < 4; j++) begin
          toff[j] = $urandom_range(255) - 128;
          coff[j] = $urandom_range(40) - 20;
        end
        table_write(lane, 8 + $urandom_range(239), table_word(toff, coff));
      end
    end
  endtask

  task automatic set_windows(int minimum, int low, int high, int maximum);
    reg_write(REG_T_MIN, 32'(minimum));
    reg_write(REG_T_LO, 32'(low));
    reg_write(REG_T_HI, 32'(high));
    reg_write(REG_T_MAX, 32'(maximum));
  endtask

  task automatic set_walk(int segments);
    for (int k = 0; k < segments; k++) begin
      int n;
      n = $urandom_range(31);
      reg_write(REG_WALK + 16'(n), {16'($urandom_range(1000) - 500), 16'($urandom_range(600) - 300)});
    end
  endtask

  // reset both ports and wait for the clear pass
  task automatic power_on();
    hit_valid     = '0;
    rst_core_n    = 1'b0;
    rst_reg_n     = 1'b0;
    model.model_core_reset();
    for (int lane = 0; lane < 4; lane++)
      for (int w = 0; w < 256; w++) model.table_mem[lane][w] = 'x;
    model.scan_number = 0;
    #(40.0);
    rst_reg_n = 1'b1;
    #(7.3);
    rst_core_n = 1'b1;
    links_enabled = 1;
    sink_enabled  = 1;
    wait_core_ready();
    reg_check(REG_ID, "after power on");
  endtask

  task automatic configure_standard(int special_words = 6);
    fill_tables(special_words);
    set_walk(8);
    set_windows(1000, 3000, 7000, 9000);
    reg_write(REG_ZL_WINDOW, {6'd0, 10'd140, 6'd0, 10'd100});
    reg_write(REG_ZL_REF, 32'(16 * 120));
    reg_write(REG_DRIFT_MIN, 32'd0);
    reg_write(REG_DRIFT_SET, 32'd0);
    reg_write(REG_CTRL, 32'h0);
  endtask

  // end of scan: every slot read back and every count checked
  task automatic finish_scan(int last_tag, string where);
    end_scan(last_tag);
    wait_links_empty(20);
    wait_readout();
    check_counters(where);
  endtask

  // ================================================================
  //  Core reset with its checks
  // ================================================================

  realtime core_reset_fall;
  realtime core_reset_rise;

  // assert rst_core_n for a time; the bench state follows the block's
  task automatic core_reset_pulse(realtime width);
    core_reset_fall = $realtime;
    rst_core_n = 1'b0;
    sink_flush = 1;
    flush_links();
    model.model_core_reset();
    flush_sink();
    #(width);
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  // hit_ready and m_axis_tvalid stay low through the reset and clear pass
  task automatic check_reset_quiet(bit expect_rise);
    realtime quiet_end;
    realtime window_start;
    realtime rise_limit;
    quiet_end    = ((core_reset_fall + 8.0 * period_ns > core_reset_rise) ? core_reset_fall + 8.0 * period_ns : core_reset_rise) + 250.0 * period_ns;
    window_start = core_reset_fall + 4.0 * period_ns;
    rise_limit   = quiet_end + 150.0 * period_ns;
    while ($realtime < window_start) @(negedge clk_core);
    while ($realtime < quiet_end) begin
      if (hit_ready !== 4'h0) fail($sformatf("hit_ready %b during core reset or clear pass", hit_ready));
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid during core reset or clear pass");
      @(negedge clk_core);
    end
    sink_flush = 0;
    if (expect_rise) begin
      while (hit_ready === 4'h0 && $realtime < rise_limit) @(negedge clk_core);
      if (hit_ready === 4'h0) fail("hit_ready did not rise after the clear pass with words offered");
    end
  endtask

  // ================================================================
  //  Test: workload
  // ================================================================

  task automatic test_workload();
    int     rounds;
    int     per_round;
    int     peak;
    int     total;
    longint first_cycle;
    longint window_start;
    longint window_end;
    longint hits_start;
    longint hits_end;
    longint run_start;
    int     tag;
    real    rate;

    power_on();
    configure_standard(4);
    rounds    = 12;
    per_round = 900;
    peak      = 4 * $urandom_range(33, 25);
    total     = 4 * rounds * per_round;
    tag       = $urandom_range(255);
    tready_pct = 100;
    for (int i = 0; i < 4; i++) link_rate[i] = 100;
    start_scan(tag);
    for (int i = 0; i < 4; i++) begin
      for (int r = 1; r <= rounds; r++) begin
        for (int h = 0; h < per_round; h++) begin
          if ($urandom_range(99) < 40) send(i, model.make_hit(i, tag + r, K_TAG, model.column_for(i, peak + $urandom_range(7))));
          else send(i, model.make_hit(i, tag + r, $urandom_range(9) == 0 ? K_EARLY : $urandom_range(8) == 0 ? K_LATE : K_TAG));
        end
        send_marker(i, tag + r, r == rounds);
      end
    end
    hits_taken = 0;
    run_start  = cycle;
    while (hits_taken < total / 20) @(negedge clk_core);
    window_start = cycle;
    hits_start   = hits_taken;
    while (hits_taken < total - total / 20) begin
      @(negedge clk_core);
      if (cycle - run_start > 200000) break;
    end
    window_end = cycle;
    hits_end   = hits_taken;
    wait_links_empty(20);
    wait_readout();
    check_counters("after workload");
    rate = real'(hits_end - hits_start) / real'(window_end - window_start);
    $display("FIGURE hits_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycle - run_start);
  endtask

  // ================================================================
  //  Test: merges, bank conflicts, close with hits in flight
  // ================================================================

  task automatic test_merge();
    int tag;
    int bin;
    int word;
    power_on();
    configure_standard(0);
    tag = $urandom_range(255);
    tready_pct = 70;
    for (int i = 0; i < 4; i++) link_rate[i] = 100;
    start_scan(tag);

    // all links on one bin
    bin = $urandom_range(1000, 20);
    for (int i = 0; i < 4; i++)
      for (int h = 0; h < 300; h++) send(i, model.make_hit(i, tag + 1, K_TAG, model.column_for(i, bin)));
    for (int i = 0; i < 4; i++) send_marker(i, tag + 1);

    // one bank, a different word per link, then the marker at once
    for (int i = 0; i < 4; i++)
      for (int h = 0; h < 250; h++) send(i, model.make_hit(i, tag + 2, K_TAG, model.column_for(i, 64 * (2 * i + 3) + 4 * 5 + (h % 4))));
    for (int i = 0; i < 4; i++) send_marker(i, tag + 2);

    // pairs on one bin and on one word, slots on both sides
    word = 4 * $urandom_range(250, 5);
    for (int h = 0; h < 300; h++) begin
      send(0, model.make_hit(0, tag + 3, K_MIX, model.column_for(0, word)));
      send(1, model.make_hit(1, tag + 3, K_MIX, model.column_for(1, word)));
      send(2, model.make_hit(2, tag + 3, K_MIX, model.column_for(2, word + 1 + (h % 3))));
      send(3, model.make_hit(3, tag + 3, K_MIX, model.column_for(3, word + 3)));
    end
    for (int i = 0; i < 4; i++) send_marker(i, tag + 3);

    // random bursts with conflicts on two banks
    for (int r = 4; r < 7; r++) begin
      for (int i = 0; i < 4; i++) begin
        for (int h = 0; h < 200; h++)
          send(i, model.make_hit(i, tag + r, K_MIX, model.column_for(i, 64 * $urandom_range(15) + 4 * (r % 2 ? 7 : 8) + $urandom_range(3))));
        send_marker(i, tag + r);
      end
    end
    wait_links_empty(20);
    wait_readout();
    check_counters("after merge rounds");

    // one bin past saturation, with readout stalls
    bin = $urandom_range(1000, 20);
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < 16500; h++) send(i, model.make_hit(i, tag + 7, K_TAG, model.column_for(i, bin)));
      send_marker(i, tag + 7);
    end
    wait_links_empty(20);
    finish_scan(tag + 8, "after saturation");
  endtask

  // ================================================================
  //  Test: slots, staggered markers, hold rule, end of scan
  // ================================================================

  task automatic test_slots();
    int tag;
    int q;
    int waiting;
    bit held;
    power_on();
    configure_standard(6);
    set_windows(-2000, 2000, 6000, 10000);
    tag = 248 + $urandom_range(7);
    tready_pct = 60;
    set_rates(30, 100);
    start_scan(tag);
    wait_links_empty(10);
    check_status(4'hF, 4'h0, 1, "after start");

    // staggered links, hits into tag-1 and tag+1
    random_rounds(tag + 1, 8, 10, 120, 0);
    wait_links_empty(40);
    wait_readout();
    check_counters("after staggered rounds");

    // one link one marker ahead, then trying two ahead
    q = tag + 8;
    for (int i = 0; i < 4; i++) link_rate[i] = 100;
    send_hits(0, q + 1, 20);
    send_marker(0, q + 1);
    send_hits(0, q + 2, 20);
    send_marker(0, q + 2);
    send_hits(0, q + 3, 5);
    while (link_q[0].size() > 5) @(negedge clk_core);
    wait_cycles(12);
    waiting = link_q[0].size();
    for (int i = 1; i < 4; i++) send_hits(i, q + 1, 40);
    held = 1;
    for (int k = 0; k < 300; k++) begin
      if (hit_ready[0] !== 1'b0 || link_q[0].size() != waiting) held = 0;
      @(negedge clk_core);
    end
    if (!held) fail("link two markers ahead was not held");
    for (int i = 1; i < 4; i++)
      if (link_q[i].size() != 0) fail($sformatf("link %0d did not proceed while link 0 was held", i));
    for (int i = 1; i < 4; i++) send_marker(i, q + 1);
    for (int k = 0; k < 300 && link_q[0].size() != 0; k++) @(negedge clk_core);
    if (link_q[0].size() != 0) fail("held link did not proceed after the others' markers");

    // the others catch up, then links end one after another
    for (int i = 1; i < 4; i++) begin
      send_hits(i, q + 2, 30);
      send_marker(i, q + 2);
      send_hits(i, q + 3, 30);
    end
    send_marker(0, q + 3, 1);
    send_marker(1, q + 3, 1);
    wait_links_empty(30);

    // words after a link's end are discarded
    send_hits(0, q + 4, 3, K_TAG);
    send_marker(1, q + 4);
    wait_links_empty(30);
    check_status(4'hC, 4'h3, 1, "with two links ended");
    send_marker(2, q + 3, 1);
    send_marker(3, q + 3);
    send_hits(3, q + 4, 50);
    send_marker(3, q + 4, 1);
    set_rates(40, 100);
    wait_links_empty(20);
    wait_readout();
    check_counters("after end of scan");
    check_status(4'h0, 4'hF, 2, "after end of scan");

    // a second scan after the first has ended, empty scan last
    tag = $urandom_range(255);
    start_scan(tag);
    random_rounds(tag + 1, 4, 5, 60, 1);
    wait_links_empty(20);
    wait_readout();
    tag = $urandom_range(255);
    for (int i = 0; i < 4; i++) send_marker(i, tag, 1, 1);
    wait_links_empty(20);
    wait_readout();
    check_counters("after empty scan");
  endtask

  // ================================================================
  //  Test: every bank under pressure, link status one link at a time
  // ================================================================

  function automatic void send_channel(int link, int tag, int kind, int bank, int word, int lane);
    send(link, model.make_hit(link, tag, kind, model.column_for(link, 64 * word + 4 * bank + lane)));
  endfunction

  // random order of 0 to size-1
  function automatic void permute(output int order [16], input int size);
    for (int k = 0; k < 16; k++) order[k] = k;
    for (int k = size - 1; k > 0; k--) begin
      int j;
      int held;
      j        = $urandom_range(k);
      held     = order[k];
      order[k] = order[j];
      order[j] = held;
    end
  endfunction

  task automatic test_banks();
    int          tag;
    int          order [16];
    int          banks [16];
    logic [31:0] got;
    logic [3:0]  synced;
    logic [3:0]  ended;
    int          r;
    int          count;
    int          pair;
    int          pairs [16];
    longint      stalls_before [4];
    power_on();
    configure_standard(0);
    tag = $urandom_range(255);
    tready_pct = 100;
    for (int i = 0; i < 4; i++) link_rate[i] = 100;

    // links started one at a time in random order
    check_status(4'h0, 4'h0, 0, "before start");
    permute(order, 4);
    synced = '0;
    for (int k = 0; k < 4; k++) begin
      send_marker(order[k], tag, 0, 1);
      wait_links_empty(20);
      synced[order[k]] = 1'b1;
      check_status(synced, 4'h0, 1, $sformatf("after start of link %0d", order[k]));
    end

    // One bank a link, three kinds of stream. One word merges at full
    // rate. Two words in alternation need a new pending entry for each
    // head, so they may run at half rate (section 5.2). One word with a
    // second word on every sixth hit brings two new words at one clk_div2
    // edge in three, and the entry committed at each edge makes room, so
    // it must run at full rate like one word.
    permute(banks, 16);
    r = 1;
    for (int round = 0; round < 12; round++) begin
      int    kind;
      string name;
      kind = round % 3;
      name = kind == 0 ? "one-word" : kind == 1 ? "two-word" : "sixth-hit";
      wait_links_empty(80);
      for (int i = 0; i < 4; i++) send_channel(i, tag + r, K_TAG, banks[4 * (round / 3) + i], $urandom_range(15), $urandom_range(3));
      wait_links_empty(4);
      for (int i = 0; i < 4; i++) stalls_before[i] = stall_cycles[i];
      for (int i = 0; i < 4; i++) begin
        int first_word;
        int second_word;
        bit second;
        first_word  = $urandom_range(15);
        second_word = (first_word + 1 + $urandom_range(14)) % 16;
        for (int h = 0; h < 100; h++) begin
          second = kind == 1 ? h % 2 == 1 : kind == 2 ? h % 6 == 5 : 0;
          send_channel(i, tag + r, K_TAG, banks[4 * (round / 3) + i], second ? second_word : first_word, $urandom_range(3));
        end
      end
      wait_links_empty(0);
      for (int i = 0; i < 4; i++)
        if (stall_cycles[i] - stalls_before[i] > (kind == 1 ? 100 : 2))
          fail($sformatf("%s stream to bank %0d held link %0d for %0d of 100 words", name,
                         banks[4 * (round / 3) + i], i, stall_cycles[i] - stalls_before[i]));
    end
    for (int i = 0; i < 4; i++) send_marker(i, tag + r);
    r++;

    // every bank in turn from all links, words of three slots, merges in every count lane
    permute(banks, 16);
    for (int b = 0; b < 16; b++) begin
      for (int h = 0; h < 40; h++) begin
        int shared_word;
        int shared_lane;
        shared_word = $urandom_range(15);
        shared_lane = $urandom_range(3);
        for (int i = 0; i < 4; i++) begin
          int kind;
          kind = $urandom_range(5) == 0 ? K_EARLY : $urandom_range(4) == 0 ? K_LATE : K_TAG;
          if ($urandom_range(99) < 40) send_channel(i, tag + r, K_TAG, banks[b], shared_word, $urandom_range(2) == 0 ? shared_lane : 1);
          else send_channel(i, tag + r, kind, banks[b], $urandom_range(15), $urandom_range(3));
        end
      end
      if (b % 4 == 3) begin
        for (int i = 0; i < 4; i++) send_marker(i, tag + r);
        r++;
      end
    end

    // A hot bin chained commit after commit, then a few other words of its
    // bank. The readout is throttled so that its reads of the bank come at
    // irregular times, between and during the chains.
    tready_pct = 30;
    permute(banks, 16);
    for (int b = 0; b < 16; b++) begin
      for (int burst = 0; burst < 8; burst++) begin
        int hot_word;
        int hot_lane;
        hot_word = $urandom_range(15);
        hot_lane = $urandom_range(3);
        count = $urandom_range(36, 20);
        for (int h = 0; h < count; h++)
          for (int i = 0; i < 4; i++) send_channel(i, tag + r, K_TAG, banks[b], hot_word, hot_lane);
        count = $urandom_range(4, 1);
        for (int h = 0; h < count; h++)
          for (int i = 0; i < 4; i++)
            send_channel(i, tag + r, $urandom_range(3) == 0 ? K_LATE : K_TAG, banks[b], $urandom_range(15), $urandom_range(3));
      end
      if (b % 2 == 1) begin
        for (int i = 0; i < 4; i++) send_marker(i, tag + r);
        r++;
      end
    end
    wait_links_empty(20);
    tready_pct = 100;
    wait_readout();
    check_counters("after bank pressure");

    // One count of each bank from all four links, 64 merged entries in a
    // row. The chain meets the sum limit every 24 entries, the queue fills
    // behind it, and then both heads leave together.
    permute(banks, 16);
    for (int b = 0; b < 16; b++) begin
      int hot_word;
      int hot_lane;
      hot_word = $urandom_range(15);
      hot_lane = $urandom_range(3);
      for (int h = 0; h < 64; h++)
        for (int i = 0; i < 4; i++) send_channel(i, tag + r, K_TAG, banks[b], hot_word, hot_lane);
    end
    wait_links_empty(20);

    // Readout reads stepped across the end of a chain. Links 0 and 1 chain
    // one count of a word, links 2 and 3 one count of a word in the other
    // bank of a readout pair, for 50 merged entries of two hits, and two
    // new words of each bank follow. The readout waits with its eight-beat
    // FIFO full, so the pair it reads next is eight beats past the last
    // beat taken, and it is released for one pair a chain. The chain's
    // 96th count commits about 60 cycles after its first hit, and the
    // releases put the read on each clk_div2 edge from four before that
    // commit to four after it, in each count lane.
    tready_hold = 1;
    for (int m = 0; m < 3; m++)
      for (int i = 0; i < 4; i++) send_marker(i, tag + r + m);
    r += 3;
    wait_links_empty(300);
    pair = int'(((256 * slots_read + beat_index + 8) % 16) / 2);
    for (int lane = 0; lane < 4; lane++) begin
      for (int offset = 47; offset <= 63; offset += 2) begin
        for (int k = 0; k < 8; k++) begin
          int hot_word  [2];
          int new_words [2][2];
          for (int side = 0; side < 2; side++) begin
            hot_word[side]     = $urandom_range(15);
            new_words[side][0] = (hot_word[side] + 1 + $urandom_range(6)) % 16;
            new_words[side][1] = (hot_word[side] + 8 + $urandom_range(7)) % 16;
          end
          wait_links_empty(0);
          for (int h = 0; h < 52; h++)
            for (int i = 0; i < 4; i++)
              send_channel(i, tag + r, K_TAG, 2 * pair + i / 2, h < 50 ? hot_word[i / 2] : new_words[i / 2][h - 50],
                           h < 50 ? lane : $urandom_range(3));
          release_at.push_back(cycle + offset);
          pair = (pair + 1) % 8;
        end
      end
    end
    while (release_at.size() != 0 || tready_credit != 0) @(negedge clk_core);
    wait_links_empty(20);
    tready_hold = 0;
    wait_readout();
    check_counters("after stepped reads");

    // Mirrored streams on the two banks of a readout pair. Links 0 and 1
    // send the same words to the two banks of one pair, links 2 and 3 to
    // another pair. The readout reads both banks of a pair in one clk_div2
    // cycle and the links share no bank, so the two links of each pair
    // must see the same hit_ready in every cycle. A second word once in
    // 26 hits and two hits to a third pair let the reads fall on every
    // alignment of the stream.
    permute(pairs, 8);
    for (int g = 0; g < 4; g++) begin
      int stream_pair [2];
      int other_pair  [2];
      int hot_word    [2];
      int second_word [2];
      for (int m = 0; m < 3; m++)
        for (int i = 0; i < 4; i++) send_marker(i, tag + r + m);
      r += 3;
      wait_links_empty(60);
      for (int side = 0; side < 2; side++) begin
        stream_pair[side] = pairs[2 * g + side];
        other_pair[side]  = pairs[(2 * g + 2 + side) % 8];
        hot_word[side]    = $urandom_range(15);
        second_word[side] = (hot_word[side] + 1 + $urandom_range(14)) % 16;
      end
      for (int h = 0; h < 26 * 25; h++) begin
        for (int side = 0; side < 2; side++) begin
          int bank;
          int word;
          int lane;
          if (h % 26 >= 24) begin
            bank = 2 * other_pair[side];
            word = $urandom_range(15);
          end else begin
            bank = 2 * stream_pair[side];
            word = h % 26 == 1 ? second_word[side] : hot_word[side];
          end
          lane = $urandom_range(3);
          send_channel(2 * side,     tag + r, K_TAG, bank,     word, lane);
          send_channel(2 * side + 1, tag + r, K_TAG, bank + 1, word, lane);
        end
      end
      mirror_diff = '{0, 0};
      mirror_on   = 1;
      wait_links_empty(0);
      mirror_on = 0;
      for (int side = 0; side < 2; side++)
        if (mirror_diff[side] != 0)
          fail($sformatf("links %0d and %0d mirrored into banks %0d and %0d: hit_ready differed in %0d cycles",
                         2 * side, 2 * side + 1, 2 * stream_pair[side], 2 * stream_pair[side] + 1, mirror_diff[side]));
    end
    wait_links_empty(20);
    wait_readout();
    check_counters("after mirrored pairs");

    // links ended one at a time in random order
    for (int i = 0; i < 4; i++) send_hits(i, tag + r, 20);
    wait_links_empty(20);
    permute(order, 4);
    ended = '0;
    for (int k = 0; k < 3; k++) begin
      send_marker(order[k], tag + r, 1);
      wait_links_empty(20);
      ended[order[k]]  = 1'b1;
      synced[order[k]] = 1'b0;
      check_status(synced, ended, 1, $sformatf("after end of link %0d", order[k]));
    end
    send_marker(order[3], tag + r, 1);
    wait_links_empty(20);
    wait_readout();
    check_status(4'h0, 4'hF, 2, "after end of scan");
    check_counters("after end of scan");

    // a new scan started from the highest link down; the state the other
    // links report until their own start is left open
    tag = $urandom_range(255);
    synced = '0;
    for (int k = 3; k >= 0; k--) begin
      send_marker(k, tag, 0, 1);
      wait_links_empty(20);
      synced[k] = 1'b1;
      reg_read(REG_STATUS, got);
      if (got[2] !== 1'b1 || got[7:4] !== synced || (got[11:8] & synced) !== 4'h0)
        fail($sformatf("STATUS after restart of link %0d: base %b synced %b ended %b, expected 1 %b", k, got[2], got[7:4], got[11:8], synced));
    end
    random_rounds(tag + 1, 2, 20, 60, 1);
    wait_links_empty(20);
    wait_readout();
    check_counters("after second scan");
  endtask

  // ================================================================
  //  Test: ring full with the readout held
  // ================================================================

  task automatic test_ring();
    int  tag;
    int  stopped;
    bit  full;
    power_on();
    configure_standard(4);
    tag = $urandom_range(255);
    tready_hold = 1;
    for (int i = 0; i < 4; i++) link_rate[i] = 100;
    start_scan(tag);
    random_rounds(tag + 1, 14, 10, 40, 0);
    full    = 0;
    stopped = 0;
    for (int k = 0; k < 20000 && !full; k++) begin
      @(negedge clk_core);
      if (hit_ready === 4'h0 && !links_empty()) stopped++;
      else stopped = 0;
      if (stopped >= 400) full = 1;
    end
    if (!full) fail("links were never held with the readout stopped");
    if (m_axis_tvalid !== 1'b1) fail("no readout beat waiting while the ring is full");
    wait_cycles(200);
    tready_hold = 0;
    tready_pct  = 100;
    wait_links_empty(20);
    wait_readout();
    check_counters("after ring full");

    // stall again mid-slot with markers running, then end
    tready_pct = 30;
    random_rounds(tag + 15, 6, 10, 30, 0);
    wait_cycles(300);
    tready_hold = 1;
    wait_cycles(3000);
    tready_hold = 0;
    finish_scan(tag + 21, "after second stall");
  endtask

  // ================================================================
  //  Test: tables and window registers during traffic, drop counters
  // ================================================================

  task automatic test_tables();
    int          tag;
    int          words [4][6];
    int          toff [4];
    int          coff [4];
    logic [31:0] got;
    power_on();
    configure_standard(2);

    // words with channel drops at both ends of the column range
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin toff[j] = j; coff[j] = -100 + j; end
      table_write(lane, 0, table_word(toff, coff));
      for (int j = 0; j < 4; j++) begin toff[j] = -j; coff[j] = 100 - j; end
      table_write(lane, 255, table_word(toff, coff));
    end

    // unmapped addresses
    reg_write(16'h000C, 32'hDEAD_BEEF);
    reg_write(16'h0040, 32'h1234_5678);
    reg_write(16'hFFFF, 32'hFFFF_FFFF);
    for (int k = 0; k < 6; k++) begin
      logic [15:0] addr;
      addr = k == 0 ? 16'h000C : k == 1 ? 16'h0015 : k == 2 ? 16'h001F : k == 3 ? 16'h0040 : k == 4 ? 16'h0103 : 16'hFFFF;
      reg_read(addr, got);
      if (got !== 32'h0) fail($sformatf("unmapped address 0x%04h reads 0x%08h", addr, got));
    end
    check_settings("after unmapped writes");
    check_settings("read again");

    // words of unsynchronized links and wrong markers
    tag = $urandom_range(255);
    set_rates(50, 100);
    for (int i = 0; i < 4; i++) begin
      send(i, hit_word(tag + 1, 10, 0, 5000, 0));
      send(i, hit_word(tag, 20, 1, 5000, 0));
      send_marker(i, tag + 1);
      send(i, hit_word(tag + 1, 30, 2, 5000, 0));
    end
    wait_links_empty(20);
    check_status(4'h0, 4'h0, 0, "before start");
    for (int i = 0; i < 3; i++) send_marker(i, tag, 0, 1);
    wait_links_empty(20);
    check_status(4'h7, 4'h0, 1, "with three links started");
    send_marker(3, tag + 5, 0, 1);
    wait_links_empty(20);
    send_marker(3, tag, 0, 1);
    wait_links_empty(20);
    send_marker(0, tag, 0, 1);
    send_marker(1, tag + 3);
    send_marker(2, tag + 2);
    wait_links_empty(20);
    check_status(4'hF, 4'h0, 1, "after wrong markers");
    check_counters("after link rules");

    // reserve the words and segments written under traffic
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 6; k++) begin
        words[lane][k] = 1 + 40 * k + $urandom_range(30);
        model.reserved_word[lane][words[lane][k]] = 1;
      end
    model.reserved_segment[3]  = 1;
    model.reserved_segment[17] = 1;
    model.reserved_segment[30] = 1;
    model.guard_band = 80;

    for (int r = 1; r <= 6; r++) begin
      set_rates(30, 70);
      for (int i = 0; i < 4; i++) begin
        send_hits(i, tag + r, 120);
        for (int h = 0; h < 6; h++) send(i, model.make_hit(i, tag + r + 100, K_TAG));
        for (int h = 0; h < 6; h++) send(i, model.make_hit(i, tag + r, K_TAG, $urandom_range(3) + ($urandom_range(1) ? 0 : 1020)));
        send_marker(i, tag + r);
      end
      wait_cycles(20);
      case (r)
        1: begin
          reg_write(REG_T_MIN, 32'(model.t_min - 40));
          reg_write(REG_T_MAX, 32'(model.t_max + 35));
          reg_write(REG_T_LO, 32'(model.t_lo + 25));
          reg_write(REG_T_HI, 32'(model.t_hi - 30));
          reg_check(REG_T_MIN, "under traffic");
          reg_check(REG_T_LO, "under traffic");
          reg_check(REG_T_HI, "under traffic");
          reg_check(REG_T_MAX, "under traffic");
        end
        2: begin
          reg_write(REG_WALK + 16'd3, {16'($urandom_range(400) - 200), 16'($urandom_range(2000) - 1000)});
          reg_write(REG_WALK + 16'd17, {16'($urandom_range(4000) - 2000), 16'($urandom_range(300) - 150)});
          reg_write(REG_WALK + 16'd30, {16'h8000, 16'h7FFF});
          reg_check(REG_WALK + 16'd3, "under traffic");
          reg_check(REG_WALK + 16'd17, "under traffic");
          reg_check(REG_WALK + 16'd30, "under traffic");
          reg_write(REG_ZL_WINDOW, {6'd0, 10'($urandom_range(1023)), 6'd0, 10'($urandom_range(1023))});
          reg_write(REG_ZL_REF, 32'($urandom_range(16383)));
          reg_write(REG_DRIFT_MIN, 32'($urandom_range(65535)));
          reg_write(REG_CTRL, {25'd0, 3'($urandom_range(7)), 4'd0});
          for (int k = 0; k < 3; k++) reg_check(REG_CTRL, "read repeatedly");
          check_settings("under traffic");
          check_settings("under traffic, read again");
        end
        3, 4: begin
          for (int lane = 2 * (r - 3); lane < 2 * (r - 3) + 2; lane++) begin
            for (int k = 0; k < 6; k++) begin
              for (int j = 0; j < 4; j++) begin
                toff[j] = $urandom_range(255) - 128;
                coff[j] = $urandom_range(60) - 30;
              end
              table_write(lane, words[lane][k], table_word(toff, coff));
            end
            for (int k = 0; k < 6; k++) table_check(lane, words[lane][k]);
          end
        end
        default: ;
      endcase
      wait_links_empty(10);
    end
    check_counters("after writes under traffic");
    for (int lane = 0; lane < 4; lane++) for (int w = 0; w < 256; w++) model.reserved_word[lane][w] = 0;
    foreach (model.reserved_segment[n]) model.reserved_segment[n] = 0;
    model.guard_band = 0;

    // every column of the written words, every walk segment
    set_rates(60, 100);
    for (int r = 7; r <= 9; r++) begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 6; k++)
          for (int j = 0; j < 4; j++) send(i, model.make_hit(i, tag + r, K_MIX, 4 * words[i][k] + j));
        for (int h = 0; h < 30; h++) send(i, model.make_hit(i, tag + r, K_MIX));
        send_marker(i, tag + r);
      end
    end
    wait_links_empty(20);
    check_counters("after written words");

    // counters clear on a write
    reg_write(REG_DROP_TIME, 32'h1);
    reg_write(REG_DROP_CHANNEL, 32'h0);
    reg_write(REG_DROP_SLOT, 32'hFFFF_FFFF);
    reg_write(REG_DROP_WORD, 32'h5);
    reg_write(REG_HIT_COUNT, 32'h0);
    check_counters("after clearing");
    for (int lane = 0; lane < 4; lane++) table_check(lane, 0);

    // fill one lane after a read of another word
    begin
      int lane;
      lane = $urandom_range(3);
      for (int j = 0; j < 4; j++) begin toff[j] = $urandom_range(40) - 20; coff[j] = $urandom_range(10) - 5; end
      table_check(lane, $urandom_range(255));
      table_fill(lane, table_word(toff, coff));
      table_check(lane, $urandom_range(255));
      table_write(lane, words[lane][0], model.table_mem[3 - lane][words[3 - lane][1]]);
      table_check(lane, words[lane][0]);
    end
    for (int i = 0; i < 4; i++) send_hits(i, tag + 10, 40);
    finish_scan(tag + 10, "at end of scan");
  endtask

  // ================================================================
  //  Test: drift set between markers, drift tracking
  // ================================================================

  task automatic drift_round_traffic(int tag, int zero_loss, int others, int peak);
    for (int i = 0; i < 4; i++) begin
      for (int h = 0; h < zero_loss; h++) begin
        int raw;
        raw = peak + ($urandom_range(9) == 0 ? int'($urandom_range(2)) - 1 : 0);
        send(i, model.make_hit(i, tag, K_TAG, raw - model.fill_coff[i]));
      end
      send_hits(i, tag, others, $urandom_range(3) == 0 ? K_MIX : K_TAG);
      send_marker(i, tag);
    end
  endtask

  task automatic test_drift();
    int          tag;
    int          values [10] = '{0, 7, 8, -8, -9, 24, -25, 300, -300, 1000};
    logic [31:0] got;
    power_on();
    configure_standard(0);
    reg_write(REG_ZL_WINDOW, {6'd0, 10'd260, 6'd0, 10'd200});
    reg_write(REG_ZL_REF, 32'(16 * 230));
    reg_write(REG_DRIFT_MIN, 32'd0);
    reg_write(REG_CTRL, 32'h10);
    tag = $urandom_range(255);
    tready_pct = 80;
    set_rates(60, 100);
    start_scan(tag);
    wait_links_empty(50);

    // drift set changed between markers
    for (int r = 1; r <= 10; r++) begin
      reg_write(REG_DRIFT_SET, 32'(values[r - 1]));
      drift_round_traffic(tag + r, 10, 50, 230 + $urandom_range(6) - 3);
      wait_links_empty(400);
      reg_check(REG_DRIFT, $sformatf("after drift set round %0d", r));
    end
    check_counters("after drift set rounds");

    // tracking a peak three channels above the reference
    reg_write(REG_DRIFT_SET, 32'(-500));
    reg_write(REG_DRIFT_MIN, 32'd8);
    reg_write(REG_CTRL, 32'h21);
    for (int r = 11; r <= 22; r++) begin
      drift_round_traffic(tag + r, 40, 20, 233);
      wait_links_empty(400);
      if (r % 3 == 0) reg_check(REG_DRIFT, $sformatf("tracking round %0d", r));
    end
    if (model.tracker_drift < 32 || model.tracker_drift > 52) fail($sformatf("bench: model drift %0d did not settle near 48", model.tracker_drift));
    reg_check(REG_DRIFT, "after tracking");
    finish_scan(tag + 23, "after tracking");
    wait_cycles(400);
    reg_check(REG_DRIFT, "at end of scan");
    reg_read(REG_DRIFT, got);
    $display("drift read back %0d, model %0d", sext(got, 16), model.tracker_drift);
  endtask

  // ================================================================
  //  Test: idle entry and wake
  // ================================================================

  // cycles from the last accepted word to the idle fall of hit_ready
  task automatic wait_idle_fall(output int fall_cycle, input longint since);
    fall_cycle = -1;
    for (int k = 0; k < 4000; k++) begin
      @(negedge clk_core);
      if (hit_ready === 4'h0 && links_empty()) begin
        fall_cycle = int'(cycle - since);
        return;
      end
    end
    fail("block did not go idle");
  endtask

  task automatic offer_at(int link, logic [63:0] word, longint at_cycle);
    link_not_before[link] = at_cycle;
    send(link, word);
  endtask

  task automatic wait_taken(int link, int limit, string what);
    for (int k = 0; k < 200 && link_q[link].size() != 0; k++) @(negedge clk_core);
    if (link_q[link].size() != 0) fail($sformatf("%s: hit on link %0d not taken", what, link));
    else if (accept_delay[link] > limit)
      fail($sformatf("%s: hit on link %0d taken %0d cycles after it was offered", what, link, accept_delay[link]));
  endtask

  task automatic test_idle();
    int          tag;
    int          fall;
    int          base_fall;
    longint      start;
    logic [31:0] got;
    power_on();
    configure_standard(2);
    tag = $urandom_range(255);
    tready_pct = 100;
    for (int i = 0; i < 4; i++) link_rate[i] = 100;
    start_scan(tag);
    random_rounds(tag + 1, 1, 20, 40, 0);
    wait_links_empty(10);
    wait_readout();

    // idle entry after one hit
    send(0, model.make_hit(0, tag + 2, K_TAG));
    wait_links_empty(0);
    start = accept_cycle[0];
    wait_idle_fall(base_fall, start);
    $display("idle after %0d cycles", base_fall);
    wait_cycles(50);

    // a hit offered at every cycle around the stop
    for (int k = -6; k <= 8; k++) begin
      int link;
      link = (k + 8) % 4;
      send(0, model.make_hit(0, tag + 2, K_TAG));
      wait_links_empty(0);
      start = accept_cycle[0];
      offer_at(link, model.make_hit(link, tag + 2, K_MIX), start + base_fall + k);
      wait_taken(link, 2, $sformatf("offer at idle offset %0d", k));
      wait_cycles(base_fall + 40);
      if (hit_ready !== 4'h0) fail($sformatf("block awake %0d cycles after the offer at idle offset %0d", base_fall + 40, k));
    end

    // a second link offered at every cycle around the wake
    for (int k = 0; k <= 5; k++) begin
      int link;
      link = 1 + k % 3;
      start = cycle + 3;
      offer_at(0, model.make_hit(0, tag + 2, K_MIX), start);
      offer_at(link, model.make_hit(link, tag + 2, K_MIX), start + k);
      wait_taken(0, 2, "wake");
      wait_taken(link, 2, $sformatf("wake offset %0d", k));
      wait_cycles(base_fall + 60);
    end

    // register request as the wake source
    for (int k = 0; k <= 6; k += 2) begin
      fork
        reg_read(REG_ID, got);
        begin
          @(posedge reg_req);
          @(negedge clk_core);
          offer_at(k % 4, model.make_hit(k % 4, tag + 2, K_MIX), cycle + k);
          wait_taken(k % 4, 2, $sformatf("register wake offset %0d", k));
        end
      join
      if (got !== ID_VALUE) fail("ID read at wake");
      wait_cycles(base_fall + 60);
    end

    // markers then a stop: the slot closes and streams out while the links are quiet
    random_rounds(tag + 2, 2, 3, 10, 0);
    wait_links_empty(0);
    wait_readout(3000);
    check_counters("after idle rounds");
    wait_cycles(300);
    finish_scan(tag + 4, "at end of scan");
    wait_cycles(500);
    if (hit_ready !== 4'h0) fail("block did not stop after the end of scan");
    if (m_axis_tvalid !== 1'b0) fail("readout valid after the end of scan");
  endtask

  // ================================================================
  //  Test: core reset in mid-traffic at the minimum length
  // ================================================================

  task automatic test_reset_core();
    int tag;
    power_on();
    configure_standard(4);
    tag = $urandom_range(255);
    tready_pct = 70;
    set_rates(50, 100);
    start_scan(tag);
    random_rounds(tag + 1, 20, 40, 150, 0);
    for (int n = 0; n < 3; n++) begin

      // in traffic, in a readout, then right after a slot closes
      if (n == 0) wait_cycles($urandom_range(1500, 600));
      else if (n == 1) begin
        while (beat_index < 40) @(negedge clk_core);
      end
      else wait_cycles($urandom_range(300, 100));
      #($urandom_range(900) / 1000.0 * period_ns);
      trace = $test$plusargs("trace");
      core_reset_pulse(2.0 * period_ns);

      // words taken before the reset acts are lost with it, so offer the new scan once hit_ready is low
      while (hit_ready !== 4'h0 && $realtime < core_reset_fall + 4.0 * period_ns) @(negedge clk_core);
      if (hit_ready !== 4'h0) fail("hit_ready high four cycles into a core reset");

      // the aggregator carries on with the old scan, so those words must
      // be discarded until each link's start marker (review case S3)
      for (int i = 0; i < 4; i++) begin
        send(i, hit_word(tag + 1, $urandom_range(1023), 0, 0, 0));
        send_marker(i, tag + 1);
        send(i, hit_word(tag + 2, $urandom_range(1023), 0, 0, 0));
      end

      // new scan offered through the reset with reset settings
      tag = $urandom_range(255);
      for (int i = 0; i < 4; i++) link_rate[i] = 100;
      start_scan(tag);
      for (int i = 0; i < 4; i++) begin
        send(i, hit_word(tag + 1, $urandom_range(1023), 0, model.table_toff(i, 0) + 0, 0));
        send_hits(i, tag + 1, 20, K_MIX);
        send_hits(i, tag + 1, 20, K_TIME);
      end
      check_reset_quiet(1);
      wait_links_empty(20);
      trace = 0;
      check_settings("after core reset");
      reg_check(REG_DRIFT, "after core reset");
      check_counters("after core reset");
      check_status(4'hF, 4'h0, 1, "after core reset");

      // configure again and carry on
      set_walk(6);
      set_windows(-500, 1500, 5500, 9000);
      reg_write(REG_DRIFT_SET, 32'($urandom_range(64) - 32));
      set_rates(50, 100);
      random_rounds(tag + 1, n == 2 ? 4 : 12, 40, 150, 0);
    end
    wait_links_empty(20);
    finish_scan(tag + 5, "at end of scan");
  endtask

  // ================================================================
  //  Test: resets meeting register transfers
  // ================================================================

  task automatic test_reset_port();
    int          restart_delay = 0;
    int          tag;
    logic [31:0] got;
    realtime     request;
    realtime     reset_at;
    realtime     early_limit;
    realtime     late_limit;
    bit          early;
    void'($value$plusargs("restart_delay=%d", restart_delay));
    power_on();
    configure_standard(2);

    // core reset in each clk_reg cycle of a read and of a write
    for (int n = 0; n < 16; n++) begin
      bit write;
      int k;
      write = n % 2;
      k     = n / 2;
      reg_write(REG_DRIFT_SET, 32'h1234);
      reg_write(REG_DRIFT_MIN, 32'h0);
      ack_rise_time = 0.0;
      ack_unbounded = 1;
      fork
        reg_transfer(write, write ? REG_DRIFT_MIN : REG_DRIFT_SET, 32'h5A5A, got);
        begin
          @(posedge reg_req);
          request = $realtime;
          #(k * reg_period + $urandom_range(1000) / 1000.0 * reg_period);
          reset_at = $realtime;
          rst_core_n = 1'b0;
          model.model_core_reset();
          #(2.0 * period_ns);
          rst_core_n = 1'b1;
          core_reset_fall = reset_at;
          core_reset_rise = $realtime;
        end
      join
      ack_unbounded = 0;
      early_limit = reset_at + 3.0 * reg_period;
      late_limit  = reset_at + 264.0 * period_ns;
      early = ack_rise_time < early_limit;
      if (!early && ack_rise_time < late_limit)
        fail($sformatf("core reset at cycle %0d of a %s: acknowledge %0.1f ns after the reset, during reset or clear pass",
                       k, write ? "write" : "read", ack_rise_time - reset_at));
      if (!write) begin
        if (early && got[15:0] !== 16'h1234) fail($sformatf("read served before core reset at cycle %0d returned 0x%04h", k, got[15:0]));
        if (!early && got[15:0] !== 16'h0000) fail($sformatf("read served after core reset at cycle %0d returned 0x%04h", k, got[15:0]));
      end
      else if (!early) model.model_reg_write(REG_DRIFT_MIN, 32'h5A5A);
      wait_core_ready();
      reg_check(REG_DRIFT_MIN, $sformatf("after core reset at cycle %0d", k));
      reg_check(REG_DRIFT_SET, $sformatf("after core reset at cycle %0d", k));
    end

    // traffic runs through the register resets
    configure_standard(0);
    tag = $urandom_range(255);
    tready_pct = 70;
    set_rates(30, 80);
    start_scan(tag);
    random_rounds(tag + 1, 16, 30, 80, 0);

    // register reset alone in each clk_reg cycle of a transfer
    for (int n = 0; n < 16; n++) begin
      bit write;
      int k;
      write = n % 2;
      k     = n / 2;
      fork
        reg_transfer(write, write ? REG_ZL_REF : REG_ID, 32'(n * 100), got);
        begin
          @(posedge reg_req);
          #(k * reg_period + $urandom_range(1000) / 1000.0 * reg_period);
          reset_at  = $realtime;
          port_abort = 1;
          rst_reg_n  = 1'b0;
          reg_req    = 1'b0;
          #(2.0 * reg_period);
          rst_reg_n = 1'b1;
        end
      join
      port_abort = 0;
      if (ack_rise_time > reset_at + 3.0 * reg_period)
        fail($sformatf("acknowledge after register reset at cycle %0d", k));

      // restart at once in the first cycle after the reset
      if (restart_delay > 0) repeat (restart_delay) @(negedge clk_reg);
      if (write) reg_write(REG_ZL_REF, 32'(n * 100));
      else begin
        reg_read(REG_ID, got);
        if (got !== ID_VALUE) fail($sformatf("ID after register reset at cycle %0d: 0x%08h", k, got));
      end
      reg_check(REG_ZL_REF, "after register reset");
    end

    // register reset during a table fill: no acknowledge at all
    model.staging = model.table_mem[3][0];
    reg_write(REG_TBL_LO, model.staging[31:0]);
    reg_write(REG_TBL_HI, model.staging[63:32]);
    fork
      reg_transfer(1, REG_TBL_CMD, {18'd0, 2'd2, 2'd0, 2'd3, 8'd0}, got, 1);
      begin
        @(posedge reg_req);
        #(reg_period);
        reset_at   = $realtime;
        port_abort = 1;
        rst_reg_n  = 1'b0;
        reg_req    = 1'b0;
        #(2.0 * reg_period);
        rst_reg_n = 1'b1;
      end
    join
    port_abort = 0;
    repeat (40) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0) fail("acknowledge of a fill cut by the register reset");
    end
    for (int lane = 0; lane < 4; lane++) begin
      int w;
      w = $urandom_range(255);
      model.model_reg_write(REG_TBL_LO, model.table_mem[lane][w][31:0]);
      model.model_reg_write(REG_TBL_HI, model.table_mem[lane][w][63:32]);
    end
    check_settings("after register resets");
    wait_links_empty(20);
    finish_scan(tag + 17, "after register resets");

    // a new scan after the register resets
    tag = $urandom_range(255);
    start_scan(tag);
    random_rounds(tag + 1, 3, 20, 60, 0);
    finish_scan(tag + 4, "in the scan after register resets");
  endtask

  // ================================================================
  //  Test: both resets from a random state
  // ================================================================

  bit background_reads = 0;

  task automatic background_reader();
    logic [31:0] got;
    while (background_reads) begin
      reg_transfer(0, REG_ID, '0, got);
      if (background_reads && rst_reg_n === 1'b1 && !port_abort && got !== ID_VALUE && got !== 'x)
        fail($sformatf("background ID read 0x%08h", got));
    end
  endtask

  task automatic test_reset_both();
    int      tag;
    realtime core_width;
    realtime reg_width;
    realtime skew;
    power_on();
    configure_standard(4);
    for (int n = 0; n < 3; n++) begin
      tag = $urandom_range(255);
      tready_pct = $urandom_range(100, 30);
      set_rates(30, 100);
      start_scan(tag);
      random_rounds(tag + 1, 20, 20, 120, 0);
      background_reads = 1;
      fork
        background_reader();
      join_none
      wait_cycles($urandom_range(4000, 200));

      // both resets, odd and even lengths, either order
      core_width = ($urandom_range(18) + 2 + $urandom_range(999) / 1000.0) * period_ns;
      reg_width  = ($urandom_range(4) + 2) * reg_period + $urandom_range(999) / 1000.0 * reg_period;
      skew       = $urandom_range(40000) / 1000.0;
      port_abort = 1;
      fork
        core_reset_pulse(core_width);
        begin
          #(skew);
          rst_reg_n = 1'b0;
          reg_req   = 1'b0;
          #(reg_width);
          rst_reg_n = 1'b1;
        end
      join
      background_reads = 0;
      wait_cycles(300);
      port_abort = 0;
      wait_cycles(30);
      sink_flush = 0;
      wait_core_ready();

      // reset values, then a new scan
      check_settings("after both resets");
      reg_check(REG_DRIFT, "after both resets");
      check_counters("after both resets");
      check_status(4'h0, 4'h0, 0, "after both resets");
      configure_standard(0);
      tag = $urandom_range(255);
      start_scan(tag);
      random_rounds(tag + 1, 5, 20, 80, 0);
      wait_links_empty(20);
      finish_scan(tag + 6, "after both resets");
    end
  endtask

  // ================================================================
  //  Run selection
  // ================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) begin
      link_rate[i]       = 100;
      link_offering[i]   = 0;
      link_not_before[i] = 0;
      offer_cycle[i]     = 0;
      accept_cycle[i]    = 0;
      accept_delay[i]    = 0;
      words_taken[i]     = 0;
      stall_cycles[i]    = 0;
      for (int w = 0; w < 256; w++) model.reserved_word[i][w] = 0;
    end
    foreach (model.reserved_segment[n]) model.reserved_segment[n] = 0;
    hits_taken  = 0;
    model.scan_number = 0;
    #0.1;
    $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   begin watchdog_ns = 60000.0;  test_workload();    end
      "merge":      begin watchdog_ns = 60000.0;  test_merge();       end
      "slots":      begin watchdog_ns = 60000.0;  test_slots();       end
      "ring":       begin watchdog_ns = 60000.0;  test_ring();        end
      "banks":      begin watchdog_ns = 80000.0;  test_banks();       end
      "tables":     begin watchdog_ns = 80000.0;  test_tables();      end
      "drift":      begin watchdog_ns = 80000.0;  test_drift();       end
      "idle":       begin watchdog_ns = 60000.0;  test_idle();        end
      "reset_core": begin watchdog_ns = 60000.0;  test_reset_core();  end
      "reset_port": begin watchdog_ns = 80000.0;  test_reset_port();  end
      "reset_both": begin watchdog_ns = 80000.0;  test_reset_both();  end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (model.expected.size() != 0 || beat_index != 0) fail("slots left unread at the end of the run");
    finish_run();
  end

endmodule
