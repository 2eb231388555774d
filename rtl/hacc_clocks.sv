// ==================================================================
//  hacc_clocks.sv  Scan muxes, root gate and clock dividers
// ==================================================================

module hacc_clocks (
  input  logic clk_core,
  input  logic clk_reg_pin,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic gate_enable,
  input  logic divider_clear,
  output logic clk_free,
  output logic clk,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_reg,
  output logic div2_last,
  output logic div4_last
);

  logic [1:0] divcnt;
  logic [1:0] divcnt_next;
  logic       div2_gated;
  logic       div4_gated;

  // Free-running and gated core clocks
  hacc_clock_mux u_core_mux (
    .select  (scan_mode),
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .clk_out (clk_free)
  );

  hacc_root_gate u_root_gate (
    .clk         (clk_free),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk)
  );

  // Divider
  assign divcnt_next = divider_clear ? 2'd0 : divcnt + 2'd1;

  always_ff @(posedge clk) begin
    divcnt    <= divcnt_next;
    div2_last <= divcnt_next[0];
    div4_last <= &divcnt_next;
  end

  // Divided clocks share the clk_core edge through a gate, not a
  // register output, so their edges come from the same root edge.
  hacc_root_gate u_div2_gate (
    .clk         (clk),
    .enable      (divcnt[0]),
    .test_enable (1'b0),
    .gated_clk   (div2_gated)
  );

  hacc_root_gate u_div4_gate (
    .clk         (clk),
    .enable      (&divcnt),
    .test_enable (1'b0),
    .gated_clk   (div4_gated)
  );

  // Scan bypass
  hacc_clock_mux u_div2_mux (
    .select  (scan_mode),
    .clk0    (div2_gated),
    .clk1    (clk),
    .clk_out (clk_div2)
  );

  hacc_clock_mux u_div4_mux (
    .select  (scan_mode),
    .clk0    (div4_gated),
    .clk1    (clk),
    .clk_out (clk_div4)
  );

  hacc_clock_mux u_reg_mux (
    .select  (scan_mode),
    .clk0    (clk_reg_pin),
    .clk1    (scan_clk),
    .clk_out (clk_reg)
  );

endmodule
