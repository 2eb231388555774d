// ==================================================================
//  xprop_tb.sv  Unknown-state check of the hacc netlist after reset
// ==================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real REG_PERIOD  = 20.0;
  localparam int  SETTLE      = 4;
  localparam int  CHECKED     = 800;

  // Pins
  logic         clk_core      = 1'b0;
  logic         clk_reg       = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_reg_n     = 1'b0;
  logic         reg_req       = 1'b0;
  logic [15:0]  reg_addr      = 16'h0002;
  wire  [3:0]   hit_ready;
  wire          m_axis_tvalid;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire  [2:0]   m_axis_tuser;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  hacc dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (scan_out),
    .hit_valid     (4'b0),
    .hit_data      (256'b0),
    .hit_ready     (hit_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_we        (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'b0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2)  clk_reg  = ~clk_reg;

  // Reset pins, each low for its minimum of two periods of its
  // sampling clock
  initial begin
    #(2 * CORE_PERIOD) rst_core_n = 1'b1;
  end
  initial begin
    #(2 * REG_PERIOD) rst_reg_n = 1'b1;
  end

  // Check windows
  // Each output is checked from the edge at which its reset has passed
  // the two synchronizer stages, the reset register and the output
  // register after the pin's release.
  int core_edges = 0;
  int reg_edges  = 0;
  always @(posedge clk_core)
    if (rst_core_n && core_edges < SETTLE)
      core_edges <= core_edges + 1;
  always @(posedge clk_reg)
    if (rst_reg_n && reg_edges < SETTLE)
      reg_edges <= reg_edges + 1;

  int checked  = 0;
  int unknowns = 0;
  always @(posedge clk_core) begin
    if (core_edges == SETTLE) begin
      checked <= checked + 1;
      if (^{hit_ready, m_axis_tvalid, m_axis_tlast} === 1'bx) begin
        unknowns++;
        if (unknowns <= 10)
          $display("XPROP %0.3f ns: hit_ready %b m_axis_tvalid %b m_axis_tlast %b",
                   $realtime, hit_ready, m_axis_tvalid, m_axis_tlast);
      end
    end
    if (reg_edges == SETTLE && ^reg_ack === 1'bx) begin
      unknowns++;
      if (unknowns <= 10)
        $display("XPROP %0.3f ns: reg_ack %b", $realtime, reg_ack);
    end
  end

  // One STATUS read once the clear pass is over, so that the
  // acknowledge toggles inside the window
  int acks = 0;
  initial begin
    wait (core_edges == SETTLE && reg_edges == SETTLE);
    repeat (300) @(posedge clk_core);
    @(posedge clk_reg) reg_req <= 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
        acks++;
        @(posedge clk_reg) reg_req <= 1'b0;
        wait (reg_ack === 1'b0);
      end
      begin
        wait (checked >= CHECKED);
      end
    join_any
    wait (checked >= CHECKED);

    $display("XPROP checked %0d clk_core edges, %0d acknowledges, STATUS %h",
             checked, acks, reg_rdata);
    if (unknowns != 0)
      $display("XPROP FAIL %0d unknown samples", unknowns);
    else if (acks == 0)
      $display("XPROP FAIL no register acknowledge in the window");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
