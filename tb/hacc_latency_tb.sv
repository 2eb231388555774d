// ==================================================================
//  hacc_latency_tb.sv  Hit-to-bank-write latency of hacc
// ==================================================================

`timescale 1ns/1ps

module hacc_latency_tb;
  import hacc_tb_pkg::*;

  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic [3:0]   hit_valid  = '0;
  logic [255:0] hit_data   = '0;
  wire  [3:0]   hit_ready;
  wire          m_axis_tvalid;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire  [2:0]   m_axis_tuser;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  hacc dut (
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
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

  // The limits are the specification's and can be overridden by plusarg
  real   period_ns   = 0.941;
  int    latency_max = 18;
  int    close_delay = 40;
  string design_name = "RTL";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("close_delay=%d", close_delay));
    void'($value$plusargs("design=%s", design_name));
    forever begin
      #(period_ns - 0.470) clk_core = 1'b1;
      #(0.470) clk_core = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever #10.0 clk_reg = ~clk_reg;
  end

  initial begin
    #200000.0;
    $display("LATENCY FAIL watchdog");
    $fatal(1, "latency run timed out");
  end

  // ================================================================
  //  Probes
  // ================================================================

  // The bank macros keep their names in the netlist. The ring state
  // registers are read from their flip-flops, whose output polarity is
  // taken from the reset state (every entry FREE).
  wire  [15:0] bank_wclk;
  wire  [15:0] bank_wen;
  wire  [2:0]  ring_probe [8];
  logic [2:0]  ring_reset [8];

`ifdef GATE_LEVEL
  `include "netlist_probes.svh"
`else
`define BANK_PROBE(b) \
  assign bank_wclk[b] = dut.u_bank``b.u_ram_wrap.u_ram.wclk; \
  assign bank_wen[b]  = dut.u_bank``b.u_ram_wrap.u_ram.wen_in;

  `BANK_PROBE(0)
  `BANK_PROBE(1)
  `BANK_PROBE(2)
  `BANK_PROBE(3)
  `BANK_PROBE(4)
  `BANK_PROBE(5)
  `BANK_PROBE(6)
  `BANK_PROBE(7)
  `BANK_PROBE(8)
  `BANK_PROBE(9)
  `BANK_PROBE(10)
  `BANK_PROBE(11)
  `BANK_PROBE(12)
  `BANK_PROBE(13)
  `BANK_PROBE(14)
  `BANK_PROBE(15)

  for (genvar e = 0; e < 8; e++) begin : g_ring
    assign ring_probe[e] = dut.u_slot_ctrl.state[e];
  end
`endif

  function automatic logic [2:0] ring_state(int entry);
    return ring_probe[entry] ^ ring_reset[entry];
  endfunction

  // ================================================================
  //  Bank writes
  // ================================================================

  int      target_bank = 0;
  realtime write_time  = 0.0;
  bit      write_seen  = 0;

  function automatic void note_write(int bank);
    if (bank == target_bank && !write_seen) begin
      write_seen = 1;
      write_time = $realtime;
    end
  endfunction

  for (genvar b = 0; b < 16; b++) begin : g_bank
    always @(posedge bank_wclk[b])
      if (bank_wen[b] === 1'b1) note_write(b);
  end

  // ================================================================
  //  Register port
  // ================================================================

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    @(negedge clk_reg);
    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk_reg);
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk_reg);
  endtask

  // ================================================================
  //  Links
  // ================================================================

  // word on one link, held until taken; returns the first sampling edge
  task automatic offer(int link, logic [63:0] word, output realtime first_edge);
    @(negedge clk_core);
    hit_valid[link] = 1'b1;
    hit_data[64*link +: 64] = word;
    first_edge = $realtime + (period_ns - 0.470);
    while (hit_ready[link] !== 1'b1) @(negedge clk_core);
    @(negedge clk_core);
    hit_valid[link] = 1'b0;
  endtask

  bit background = 0;

  // light traffic on link 3 to another bank keeps the block awake
  initial begin
    realtime unused;
    forever begin
      @(negedge clk_core);
      if (background) begin
        offer(3, hit_word(11, 32, 0, 0, 0), unused);
        repeat (3) @(negedge clk_core);
      end
    end
  end

  int worst_awake = -1;
  int worst_idle  = -1;

  task automatic measure(bit awake, int phase);
    realtime first_edge;
    int      cycles;
    string   mode;
    mode = awake ? "awake" : "idle";
    repeat (phase) @(negedge clk_core);
    if (awake && hit_ready[0] !== 1'b1) begin
      $display("LATENCY note: block not awake before offer");
      worst_awake = 99;
    end
    write_seen = 0;
    offer(0, hit_word(11, 1 + phase % 3, 0, 0, 0), first_edge);
    for (int k = 0; k < 100 && !write_seen; k++) @(negedge clk_core);
    if (!write_seen) begin
      $display("LATENCY no bank write seen (%s, phase %0d)", mode, phase);
      cycles = 99;
    end
    else cycles = int'((write_time - first_edge) / period_ns + 0.5) + 1;
    $display("LATENCY sample %s phase %0d: %0d cycles", mode, phase, cycles);
    if (awake && cycles > worst_awake) worst_awake = cycles;
    if (!awake && cycles > worst_idle) worst_idle = cycles;
  endtask

  function automatic bit latency_result(string what, int worst);
    bit passed;
    passed = worst >= 0 && worst <= latency_max;
    $display("LATENCY %s %s: hit port to bank write, %s, %0d cycles, limit %0d",
             passed ? "PASS" : "FAIL", design_name, what, worst, latency_max);
    return passed;
  endfunction

  // ================================================================
  //  Slot close
  // ================================================================

  int      watched_entry = -1;
  bit      closing_seen;
  bit      closed_seen;
  bit      beat_seen;
  realtime closing_time;
  realtime closed_time;
  realtime beat_time;

  // Ring state a quarter period after each edge, stamped with the edge
  always @(posedge clk_core) begin
    realtime edge_time;
    edge_time = $realtime;
    #(period_ns / 4.0);
    if (watched_entry >= 0) begin
      if (!closing_seen && ring_state(watched_entry) == 3'd2) begin
        closing_seen = 1;
        closing_time = edge_time;
      end
      else if (closing_seen && !closed_seen && ring_state(watched_entry) == 3'd3) begin
        closed_seen = 1;
        closed_time = edge_time;
      end
      if (closed_seen && !beat_seen && m_axis_tvalid === 1'b1 && m_axis_tuser === 3'(watched_entry)) begin
        beat_seen = 1;
        beat_time = edge_time;
      end
    end
  end

  int close_results = 0;
  bit close_failed  = 0;

  // Markers for tag m on links 0 to 2, then on link 3, which makes the
  // close event of slot m-1.
  task automatic measure_close(int marker);
    realtime first_edge;
    realtime unused;
    int      entry;
    int      to_event;
    int      delay;
    int      to_beat;
    int      quiet;
    string   verdict;
    entry = (marker - 1) % 8;
    for (int link = 0; link < 3; link++) offer(link, marker_word(marker, 0, 0), unused);
    repeat (20) @(negedge clk_core);
    if (ring_state(entry) !== 3'd1) begin
      $display("CLOSE FAIL %s: slot %0d not open before its last marker (ring state %0d)",
               design_name, marker - 1, ring_state(entry));
      close_failed = 1;
      return;
    end

    closing_seen  = 0;
    closed_seen   = 0;
    beat_seen     = 0;
    watched_entry = entry;
    offer(3, marker_word(marker, 0, 0), first_edge);
    for (int k = 0; k < 400 && !beat_seen; k++) @(negedge clk_core);
    watched_entry = -1;
    if (!closed_seen || !beat_seen) begin
      $display("CLOSE FAIL %s: slot %0d, close event seen %0d, CLOSED seen %0d, first beat seen %0d",
               design_name, marker - 1, closing_seen, closed_seen, beat_seen);
      close_failed = 1;
      return;
    end

    to_event = int'((closing_time - first_edge) / period_ns + 0.5) + 1;
    delay    = int'((closed_time - closing_time) / period_ns + 0.5);
    to_beat  = int'((beat_time - closed_time) / period_ns + 0.5);
    verdict  = delay == close_delay ? "PASS" : "FAIL";
    if (delay != close_delay) close_failed = 1;
    close_results++;
    $display("CLOSE %s %s: slot %0d close event to CLOSED, %0d cycles, specification %0d",
             verdict, design_name, marker - 1, delay, close_delay);
    $display("CLOSE figure %s: slot %0d, marker at the pin to close event %0d cycles, CLOSED to first beat %0d cycles",
             design_name, marker - 1, to_event, to_beat);

    // readout of the slot drains before the next markers
    quiet = 0;
    for (int k = 0; k < 2000 && quiet < 20; k++) begin
      @(negedge clk_core);
      quiet = m_axis_tvalid === 1'b0 ? quiet + 1 : 0;
    end
  endtask

  initial begin
    realtime     unused;
    logic [63:0] zero_word;
    bit          awake_passed;
    bit          idle_passed;
    #40.0;
    rst_reg_n = 1'b1;
    #7.3;
    rst_core_n = 1'b1;

    // uniform tables, reset windows: a hit at toa 0 lands in its own tag
    zero_word = '0;
    reg_write(REG_TBL_LO, zero_word[31:0]);
    reg_write(REG_TBL_HI, zero_word[63:32]);
    for (int lane = 0; lane < 4; lane++) reg_write(REG_TBL_CMD, {18'd0, 2'd2, 2'd0, 2'(lane), 8'd0});
    ring_reset = ring_probe;
    for (int i = 0; i < 4; i++) begin
      fork
        automatic int link = i;
        offer(link, marker_word(10, 0, 1), unused);
      join_none
    end
    repeat (400) @(negedge clk_core);

    // awake: other bank busy on link 3, four clk_div4 phases
    background = 1;
    repeat (50) @(negedge clk_core);
    for (int phase = 0; phase < 4; phase++) begin
      measure(1, phase);
      repeat (40) @(negedge clk_core);
    end
    background = 0;

    // from idle: stopped block, four phases
    for (int phase = 0; phase < 4; phase++) begin
      int quiet;
      quiet = 0;
      for (int k = 0; k < 5000 && quiet < 100; k++) begin
        @(negedge clk_core);
        quiet = hit_ready === 4'h0 ? quiet + 1 : 0;
      end
      if (quiet < 100) begin
        $display("LATENCY note: block did not stop");
        worst_idle = 99;
      end
      measure(0, phase);
    end

    // slot 10 holds no hit, slot 11 the hits above
    measure_close(11);
    measure_close(12);

    awake_passed = latency_result("awake", worst_awake);
    idle_passed  = latency_result("from idle", worst_idle);
    if (!awake_passed || !idle_passed || close_failed || close_results != 2)
      $fatal(1, "latency or close delay missed or not measured");
    $finish;
  end

endmodule
