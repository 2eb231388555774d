// ==================================================================
//  hacc_power_tb.sv  Activity bench of the hacc netlist
// ==================================================================

`timescale 1ns/1ps

module hacc_power_tb;
  import hacc_tb_pkg::*;

  logic         clk_core      = 1'b0;
  logic         clk_reg       = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_reg_n     = 1'b0;
  logic [3:0]   hit_valid     = '0;
  logic [255:0] hit_data      = '0;
  wire  [3:0]   hit_ready;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire  [2:0]   m_axis_tuser;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [15:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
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
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ================================================================
  //  Run options and clocks
  // ================================================================

  string  activity     = "workload";
  string  saif_file    = "activity.saif";
  int     seed         = 1;
  int     idle_cycles  = 4000;
  real    period_ns    = 0.941;
  real    reg_period   = 20.0;
  longint cycle        = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("saif=%s", saif_file));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  always @(negedge clk_core) cycle++;

  initial begin
    #2000000.0;
    $display("POWER FAIL watchdog");
    $fatal(1, "power bench timed out");
  end

  // ================================================================
  //  Register port
  // ================================================================

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge clk_reg);
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    @(negedge clk_reg);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    rdata   = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // ================================================================
  //  Settings and their copy
  // ================================================================

  localparam int T_MIN = 1000;
  localparam int T_LO  = 3000;
  localparam int T_HI  = 7000;
  localparam int T_MAX = 9000;

  logic [63:0] table_mem [4][256];
  logic [31:0] walk_reg  [32];
  int          fill_coff [4];

  task automatic table_fill(int lane, logic [63:0] value);
    reg_write(REG_TBL_LO, value[31:0]);
    reg_write(REG_TBL_HI, value[63:32]);
    reg_write(REG_TBL_CMD, {18'd0, 2'd2, 2'd0, 2'(lane), 8'd0});
    for (int w = 0; w < 256; w++) table_mem[lane][w] = value;
  endtask

  task automatic table_write(int lane, int word, logic [63:0] value);
    reg_write(REG_TBL_LO, value[31:0]);
    reg_write(REG_TBL_HI, value[63:32]);
    reg_write(REG_TBL_CMD, {18'd0, 2'd0, 2'd0, 2'(lane), 8'(word)});
    table_mem[lane][word] = value;
  endtask

  // Same settings as the top-level testbench's standard set
  task automatic configure(int special_words);
    int toff [4];
    int coff [4];
    for (int lane = 0; lane < 4; lane++) begin
      int lane_toff;
      lane_toff       = $urandom_range(40) - 20;
      fill_coff[lane] = $urandom_range(6) - 3;
      for (int j = 0; j < 4; j++) begin
        toff[j] = lane_toff;
        coff[j] = fill_coff[lane];
      end
      table_fill(lane, table_word(toff, coff));
      for (int k = 0; k < special_words; k++) begin
        for (int j = 0; j < 4; j++) begin
          toff[j] = $urandom_range(255) - 128;
          coff[j] = $urandom_range(40) - 20;
        end
        table_write(lane, 8 + $urandom_range(239), table_word(toff, coff));
      end
    end
    foreach (walk_reg[n]) walk_reg[n] = '0;
    for (int k = 0; k < 8; k++) begin
      int n;
      n = $urandom_range(31);
      walk_reg[n] = {16'($urandom_range(1000) - 500), 16'($urandom_range(600) - 300)};
      reg_write(REG_WALK + 16'(n), walk_reg[n]);
    end
    reg_write(REG_T_MIN, 32'(T_MIN));
    reg_write(REG_T_LO, 32'(T_LO));
    reg_write(REG_T_HI, 32'(T_HI));
    reg_write(REG_T_MAX, 32'(T_MAX));
    reg_write(REG_ZL_WINDOW, {6'd0, 10'd140, 6'd0, 10'd100});
    reg_write(REG_ZL_REF, 32'(16 * 120));
    reg_write(REG_DRIFT_MIN, 32'd0);
    reg_write(REG_DRIFT_SET, 32'd0);
    reg_write(REG_CTRL, 32'h0);
  endtask

  task automatic power_on();
    logic [31:0] status;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #40.0;
    rst_reg_n = 1'b1;
    #7.3;
    rst_core_n = 1'b1;
    do reg_read(REG_STATUS, status);
    while (status[0] !== 1'b1 && $realtime < 30000.0);
    if (status[0] !== 1'b1) $fatal(1, "STATUS.ready did not rise");
  endtask

  // ================================================================
  //  Hit words
  // ================================================================

  localparam int K_SLOT_EARLY = 0;
  localparam int K_SLOT_OWN   = 1;
  localparam int K_SLOT_LATE  = 2;

  function automatic logic [63:0] make_hit(int link, int tag, int kind, int column);
    logic [15:0] entry;
    int          tot;
    int          t;
    int          toa;
    entry = table_mem[link][column / 4][16 * (column % 4) +: 16];
    repeat (40) begin
      tot = $urandom_range(1023);
      case (kind)
        K_SLOT_EARLY: t = T_MIN + $urandom_range(T_LO - T_MIN - 1);
        K_SLOT_LATE:  t = T_HI + 1 + $urandom_range(T_MAX - T_HI - 1);
        default:      t = T_LO + $urandom_range(T_HI - T_LO);
      endcase
      toa = t + walk_of(walk_reg[tot / 32], tot) + sext(32'(entry[15:8]), 8);
      if (toa >= 0 && toa <= 65535) break;
    end
    if (toa < 0) toa = 0;
    if (toa > 65535) toa = 65535;
    return hit_word(tag, column, $urandom_range(511), toa, tot);
  endfunction

  // ================================================================
  //  Link drivers and readout sink
  // ================================================================

  logic [63:0] link_q [4][$];
  bit          links_enabled = 0;
  longint      hits_taken    = 0;
  longint      beats         = 0;

  // A word offered at a falling edge is taken at the next rising edge
  // when hit_ready is high, as in the top-level testbench.
  always @(negedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      hit_valid[i] = links_enabled && link_q[i].size() != 0;
      if (hit_valid[i]) begin
        hit_data[64*i +: 64] = link_q[i][0];
        if (hit_ready[i] === 1'b1) begin
          if (!link_q[i][0][63]) hits_taken++;
          void'(link_q[i].pop_front());
        end
      end
    end
    m_axis_tready = links_enabled;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) beats++;
  end

  function automatic bit links_empty();
    for (int i = 0; i < 4; i++) if (link_q[i].size() != 0) return 0;
    return 1;
  endfunction

  // ================================================================
  //  Activities
  // ================================================================

  // Twelve rounds of 900 hits a link, 40% of them in an 8-channel peak,
  // as in the top-level workload. The window runs from 5% to 95% of the
  // hits, where every link is saturated.
  task automatic run_workload();
    int          rounds;
    int          per_round;
    int          peak;
    int          total;
    int          tag;
    longint      taken;
    longint      window_start;
    longint      hits_start;
    longint      beats_start;
    logic [31:0] kept;
    rounds    = 12;
    per_round = 900;
    peak      = 4 * $urandom_range(33, 25);
    total     = 4 * rounds * per_round;
    tag       = $urandom_range(255);
    for (int i = 0; i < 4; i++) begin
      link_q[i].push_back(marker_word(tag, 0, 1));
      for (int r = 1; r <= rounds; r++) begin
        for (int h = 0; h < per_round; h++) begin
          int column;
          int kind;
          if ($urandom_range(99) < 40) begin
            column = peak + $urandom_range(7) - fill_coff[i];
            kind   = K_SLOT_OWN;
          end
          else begin
            column = $urandom_range(1023);
            kind   = $urandom_range(9) == 0 ? K_SLOT_EARLY : $urandom_range(8) == 0 ? K_SLOT_LATE : K_SLOT_OWN;
          end
          link_q[i].push_back(make_hit(i, tag + r, kind, column));
        end
        link_q[i].push_back(marker_word(tag + r, r == rounds, 0));
      end
    end
    links_enabled = 1;

    // hits taken before the window must reach the banks
    while (hits_taken < total / 20) @(negedge clk_core);
    taken = hits_taken;
    reg_read(REG_HIT_COUNT, kept);
    $display("FIGURE hits_kept %0d", kept);
    if (kept < 0.9 * taken || kept > hits_taken) $fatal(1, "%0d hits taken, %0d kept", taken, kept);

    // The trace writer counts from time zero, so the window ends the run
    // and its start is printed for the duration fix.
    window_start = cycle;
    hits_start   = hits_taken;
    beats_start  = beats;
    $display("FIGURE window_start_ps %0t", $realtime);
    $dumpfile(saif_file);
    $dumpvars(0, dut);
    while (hits_taken < total - total / 20) @(negedge clk_core);
    $display("FIGURE window_end_ps %0t", $realtime);
    $display("FIGURE window_cycles %0d", cycle - window_start);
    $display("FIGURE hits_per_cycle %0.3f", real'(hits_taken - hits_start) / real'(cycle - window_start));
    $display("FIGURE readout_beats %0d", beats - beats_start);
  endtask

  // Settings written, then no hit and no readout: the window opens once
  // the root gate has held the core clock low for 100 cycles.
  task automatic run_idle();
    int      quiet;
    longint  window_start;
    int      gated_edges;
    links_enabled = 0;
    quiet = 0;
    for (int k = 0; k < 20000 && quiet < 100; k++) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      quiet = dut.clk === 1'b0 ? quiet + 1 : 0;
    end
    if (quiet < 100) $fatal(1, "root clock gate did not close");

    window_start = cycle;
    gated_edges  = 0;
    $display("FIGURE window_start_ps %0t", $realtime);
    $dumpfile(saif_file);
    $dumpvars(0, dut);
    while (cycle - window_start < idle_cycles) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      if (dut.clk === 1'b1) gated_edges++;
    end
    $display("FIGURE window_end_ps %0t", $realtime);
    $display("FIGURE window_cycles %0d", cycle - window_start);
    $display("FIGURE gated_edges %0d", gated_edges);
    if (gated_edges != 0) $fatal(1, "root clock gate opened in the idle window");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-12, 0, "", 0);
    #0.1;
    power_on();
    configure(4);
    case (activity)
      "workload": run_workload();
      "idle":     run_idle();
      default:    $fatal(1, "unknown activity %s", activity);
    endcase
    $display("POWER PASS %s", activity);
    $finish;
  end

endmodule
