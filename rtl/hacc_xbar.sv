// ==================================================================
//  hacc_xbar.sv  Lane FIFOs and 4-to-16 bank crossbar
// ==================================================================

module hacc_xbar #(
  parameter int LANE_FIFO_DEPTH = 12,
  parameter int ROOM_RESERVE    = 8
) (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic [3:0]    lane_valid,
  input  logic [3:0]    lane_marker,
  input  logic [31:0]   lane_tag,
  input  logic [3:0]    lane_end,
  input  logic [15:0]   lane_bank,
  input  logic [27:0]   lane_addr,
  input  logic [7:0]    lane_bin,
  output logic [3:0]    fifo_room,

  output logic [3:0]    marker_out,
  output logic [31:0]   marker_out_tag,
  output logic [3:0]    marker_out_end,

  output logic [15:0]   queue_valid,
  output logic [111:0]  queue_addr,
  output logic [191:0]  queue_inc,
  input  logic [15:0]   queue_room,

  output logic          busy
);

  localparam int STORE_DEPTH = LANE_FIFO_DEPTH - 1;
  localparam int PTR_WIDTH   = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(LANE_FIFO_DEPTH + 1);
  localparam int ROOM_LIMIT  = LANE_FIFO_DEPTH - ROOM_RESERVE;

  // Word format: [13] marker, hit {bank, addr, bin}, marker {end, tag}
  localparam int WORD_WIDTH = 14;

  logic [3:0]  head_valid;
  logic [3:0]  cur_valid;
  logic [3:0]  cur_marker;
  logic [3:0]  cur_hit;
  logic [3:0]  cur_end;
  logic [7:0]  cur_tag     [4];
  logic [3:0]  cur_bank    [4];
  logic [15:0] bank_onehot [4];
  logic [6:0]  cur_addr    [4];
  logic [1:0]  cur_bin     [4];
  logic [3:0]  leave;

  // ------------------------------------------------------------------
  //  Lane FIFOs
  // ------------------------------------------------------------------

  // Each FIFO is a head register in front of a circular store. An empty
  // FIFO passes the lane word straight to arbitration, so arbitration
  // takes the lane fields directly and not through the packed word.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [WORD_WIDTH-1:0]  in_word;
    logic [WORD_WIDTH-1:0]  head_word;
    logic [WORD_WIDTH-1:0]  store [STORE_DEPTH];
    logic [PTR_WIDTH-1:0]   store_read;
    logic [PTR_WIDTH-1:0]   store_write;
    logic [COUNT_WIDTH-1:0] store_count;
    logic                   store_used;
    logic                   store_write_enable;
    logic                   pop;
    logic [COUNT_WIDTH-1:0] count_stay;
    logic [COUNT_WIDTH-1:0] count_leave;
    logic [COUNT_WIDTH-1:0] count_next;
    logic [COUNT_WIDTH-1:0] fill_in;
    logic [WORD_WIDTH-1:0]  stay_word;
    logic [WORD_WIDTH-1:0]  leave_word;
    logic [WORD_WIDTH-1:0]  head_stay;
    logic [WORD_WIDTH-1:0]  head_next;
    logic                   head_left;
    logic                   head_valid_next;
    logic [PTR_WIDTH-1:0]   read_step;
    logic [PTR_WIDTH-1:0]   read_leave;
    logic                   select_next;
    logic                   select_stay;
    logic                   select_lane;

    assign in_word = lane_marker[i] ?
                     {1'b1, 3'd0, lane_end[i], 1'b0, lane_tag[8*i +: 8]} :
                     {1'b0, lane_bank[4*i +: 4], lane_addr[7*i +: 7], lane_bin[2*i +: 2]};

    // The head is held for both outcomes of the last arbitration and
    // chosen after the register, so arbitration drives only pointers.
    assign head_word = head_left ? head_next : head_stay;

    // Current word
    assign cur_valid[i]  = head_valid[i] | lane_valid[i];
    assign cur_marker[i] = head_valid[i] ? head_word[13] : lane_marker[i];
    assign cur_end[i]    = head_valid[i] ? head_word[9] : lane_end[i];
    assign cur_tag[i]    = head_valid[i] ? head_word[7:0] : lane_tag[8*i +: 8];
    assign cur_addr[i]   = head_valid[i] ? head_word[8:2] : lane_addr[7*i +: 7];
    assign cur_bin[i]    = head_valid[i] ? head_word[1:0] : lane_bin[2*i +: 2];

    // Bank and hit start the arbitration path, so they take their own
    // copies of the head selects and skip the head multiplexer.
    assign cur_bank[i] = ({4{select_next}} & head_next[12:9]) |
                         ({4{select_stay}} & head_stay[12:9]) |
                         ({4{select_lane}} & lane_bank[4*i +: 4]);
    assign cur_hit[i]  = (select_next & ~head_next[13]) |
                         (select_stay & ~head_stay[13]) |
                         (select_lane & lane_valid[i] & ~lane_marker[i]);

    always_comb begin
      for (int b = 0; b < 16; b++)
        bank_onehot[i][b] = cur_bank[i] == 4'(b);
    end

    // A lane word behind a valid head always enters the store, so the
    // write side does not wait for arbitration. When the head leaves an
    // empty store, that word is read out again at once.
    assign store_write_enable = lane_valid[i] & head_valid[i];
    assign pop                = leave[i] & (store_used | store_write_enable);

    // Store count, room and head, both outcomes of arbitration prepared
    assign count_stay      = store_count + COUNT_WIDTH'(store_write_enable);
    assign count_leave     = store_used ? count_stay - 1'b1 : '0;
    assign count_next      = leave[i] ? count_leave : count_stay;
    assign fill_in         = store_count + COUNT_WIDTH'(head_valid[i]) + COUNT_WIDTH'(lane_valid[i]);
    assign head_valid_next = leave[i] ? (head_valid[i] & (store_used | lane_valid[i]))
                                      : (head_valid[i] | lane_valid[i]);
    assign read_step       = (store_read == PTR_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_read + 1'b1;
    assign read_leave      = (store_used | store_write_enable) ? read_step : store_read;

    // Next head for both outcomes
    assign stay_word  = head_valid[i] ? head_word : in_word;
    assign leave_word = store_used ? store[store_read] : in_word;

    // Store entries
    for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
      logic                  store_clk;
      logic [WORD_WIDTH-1:0] stored;

      hacc_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write_enable & (store_write == PTR_WIDTH'(e))),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      // Entries are read only after a write, so they have no reset
      always_ff @(posedge store_clk)
        stored <= in_word;

      assign store[e] = stored;
    end

    // Head and pointers
    always_ff @(posedge clk) begin
      if (core_rst) begin
        head_valid[i] <= 1'b0;
        head_left     <= 1'b0;
        select_next   <= 1'b0;
        select_stay   <= 1'b0;
        select_lane   <= 1'b1;
        store_read    <= '0;
        store_write   <= '0;
        store_count   <= '0;
        store_used    <= 1'b0;
        fifo_room[i]  <= 1'b0;
      end else begin
        head_valid[i] <= head_valid_next;
        head_left     <= leave[i];
        select_next   <= head_valid_next & leave[i];
        select_stay   <= head_valid_next & ~leave[i];
        select_lane   <= ~head_valid_next;

        store_read <= leave[i] ? read_leave : store_read;
        if (store_write_enable)
          store_write <= (store_write == PTR_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_write + 1'b1;
        store_count  <= count_next;
        store_used   <= leave[i] ? (count_leave != '0) : (count_stay != '0);
        fifo_room[i] <= leave[i] ? (fill_in <= COUNT_WIDTH'(ROOM_LIMIT + 1))
                                 : (fill_in <= COUNT_WIDTH'(ROOM_LIMIT));
      end
    end

    always_ff @(posedge clk) begin
      head_stay <= stay_word;
      head_next <= leave_word;
    end

    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(store_write_enable && !pop && store_count == COUNT_WIDTH'(STORE_DEPTH)));
        assert (head_valid[i] || store_count == '0);
      end
    end
  end

  // ------------------------------------------------------------------
  //  Arbitration and merge
  // ------------------------------------------------------------------

  logic [1:0]  last_winner [16];
  logic [15:0] beats       [4][4];
  logic [3:0]  same_bank   [4];
  logic [3:0]  same_word   [4];
  logic [3:0]  room;
  logic [3:0]  won;
  logic [3:0]  go;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      room[i] = cur_hit[i] & (|(bank_onehot[i] & queue_room));
      for (int j = 0; j < 4; j++) begin
        same_bank[i][j] = cur_bank[i] == cur_bank[j];
        same_word[i][j] = same_bank[i][j] & (cur_addr[i] == cur_addr[j]);
      end
    end
  end

  // Round robin per bank: the lane nearest after the bank's last winner.
  // beats[j][i][b] says lane j comes before lane i in bank b.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          logic [1:0] rank_i;
          logic [1:0] rank_j;
          rank_i = 2'(i) - last_winner[b] - 2'd1;
          rank_j = 2'(j) - last_winner[b] - 2'd1;
          beats[j][i][b] = rank_j < rank_i;
        end
      end
    end
  end

  // Lanes of one bank share its room, so room gates only the result
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j != i && cur_hit[j] && same_bank[i][j] && (|(bank_onehot[i] & beats[j][i])))
          blocked = 1'b1;
      end
      won[i] = room[i] & ~blocked;
    end
  end

  // Heads on the winner's word follow it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      go[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (won[j] && same_word[i][j])
          go[i] = 1'b1;
      end
      go[i]    = go[i] & room[i];
      leave[i] = cur_valid[i] & (cur_marker[i] | go[i]);
    end
  end

  // Increments of the entry that each lane would write if it wins
  logic [3:0][2:0] entry_inc [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_inc[i] = '0;
      for (int j = 0; j < 4; j++) begin
        for (int c = 0; c < 4; c++) begin
          if (cur_hit[j] && same_word[i][j] && cur_bin[j] == 2'(c))
            entry_inc[i][c] = entry_inc[i][c] + 3'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  //  Markers
  // ------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      marker_out[i]            = cur_valid[i] & cur_marker[i];
      marker_out_tag[8*i +: 8] = cur_tag[i];
      marker_out_end[i]        = cur_end[i];
    end
  end

  // ------------------------------------------------------------------
  //  Queue write stage
  // ------------------------------------------------------------------

  // The entry is held once per lane and selected per bank by the bank's
  // last winner, which is the lane that wrote it.
  logic [6:0]      winner_addr [4];
  logic [3:0][2:0] winner_inc  [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      winner_addr[i] <= cur_addr[i];
      winner_inc[i]  <= entry_inc[i];
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [3:0] bank_won;

    always_comb begin
      for (int i = 0; i < 4; i++)
        bank_won[i] = won[i] & bank_onehot[i][b];
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        queue_valid[b] <= 1'b0;
        last_winner[b] <= 2'd3;
      end else begin
        queue_valid[b] <= |bank_won;
        for (int i = 0; i < 4; i++) begin
          if (bank_won[i])
            last_winner[b] <= 2'(i);
        end
      end
    end

    assign queue_addr[7*b +: 7]  = winner_addr[last_winner[b]];
    assign queue_inc[12*b +: 12] = winner_inc[last_winner[b]];
  end

  assign busy = (|head_valid) | (|queue_valid);

endmodule
