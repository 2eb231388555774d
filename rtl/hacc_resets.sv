// ==================================================================
//  hacc_resets.sv  Reset synchronizers and core reset stretch
// ==================================================================

module hacc_resets #(
  parameter int STRETCH_CYCLES = 8
) (
  input  logic clk_free,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  output logic core_rst,
  output logic divider_clear,
  output logic port_rst,
  output logic reg_rst
);

  localparam int CW = $clog2(STRETCH_CYCLES + 1);

  logic core_request;
  logic [CW-1:0] stretch_count;

  // Pin synchronizers
  hacc_sync u_core_sync (
    .clk (clk_free),
    .d   (~rst_core_n),
    .q   (core_request)
  );

  hacc_sync u_port_sync (
    .clk (clk_free),
    .d   (~rst_reg_n),
    .q   (port_rst)
  );

  hacc_sync u_reg_sync (
    .clk (clk_reg),
    .d   (~rst_reg_n),
    .q   (reg_rst)
  );

  // Core reset stretch
  // The reset stays asserted for STRETCH_CYCLES cycles after the
  // synchronized pin releases. The divider is held clear only while the
  // pin is seen, so it runs through the stretch and every clk_div4
  // register sees two of its edges in reset.
  always_ff @(posedge clk_free) begin
    if (core_request) begin
      stretch_count <= CW'(STRETCH_CYCLES);
      core_rst      <= 1'b1;
    end else begin
      if (stretch_count != '0)
        stretch_count <= stretch_count - 1'b1;
      core_rst <= (stretch_count != '0);
    end
    divider_clear <= core_request;
  end

endmodule
