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
  input  logic        queue_same,
  output logic [1:0]  queue_take,

  input  logic        readout_read,
  input  logic [6:0]  readout_addr,
  output logic [63:0] readout_data,

  input  logic [7:0]  slot_retired,
  output logic        clear_done,
  output logic        busy
);

  localparam int ENTRIES     = PENDING_ENTRIES;
  localparam int LEVEL_WIDTH = $clog2(ENTRIES + 1) + 1;

  // A pending count holds 0 to 31 and the read-modify-write sum 0 to
  // 127. Takes stop while any pending count is 16 or more, which leaves
  // room for the two input stages that may still merge into it.
  localparam int INC_WIDTH = 5;
  localparam int SUM_WIDTH = 7;

  // Input stage
  logic [1:0]                      stage_valid;
  logic [6:0]                      stage_addr [2];
  logic [3:0][2:0]                 stage_inc  [2];
  logic                            stage_same;

  // Pending entries, oldest at index 0, valid entries contiguous
  logic [ENTRIES-1:0]              pend_valid;
  logic [6:0]                      pend_addr [ENTRIES];
  logic [3:0][INC_WIDTH-1:0]       pend_inc  [ENTRIES];

  // Read-modify-write stage
  logic                            rmw_valid;
  logic                            rmw_clear;
  logic [6:0]                      rmw_addr;
  logic [3:0][SUM_WIDTH-1:0]       rmw_inc;

  // Readout command
  logic                            read_command;
  logic [6:0]                      read_command_addr;

  // Clear pass
  logic                            clearing;
  logic [6:0]                      clear_count;

  // ------------------------------------------------------------------
  //  Local reset
  // ------------------------------------------------------------------

  // The core reset is registered in each bank, so its fanout is timed
  // within clk_div2 and not in the single clk_core period of a crossing.
  logic bank_rst;

  always_ff @(posedge clk_div2)
    bank_rst <= core_rst;

  // ------------------------------------------------------------------
  //  Input stage
  // ------------------------------------------------------------------

  // The stage loads the raw queue heads at every edge, so the crossing
  // is a plain register path. queue_take qualifies them.
  always_ff @(posedge clk_div2) begin
    if (bank_rst)
      stage_valid <= '0;
    else
      stage_valid <= queue_take;
    stage_addr[0] <= queue_addr[6:0];
    stage_addr[1] <= queue_addr[13:7];
    stage_inc[0]  <= queue_inc[11:0];
    stage_inc[1]  <= queue_inc[23:12];
    stage_same    <= queue_same;
  end

  logic            first_valid;
  logic            second_valid;
  logic [3:0][3:0] first_inc;

  // Same-word pair merged ahead of the pending entries
  assign first_valid  = stage_valid[0];
  assign second_valid = stage_valid[1] & ~stage_same;

  always_comb begin
    for (int c = 0; c < 4; c++)
      first_inc[c] = {1'b0, stage_inc[0][c]} + ((stage_valid[1] & stage_same) ? {1'b0, stage_inc[1][c]} : 4'd0);
  end

  // ------------------------------------------------------------------
  //  Commit selection
  // ------------------------------------------------------------------

  // The oldest pending entry commits, or the first stage entry when no
  // entry is pending. A commit of the word already in the
  // read-modify-write stage is chained into it: no read is issued, the
  // RAM output keeps the word read earlier and the increments are summed
  // before the single write.
  logic                      candidate_valid;
  logic [6:0]                candidate_addr;
  logic [3:0][SUM_WIDTH-1:0] candidate_inc;
  logic                      sum_room;
  logic                      hazard;
  logic                      commit;
  logic                      chain;
  logic                      commit_pending;
  logic                      commit_stage;

  assign candidate_valid = pend_valid[0] | first_valid;
  assign candidate_addr  = pend_valid[0] ? pend_addr[0] : stage_addr[0];

  always_comb begin
    sum_room = 1'b1;
    for (int c = 0; c < 4; c++) begin
      candidate_inc[c] = pend_valid[0] ? SUM_WIDTH'(pend_inc[0][c]) : SUM_WIDTH'(first_inc[c]);
      if (rmw_inc[c][SUM_WIDTH-1:SUM_WIDTH-2] == 2'b11)
        sum_room = 1'b0;
    end
  end

  assign hazard         = rmw_valid & ~rmw_clear & (rmw_addr == candidate_addr);
  assign commit         = candidate_valid & ~read_command & ~clearing & (~hazard | sum_room);
  assign chain          = commit & hazard;
  assign commit_pending = commit & pend_valid[0];
  assign commit_stage   = commit & ~pend_valid[0];

  // ------------------------------------------------------------------
  //  Merge and allocation
  // ------------------------------------------------------------------

  logic [ENTRIES-1:0]        match_first;
  logic [ENTRIES-1:0]        match_second;
  logic [3:0][INC_WIDTH-1:0] merged_inc [ENTRIES];

  // The committing entry takes no more increments.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic open;
      open            = pend_valid[e] & ~(commit_pending & (e == 0));
      match_first[e]  = open & first_valid & (pend_addr[e] == stage_addr[0]);
      match_second[e] = open & second_valid & (pend_addr[e] == stage_addr[1]);
      for (int c = 0; c < 4; c++) begin
        logic [3:0] addend;
        addend = match_first[e] ? first_inc[c] : (match_second[e] ? {1'b0, stage_inc[1][c]} : 4'd0);
        merged_inc[e][c] = pend_inc[e][c] + INC_WIDTH'(addend);
      end
    end
  end

  logic                   alloc_first;
  logic                   alloc_second;
  logic [LEVEL_WIDTH-1:0] occupied;
  logic [LEVEL_WIDTH-1:0] slot_first;
  logic [LEVEL_WIDTH-1:0] slot_second;

  assign alloc_first  = first_valid & ~commit_stage & ~(|match_first);
  assign alloc_second = second_valid & ~(|match_second);

  always_comb begin
    occupied = '0;
    for (int e = 0; e < ENTRIES; e++)
      occupied = occupied + LEVEL_WIDTH'(pend_valid[e]);
  end

  assign slot_first  = occupied - LEVEL_WIDTH'(commit_pending);
  assign slot_second = slot_first + LEVEL_WIDTH'(alloc_first);

  logic [ENTRIES-1:0]        next_valid;
  logic [6:0]                next_addr [ENTRIES];
  logic [3:0][INC_WIDTH-1:0] next_inc  [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_valid[i] = 1'b0;
      next_addr[i]  = pend_addr[i];
      next_inc[i]   = merged_inc[i];

      // Shift on commit
      if (commit_pending) begin
        if (i + 1 < ENTRIES) begin
          next_valid[i] = pend_valid[i+1];
          next_addr[i]  = pend_addr[i+1];
          next_inc[i]   = merged_inc[i+1];
        end
      end else begin
        next_valid[i] = pend_valid[i];
      end

      // Allocation behind the valid entries
      if (alloc_first && slot_first == LEVEL_WIDTH'(i)) begin
        next_valid[i] = 1'b1;
        next_addr[i]  = stage_addr[0];
        for (int c = 0; c < 4; c++)
          next_inc[i][c] = INC_WIDTH'(first_inc[c]);
      end else if (alloc_second && slot_second == LEVEL_WIDTH'(i)) begin
        next_valid[i] = 1'b1;
        next_addr[i]  = stage_addr[1];
        for (int c = 0; c < 4; c++)
          next_inc[i][c] = INC_WIDTH'(stage_inc[1][c]);
      end
    end
  end

  logic pending_clk;

  hacc_clock_gate u_pending_gate (
    .clk         (clk_div2),
    .enable      (bank_rst | commit_pending | (|stage_valid)),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // Pending count at 16 or more
  logic full_next;

  always_comb begin
    full_next = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int c = 0; c < 4; c++) begin
        if (next_valid[i] && next_inc[i][c][INC_WIDTH-1])
          full_next = 1'b1;
      end
    end
  end

  always_ff @(posedge pending_clk) begin
    if (bank_rst)
      pend_valid <= '0;
    else
      pend_valid <= next_valid;
    for (int i = 0; i < ENTRIES; i++) begin
      pend_addr[i] <= next_addr[i];
      pend_inc[i]  <= next_inc[i];
    end
  end

  // ------------------------------------------------------------------
  //  Take decision
  // ------------------------------------------------------------------

  // Heads are taken only when the pending entries will hold them in the
  // next cycle whatever their words, so the input stage never waits. Two
  // commits are counted when they are certain: this cycle's, and the
  // next one unless the readout takes the read port then.
  //
  // The room for one and for two more entries is worked out one cycle
  // ahead from the next state, for both values of readout_read, and
  // registered. The queue heads and readout_read then pass through a
  // final mux only, because the take crosses to the clk_core queue.
  logic [3:0][SUM_WIDTH-1:0] rmw_inc_next;
  logic                      sum_room_next;
  logic                      rmw_low_next;
  logic                      clearing_next;
  logic                      first_next;
  logic                      second_next;
  logic                      commit_now_next;
  logic [1:0]                room_one_next;
  logic [1:0]                room_two_next;
  logic [1:0]                room_one;
  logic [1:0]                room_two;
  logic                      take_first;
  logic                      take_second;

  always_comb begin
    sum_room_next = 1'b1;
    rmw_low_next  = 1'b1;
    for (int c = 0; c < 4; c++) begin
      rmw_inc_next[c] = (read_command | commit) ? (chain ? rmw_inc[c] : '0) + candidate_inc[c] : rmw_inc[c];
      if (rmw_inc_next[c][SUM_WIDTH-1:SUM_WIDTH-2] == 2'b11)
        sum_room_next = 1'b0;
      if (rmw_inc_next[c][SUM_WIDTH-1])
        rmw_low_next = 1'b0;
    end
  end

  assign clearing_next   = clearing & (clear_count != 7'd127);
  assign first_next      = queue_take[0];
  assign second_next     = queue_take[1] & ~queue_same;
  assign commit_now_next = (next_valid[0] | first_next) & ~readout_read & sum_room_next;

  // Room is judged on the valid bits, a thermometer of the occupancy
  // (at_least[k+1] = occupancy >= k), shifted by the stage entries less
  // the certain commits (-2 to +2). Index r is the value of
  // readout_read in the next cycle.
  logic [ENTRIES+3:0] at_least;

  assign at_least = {2'b00, next_valid, 2'b11};

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      int shift;
      shift = int'(first_next) + int'(second_next) - int'(commit_now_next) - int'(r == 0 && rmw_low_next);
      room_one_next[r] = 1'b0;
      room_two_next[r] = 1'b0;
      for (int n = -2; n <= 2; n++) begin
        if (shift == n) begin
          room_one_next[r] = ~clearing_next & ~full_next & ~at_least[ENTRIES - n + 1];
          room_two_next[r] = ~at_least[ENTRIES - n];
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (bank_rst) begin
      room_one <= '0;
      room_two <= '0;
    end else begin
      room_one <= room_one_next;
      room_two <= room_two_next;
    end
  end

  assign take_first  = queue_valid[0] & room_one[readout_read];
  assign take_second = queue_valid[1] & take_first & (queue_same | room_two[readout_read]);
  assign queue_take  = {take_second, take_first};

  // ------------------------------------------------------------------
  //  Read-modify-write stage
  // ------------------------------------------------------------------

  always_ff @(posedge clk_div2) begin
    if (bank_rst) begin
      read_command <= 1'b0;
      rmw_valid    <= 1'b0;
      rmw_clear    <= 1'b0;
    end else begin
      read_command <= readout_read;
      rmw_valid    <= read_command | commit;
      rmw_clear    <= read_command;
    end
    read_command_addr <= readout_addr;
  end

  logic rmw_clk;

  hacc_clock_gate u_rmw_gate (
    .clk         (clk_div2),
    .enable      (bank_rst | read_command | commit),
    .test_enable (scan_en),
    .gated_clk   (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    if (bank_rst) begin
      rmw_addr <= '0;
      rmw_inc  <= '0;
    end else begin
      rmw_addr <= read_command ? read_command_addr : candidate_addr;
      rmw_inc  <= rmw_inc_next;
    end
  end

  // ------------------------------------------------------------------
  //  Clear pass
  // ------------------------------------------------------------------

  always_ff @(posedge clk_div2) begin
    if (bank_rst) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 7'd127)
        clearing <= 1'b0;
    end
  end

  assign clear_done = ~clearing;

  // ------------------------------------------------------------------
  //  RAM ports
  // ------------------------------------------------------------------

  logic        ram_read_enable;
  logic [6:0]  ram_read_addr;
  logic [63:0] ram_read_data;
  logic        ram_write_enable;
  logic [6:0]  ram_write_addr;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic        zero_write;
  logic [63:0] saturated;
  logic [63:0] changed;

  // Saturating add of the committed increments
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [16:0] total;
      total = {1'b0, ram_read_data[16*c +: 16]} + 17'(rmw_inc[c]);
      saturated[16*c +: 16] = total[16] ? 16'hFFFF : total[15:0];
      changed[16*c +: 16]   = {16{rmw_inc[c] != '0}};
    end
  end

  // The readout read wins the read port, and its clear in the next cycle
  // wins the write port because no commit was issued beside the read.
  assign zero_write       = clearing | rmw_clear;
  assign ram_read_enable  = read_command | (commit & ~chain);
  assign ram_read_addr    = read_command ? read_command_addr : candidate_addr;
  assign ram_write_enable = (clearing & ~bank_rst) | (rmw_valid & ~chain);
  assign ram_write_addr   = clearing ? clear_count : rmw_addr;
  assign ram_write_data   = zero_write ? 64'd0 : saturated;
  assign ram_write_mask   = zero_write ? {64{1'b1}} : changed;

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

  assign busy = (|pend_valid) | (|stage_valid) | rmw_valid | read_command | clearing;

  // ------------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------------

  always_ff @(posedge clk_div2) begin
    if (!bank_rst) begin
      assert (!(stage_valid[1] && !stage_valid[0]));
      assert (!(stage_valid[1] && (stage_same != (stage_addr[0] == stage_addr[1]))));
      assert (!(stage_valid != 2'b00 && clearing));
      assert (!(alloc_second && slot_second >= LEVEL_WIDTH'(ENTRIES)));
      assert (!(alloc_first && slot_first >= LEVEL_WIDTH'(ENTRIES)));
      assert (!(commit && slot_retired[candidate_addr[6:4]]));
      for (int i = 1; i < ENTRIES; i++)
        assert (!(pend_valid[i] && !pend_valid[i-1]));
      for (int i = 0; i < ENTRIES; i++) begin
        for (int c = 0; c < 4; c++)
          assert (!((match_first[i] || match_second[i]) && merged_inc[i][c] < pend_inc[i][c]));
        for (int j = i + 1; j < ENTRIES; j++)
          assert (!(pend_valid[i] && pend_valid[j] && pend_addr[i] == pend_addr[j]));
      end
    end
  end

endmodule
