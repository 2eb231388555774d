// ==================================================================
//  scan_shift_tb.sv  Scan chain shift test of the hacc netlist
// ==================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LIMIT  = 1500;
  localparam int CYCLES = 2 * LIMIT + 200;

  // Pins
  logic         clk_core      = 1'b0;
  logic         clk_reg       = 1'b0;
  logic         scan_clk      = 1'b0;
  logic         scan_mode     = 1'b1;
  logic         scan_en       = 1'b1;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;
  wire  [3:0]   hit_ready;
  wire          m_axis_tvalid;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire  [2:0]   m_axis_tuser;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  hacc dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .scan_clk      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_reg_n     (1'b1),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit_valid     (4'b0),
    .hit_data      (256'b0),
    .hit_ready     (hit_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // Pattern and response
  logic [CHAINS-1:0] applied  [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  int                length   [CHAINS];

  // Delay in edges and inversion that explain a chain's response
  function automatic void measure(input int chain, output int edges, output int inverted);
    edges    = 0;
    inverted = 0;
    for (int delay = 1; delay <= LIMIT + 50; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay - 1; cycle < CYCLES && match; cycle++)
          if (observed[cycle][chain] !== (applied[cycle - delay + 1][chain] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          edges    = delay;
          inverted = polarity;
          return;
        end
      end
    end
  endfunction

  initial begin
    int seed;
    int failures;
    string name;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
    end
    for (int cycle = 0; cycle < CYCLES; cycle++)
      applied[cycle] = CHAINS'($urandom);

    // Shift: input set on the falling edge, output read on the next one
    #5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = applied[cycle];
      #2.5 scan_clk = 1'b1;
      #2.5 scan_clk = 1'b0;
      #0.1 observed[cycle] = scan_out;
    end

    // Verdicts
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int edges;
      int inverted;
      int expected_inverted;
      measure(chain, edges, inverted);
      expected_inverted = length[chain] % 2;
      if (edges == length[chain] && inverted == expected_inverted)
        $display("SCAN chain %2d  length %4d  arrives after %4d edges  %s  PASS",
                 chain, length[chain], edges, inverted ? "inverted" : "true    ");
      else begin
        failures++;
        if (edges == 0)
          $display("SCAN chain %2d  length %4d  no delay matches the response       FAIL",
                   chain, length[chain]);
        else
          $display("SCAN chain %2d  length %4d  arrives after %4d edges  %s  FAIL",
                   chain, length[chain], edges, inverted ? "inverted" : "true    ");
      end
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
