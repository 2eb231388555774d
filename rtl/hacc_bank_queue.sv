// ==================================================================
//  hacc_bank_queue.sv  Shifting bank queue from clk_core to clk_div2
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
  output logic        head_same,
  input  logic [1:0]  take,

  output logic        busy
);

  localparam int DEPTH       = QUEUE_DEPTH;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // Entry 0 is the head. Each entry keeps a flag telling whether its
  // word equals that of the entry written just before it, so the bank
  // sees a same-word pair at the heads without a compare on the crossing.
  logic [DEPTH-1:0]       valid;
  logic [6:0]             addr [DEPTH];
  logic [11:0]            inc  [DEPTH];
  logic [DEPTH-1:0]       same;
  logic [6:0]             last_addr;
  logic [COUNT_WIDTH-1:0] count;
  logic [1:0]             pops;
  logic                   in_same;

  // Entries leave only at a clk_div2 edge, where the bank takes them.
  assign pops    = div2_last ? {take[1], take[0] & ~take[1]} : 2'd0;
  assign in_same = in_addr == last_addr;

  // Next state for each number of entries taken
  // The take arrives late from the clk_div2 domain, so the next state is
  // prepared for 0, 1 and 2 entries leaving and the take selects among
  // them last. The valid bits form a thermometer, so every slot decision
  // is a local one.
  logic [DEPTH-1:0] valid_next [3];
  logic [6:0]       addr_next  [3][DEPTH];
  logic [11:0]      inc_next   [3][DEPTH];
  logic [DEPTH-1:0] same_next  [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [DEPTH-1:0] kept;
      logic             write_here;

      for (int i = 0; i < DEPTH; i++)
        kept[i] = (i + k < DEPTH) && valid[i+k < DEPTH ? i+k : 0];

      for (int i = 0; i < DEPTH; i++) begin
        write_here       = in_valid & ~kept[i] & ((i == 0) | kept[i == 0 ? 0 : i-1]);
        valid_next[k][i] = kept[i] | write_here;
        addr_next[k][i]  = addr[i+k < DEPTH ? i+k : i];
        inc_next[k][i]   = inc[i+k < DEPTH ? i+k : i];
        same_next[k][i]  = same[i+k < DEPTH ? i+k : i];
        if (write_here) begin
          addr_next[k][i] = in_addr;
          inc_next[k][i]  = in_inc;
          same_next[k][i] = in_same;
        end
      end
    end
  end

  // Entry storage
  logic entry_clk;

  hacc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (core_rst | in_valid | (pops != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      addr[i] <= pops[1] ? addr_next[2][i] : pops[0] ? addr_next[1][i] : addr_next[0][i];
      inc[i]  <= pops[1] ? inc_next[2][i] : pops[0] ? inc_next[1][i] : inc_next[0][i];
      same[i] <= pops[1] ? same_next[2][i] : pops[0] ? same_next[1][i] : same_next[0][i];
    end
  end

  // Occupancy and credit
  // The credit leaves one entry for the word already in the crossbar's
  // second stage, so at most two entries may remain.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid     <= '0;
      last_addr <= '0;
      room      <= 1'b1;
    end else begin
      valid <= pops[1] ? valid_next[2] : pops[0] ? valid_next[1] : valid_next[0];
      if (in_valid)
        last_addr <= in_addr;
      room <= ~(pops[1] ? valid_next[2][DEPTH-2] : pops[0] ? valid_next[1][DEPTH-2] : valid_next[0][DEPTH-2]);
    end
  end

  // Heads seen by the bank
  assign head_valid = valid[1:0];
  assign head_addr  = {addr[1], addr[0]};
  assign head_inc   = {inc[1], inc[0]};
  assign head_same  = same[1];

  assign busy = valid[0];

  // Invariants
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++)
      count = count + COUNT_WIDTH'(valid[i]);
  end

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(in_valid && count == COUNT_WIDTH'(DEPTH) && pops == 2'd0));
      assert (!(div2_last && take[1] && !take[0]));
      assert (!(div2_last && take[0] && !head_valid[0]));
      assert (!(div2_last && take[1] && !head_valid[1]));
      for (int i = 1; i < DEPTH; i++)
        assert (!(valid[i] && !valid[i-1]));
    end
  end

endmodule
