// ==================================================================
//  hacc_bank.sv  Histogram bank with pending increments
// ==================================================================

module hacc_bank #(
  parameter int PENDING_ENTRIES = 4
) (
  input  logic        clk_div2,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic [1:0]  queue_valid,
  input  logic [13:0] queue_addr,
  input  logic [23:0] queue_inc,
  output logic [1:0]  queue_take,

  input  logic        readout_read,
  input  logic [6:0]  readout_addr,
  output logic [63:0] readout_data,

  input  logic [7:0]  slot_retired,
  output logic        clear_done,
  output logic        busy
);

  localparam int ENTRIES     = PENDING_ENTRIES;
  localparam int INDEX_WIDTH = $clog2(ENTRIES + 1);

  // Pending entries, oldest at index 0, valid entries contiguous
  logic [ENTRIES-1:0]   pend_valid;
  logic [6:0]           pend_addr [ENTRIES];
  logic [3:0][7:0]      pend_inc  [ENTRIES];

  // Read-modify-write stage
  logic                 rmw_valid;
  logic [6:0]           rmw_addr;
  logic [3:0][9:0]      rmw_inc;

  // Clear pass and readout clear
  logic                 clearing;
  logic [6:0]           clear_count;
  logic                 clear_write;
  logic [6:0]           clear_addr;

  // RAM ports
  logic                 ram_read_enable;
  logic [6:0]           ram_read_addr;
  logic [63:0]          ram_read_data;
  logic                 ram_write_enable;
  logic [6:0]           ram_write_addr;
  logic [63:0]          ram_write_data;
  logic [63:0]          ram_write_mask;

  // ------------------------------------------------------------------
  //  Commit selection
  // ------------------------------------------------------------------

  logic hazard;
  logic chain_room;
  logic commit;
  logic chain;

  // A commit of the word already in the read-modify-write stage is
  // chained into it: no read is issued, the RAM output keeps the word
  // read one cycle earlier, and the increments are summed before the
  // single write. The chained sum is capped at 10 bits per count.
  assign hazard = rmw_valid & (rmw_addr == pend_addr[0]);

  always_comb begin
    chain_room = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (rmw_inc[c][9:8] == 2'b11)
        chain_room = 1'b0;
    end
  end

  assign commit = pend_valid[0] & ~readout_read & ~clearing & (~hazard | chain_room);
  assign chain  = commit & hazard;

  // ------------------------------------------------------------------
  //  Merge of the two queue heads
  // ------------------------------------------------------------------

  logic                 a_valid;
  logic                 b_valid;
  logic [6:0]           a_addr;
  logic [6:0]           b_addr;
  logic [3:0][2:0]      a_inc;
  logic [3:0][2:0]      b_inc;
  logic                 same_word;
  logic [3:0][3:0]      a_total;

  assign a_valid = queue_valid[0] & ~clearing;
  assign b_valid = queue_valid[1] & ~clearing;
  assign a_addr  = queue_addr[6:0];
  assign b_addr  = queue_addr[13:7];
  assign a_inc   = queue_inc[11:0];
  assign b_inc   = queue_inc[23:12];

  assign same_word = b_valid & (a_addr == b_addr);

  always_comb begin
    for (int c = 0; c < 4; c++)
      a_total[c] = {1'b0, a_inc[c]} + (same_word ? {1'b0, b_inc[c]} : 4'd0);
  end

  logic [ENTRIES-1:0]   match_a;
  logic [ENTRIES-1:0]   match_b;
  logic [ENTRIES-1:0]   overflow;
  logic [3:0][7:0]      merged_inc [ENTRIES];

  // The committing entry is not matched, so a word that leaves for the
  // read-modify-write takes a new entry and stays oldest-first.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic            matchable;
      logic [3:0][3:0] addend;
      logic [7:0]      headroom;

      matchable  = pend_valid[e] & ~(commit & (e == 0));
      match_a[e] = matchable & (pend_addr[e] == a_addr);
      match_b[e] = matchable & (pend_addr[e] == b_addr);
      overflow[e] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        addend[c] = match_a[e] ? a_total[c] : (match_b[e] ? {1'b0, b_inc[c]} : 4'd0);
        headroom  = ~pend_inc[e][c];
        if (headroom[7:4] == 4'd0 && addend[c] > headroom[3:0])
          overflow[e] = 1'b1;
        merged_inc[e][c] = pend_inc[e][c] + {4'd0, addend[c]};
      end
    end
  end

  logic a_match;
  logic b_match;
  logic a_fits;
  logic b_fits;
  logic free_one;
  logic free_two;
  logic take_a;
  logic take_b;
  logic alloc_a;
  logic alloc_b;

  assign a_match = |match_a;
  assign b_match = |match_b;
  assign a_fits  = |(match_a & ~overflow);
  assign b_fits  = |(match_b & ~overflow);

  // Free entries after this edge's commit
  assign free_one = ~pend_valid[ENTRIES-1] | commit;
  assign free_two = ~pend_valid[ENTRIES-2] | (commit & ~pend_valid[ENTRIES-1]);

  assign take_a  = a_valid & (a_match ? a_fits : free_one);
  assign alloc_a = take_a & ~a_match;
  assign take_b  = take_a & b_valid &
                   (same_word | (b_match ? b_fits : (alloc_a ? free_two : free_one)));
  assign alloc_b = take_b & ~same_word & ~b_match;

  assign queue_take = {take_b, take_a};

  // ------------------------------------------------------------------
  //  Pending entry update
  // ------------------------------------------------------------------

  logic [INDEX_WIDTH-1:0] occupied;
  logic [INDEX_WIDTH-1:0] slot_a;
  logic [INDEX_WIDTH-1:0] slot_b;

  always_comb begin
    occupied = '0;
    for (int e = 0; e < ENTRIES; e++)
      occupied = occupied + INDEX_WIDTH'(pend_valid[e]);
    occupied = occupied - INDEX_WIDTH'(commit);
  end

  assign slot_a = occupied;
  assign slot_b = occupied + INDEX_WIDTH'(alloc_a);

  logic [ENTRIES-1:0]   next_valid;
  logic [6:0]           next_addr [ENTRIES];
  logic [3:0][7:0]      next_inc  [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_valid[i] = 1'b0;
      next_addr[i]  = pend_addr[i];
      next_inc[i]   = pend_inc[i];

      // Shift on commit, then merge
      for (int e = 0; e < ENTRIES; e++) begin
        if (e == i + (commit ? 1 : 0)) begin
          next_valid[i] = pend_valid[e];
          next_addr[i]  = pend_addr[e];
          if ((take_a & match_a[e]) | (take_b & ~same_word & match_b[e]))
            next_inc[i] = merged_inc[e];
          else
            next_inc[i] = pend_inc[e];
        end
      end

      // Allocation behind the valid entries
      if (alloc_a && slot_a == INDEX_WIDTH'(i)) begin
        next_valid[i] = 1'b1;
        next_addr[i]  = a_addr;
        for (int c = 0; c < 4; c++)
          next_inc[i][c] = {4'd0, a_total[c]};
      end else if (alloc_b && slot_b == INDEX_WIDTH'(i)) begin
        next_valid[i] = 1'b1;
        next_addr[i]  = b_addr;
        for (int c = 0; c < 4; c++)
          next_inc[i][c] = {5'd0, b_inc[c]};
      end
    end
  end

  logic pending_clk;

  hacc_clock_gate u_pending_gate (
    .clk         (clk_div2),
    .enable      (core_rst | commit | take_a),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (core_rst) begin
      pend_valid <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        pend_addr[i] <= '0;
        pend_inc[i]  <= '0;
      end
    end else begin
      pend_valid <= next_valid;
      for (int i = 0; i < ENTRIES; i++) begin
        pend_addr[i] <= next_addr[i];
        pend_inc[i]  <= next_inc[i];
      end
    end
  end

  // ------------------------------------------------------------------
  //  Read-modify-write stage
  // ------------------------------------------------------------------

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      rmw_valid <= 1'b0;
      rmw_addr  <= '0;
      rmw_inc   <= '0;
    end else begin
      rmw_valid <= commit;
      if (commit) begin
        rmw_addr <= pend_addr[0];
        for (int c = 0; c < 4; c++)
          rmw_inc[c] <= (chain ? rmw_inc[c] : 10'd0) + {2'd0, pend_inc[0][c]};
      end
    end
  end

  logic [63:0] saturated;
  logic [63:0] changed;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [16:0] total;
      total = {1'b0, ram_read_data[16*c +: 16]} + {7'd0, rmw_inc[c]};
      saturated[16*c +: 16] = total[16] ? 16'hFFFF : total[15:0];
      changed[16*c +: 16]   = {16{rmw_inc[c] != 10'd0}};
    end
  end

  // ------------------------------------------------------------------
  //  Clear pass and readout clear
  // ------------------------------------------------------------------

  always_ff @(posedge clk_div2) begin
    if (core_rst) begin
      clearing    <= 1'b1;
      clear_count <= '0;
      clear_write <= 1'b0;
      clear_addr  <= '0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 1'b1;
        if (clear_count == 7'd127)
          clearing <= 1'b0;
      end
      clear_write <= readout_read;
      if (readout_read)
        clear_addr <= readout_addr;
    end
  end

  assign clear_done = ~clearing;

  // ------------------------------------------------------------------
  //  RAM ports
  // ------------------------------------------------------------------

  // Readout has priority on the read port. Its clear in the next cycle
  // never meets a commit write, because the commit waited for it.
  assign ram_read_enable  = readout_read | (commit & ~chain);
  assign ram_read_addr    = readout_read ? readout_addr : pend_addr[0];

  assign ram_write_enable = (clearing & ~core_rst) | clear_write | (rmw_valid & ~chain);
  assign ram_write_addr   = clearing ? clear_count : (clear_write ? clear_addr : rmw_addr);
  assign ram_write_data   = (clearing | clear_write) ? 64'd0 : saturated;
  assign ram_write_mask   = (clearing | clear_write) ? {64{1'b1}} : changed;

  hacc_bank_ram u_ram_wrap (
    .clk          (clk_div2),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data),
    .write_enable (ram_write_enable),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask)
  );

  assign readout_data = ram_read_data;

  assign busy = (|pend_valid) | rmw_valid | clear_write | clearing;

  // ------------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------------

  always_ff @(posedge clk_div2) begin
    if (!core_rst) begin
      assert (!(clear_write && rmw_valid && !chain));
      assert (!(commit && slot_retired[pend_addr[0][6:4]]));
      for (int i = 1; i < ENTRIES; i++)
        assert (!(pend_valid[i] && !pend_valid[i-1]));
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++)
          assert (!(pend_valid[i] && pend_valid[j] && pend_addr[i] == pend_addr[j]));
      end
    end
  end

endmodule
