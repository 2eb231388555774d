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

  logic [WORD_WIDTH-1:0] in_word   [4];
  logic [WORD_WIDTH-1:0] cur_word  [4];
  logic [3:0]            head_valid;
  logic [3:0]            cur_valid;
  logic [3:0]            cur_hit;
  logic [3:0]            leave;
  logic [3:0]            go;
  logic [3:0]            won;
  logic [3:0]            request;
  logic [3:0]            cur_bank  [4];
  logic [6:0]            cur_addr  [4];
  logic [1:0]            cur_bin   [4];

  // ------------------------------------------------------------------
  //  Lane FIFOs
  // ------------------------------------------------------------------

  // Each FIFO is a head register in front of a circular store. An empty
  // FIFO passes the lane word straight to arbitration.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [WORD_WIDTH-1:0]  head_word;
    logic [WORD_WIDTH-1:0]  store [STORE_DEPTH];
    logic [PTR_WIDTH-1:0]   store_read;
    logic [PTR_WIDTH-1:0]   store_write;
    logic [COUNT_WIDTH-1:0] store_count;
    logic [COUNT_WIDTH-1:0] store_count_next;
    logic                   head_next_valid;
    logic                   push;
    logic                   pop;

    assign in_word[i] = lane_marker[i] ?
                        {1'b1, 3'd0, lane_end[i], 1'b0, lane_tag[8*i +: 8]} :
                        {1'b0, lane_bank[4*i +: 4], lane_addr[7*i +: 7], lane_bin[2*i +: 2]};

    assign cur_valid[i] = head_valid[i] | lane_valid[i];
    assign cur_word[i]  = head_valid[i] ? head_word : in_word[i];

    assign push = lane_valid[i] & head_valid[i] & ~(leave[i] & (store_count == '0));
    assign pop  = leave[i] & head_valid[i] & (store_count != '0);

    assign store_count_next = store_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    assign head_next_valid  = head_valid[i] ? (~leave[i] | (store_count != '0) | lane_valid[i])
                                            : (lane_valid[i] & ~leave[i]);

    // Store entries
    for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
      logic                  store_clk;
      logic [WORD_WIDTH-1:0] stored;

      hacc_clock_gate u_gate (
        .clk         (clk),
        .enable      (core_rst | (push & (store_write == PTR_WIDTH'(e)))),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      always_ff @(posedge store_clk) begin
        if (core_rst)
          stored <= '0;
        else
          stored <= in_word[i];
      end

      assign store[e] = stored;
    end

    // Head and pointers
    always_ff @(posedge clk) begin
      if (core_rst) begin
        head_valid[i] <= 1'b0;
        head_word     <= '0;
        store_read    <= '0;
        store_write   <= '0;
        store_count   <= '0;
        fifo_room[i]  <= 1'b0;
      end else begin
        head_valid[i] <= head_next_valid;
        if (pop)
          head_word <= store[store_read];
        else if (lane_valid[i] & (~head_valid[i] | leave[i]))
          head_word <= in_word[i];

        if (pop)
          store_read <= (store_read == PTR_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_read + 1'b1;
        if (push)
          store_write <= (store_write == PTR_WIDTH'(STORE_DEPTH - 1)) ? '0 : store_write + 1'b1;
        store_count  <= store_count_next;
        fifo_room[i] <= (store_count_next + COUNT_WIDTH'(head_next_valid)) <= COUNT_WIDTH'(ROOM_LIMIT);
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst) begin
        assert (!(push && !pop && store_count == COUNT_WIDTH'(STORE_DEPTH)));
        assert (head_valid[i] || store_count == '0);
      end
    end
  end

  // ------------------------------------------------------------------
  //  Arbitration and merge
  // ------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cur_hit[i]  = cur_valid[i] & ~cur_word[i][13];
      cur_bank[i] = cur_word[i][12:9];
      cur_addr[i] = cur_word[i][8:2];
      cur_bin[i]  = cur_word[i][1:0];
      request[i]  = cur_hit[i] & queue_room[cur_bank[i]];
    end
  end

  logic [1:0] last_winner [16];
  logic [3:0] same_bank   [4];
  logic [3:0] same_word   [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same_bank[i][j] = cur_bank[i] == cur_bank[j];
        same_word[i][j] = same_bank[i][j] & (cur_addr[i] == cur_addr[j]);
      end
    end
  end

  // Round robin per bank: the lane nearest after the bank's last winner
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] pointer;
      logic [1:0] rank_i;
      logic [1:0] rank_j;

      pointer = last_winner[cur_bank[i]];
      rank_i  = 2'(i) - pointer - 2'd1;
      won[i]  = request[i];
      for (int j = 0; j < 4; j++) begin
        rank_j = 2'(j) - pointer - 2'd1;
        if (j != i && request[j] && same_bank[i][j] && rank_j < rank_i)
          won[i] = 1'b0;
      end
    end
  end

  // Heads on the winner's word follow it
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      go[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (won[j] && same_word[i][j])
          go[i] = request[i];
      end
      leave[i] = cur_valid[i] & (cur_word[i][13] | go[i]);
    end
  end

  // ------------------------------------------------------------------
  //  Markers
  // ------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      marker_out[i]            = cur_valid[i] & cur_word[i][13];
      marker_out_tag[8*i +: 8] = cur_word[i][7:0];
      marker_out_end[i]        = cur_word[i][9];
    end
  end

  // ------------------------------------------------------------------
  //  Queue write stage
  // ------------------------------------------------------------------

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic            next_valid;
    logic [6:0]      next_addr;
    logic [3:0][2:0] next_inc;
    logic            entry_clk;
    logic [6:0]      entry_addr;
    logic [3:0][2:0] entry_inc;

    always_comb begin
      next_valid = 1'b0;
      next_addr  = '0;
      next_inc   = '0;
      for (int i = 0; i < 4; i++) begin
        if (won[i] && cur_bank[i] == 4'(b)) begin
          next_valid = 1'b1;
          next_addr  = cur_addr[i];
        end
        for (int c = 0; c < 4; c++) begin
          if (go[i] && cur_bank[i] == 4'(b) && cur_bin[i] == 2'(c))
            next_inc[c] = next_inc[c] + 3'd1;
        end
      end
    end

    hacc_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_rst | next_valid),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_rst) begin
        entry_addr <= '0;
        entry_inc  <= '0;
      end else begin
        entry_addr <= next_addr;
        entry_inc  <= next_inc;
      end
    end

    assign queue_addr[7*b +: 7]  = entry_addr;
    assign queue_inc[12*b +: 12] = entry_inc;

    always_ff @(posedge clk) begin
      if (core_rst) begin
        queue_valid[b] <= 1'b0;
        last_winner[b] <= 2'd3;
      end else begin
        queue_valid[b] <= next_valid;
        for (int i = 0; i < 4; i++) begin
          if (won[i] && cur_bank[i] == 4'(b))
            last_winner[b] <= 2'(i);
        end
      end
    end
  end

  assign busy = (|head_valid) | (|queue_valid);

endmodule
