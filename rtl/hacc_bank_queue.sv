// ==================================================================
//  hacc_bank_queue.sv  Bank queue from clk_core to clk_div2
// ==================================================================

module hacc_bank_queue #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        div2_last,

  input  logic        in_valid,
  input  logic [6:0]  in_addr,
  input  logic [11:0] in_inc,
  output logic        room,

  output logic [1:0]  head_valid,
  output logic [13:0] head_addr,
  output logic [23:0] head_inc,
  input  logic [1:0]  take,

  output logic        busy
);

  localparam int PTR_WIDTH   = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int LAST        = QUEUE_DEPTH - 1;

  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [PTR_WIDTH-1:0]   second_ptr;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [1:0]             pops;
  logic [18:0]            entry [QUEUE_DEPTH];

  function automatic logic [PTR_WIDTH-1:0] advance(input logic [PTR_WIDTH-1:0] ptr);
    advance = (ptr == PTR_WIDTH'(LAST)) ? '0 : ptr + 1'b1;
  endfunction

  // Entry storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [18:0] stored;

    hacc_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_rst | (in_valid & (write_ptr == PTR_WIDTH'(i)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_rst)
        stored <= '0;
      else
        stored <= {in_addr, in_inc};
    end

    assign entry[i] = stored;
  end

  // Head pair seen by the bank
  assign second_ptr = advance(read_ptr);
  assign head_valid = {count >= COUNT_WIDTH'(2), count != '0};
  assign head_addr  = {entry[second_ptr][18:12], entry[read_ptr][18:12]};
  assign head_inc   = {entry[second_ptr][11:0], entry[read_ptr][11:0]};

  // Entries leave only at a clk_div2 edge, where the bank merges them.
  assign pops       = div2_last ? {1'b0, take[0]} + {1'b0, take[1]} : 2'd0;
  assign count_next = count + COUNT_WIDTH'(in_valid) - COUNT_WIDTH'(pops);

  // Pointers and credit
  // The credit leaves one entry for the word already in the crossbar's
  // second stage, so it is computed from the count alone.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      room      <= 1'b1;
    end else begin
      if (in_valid)
        write_ptr <= advance(write_ptr);
      if (pops == 2'd1)
        read_ptr <= second_ptr;
      else if (pops == 2'd2)
        read_ptr <= advance(second_ptr);
      count <= count_next;
      room  <= count_next <= COUNT_WIDTH'(QUEUE_DEPTH - 2);
    end
  end

  assign busy = count != '0;

  // Invariants
  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(in_valid && count == COUNT_WIDTH'(QUEUE_DEPTH) && pops == 2'd0));
      assert (!(div2_last && take[1] && !take[0]));
      assert (!(div2_last && take[0] && !head_valid[0]));
      assert (!(div2_last && take[1] && !head_valid[1]));
    end
  end

endmodule
