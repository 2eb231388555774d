// ==================================================================
//  hacc_slot_ctrl.sv  Slot ring, link rules and close timers
// ==================================================================

module hacc_slot_ctrl #(
  parameter int CLOSE_DELAY = 40
) (
  input  logic        clk,
  input  logic        core_rst,

  input  logic [3:0]  word_valid,
  input  logic [3:0]  word_marker,
  input  logic [31:0] word_tag,
  input  logic [3:0]  word_start,
  input  logic [3:0]  word_end,
  output logic [7:0]  word_action,

  output logic [7:0]  ring_live,
  output logic [63:0] ring_tag,

  input  logic [3:0]  marker_out,
  input  logic [31:0] marker_out_tag,
  input  logic [3:0]  marker_out_end,
  output logic        close_event,

  output logic        base_set,
  output logic [3:0]  link_sync,
  output logic [3:0]  link_ended,

  output logic        closed_valid,
  output logic [2:0]  closed_slot,
  input  logic        read_take,
  input  logic        read_done,
  input  logic [2:0]  read_done_slot,
  output logic [7:0]  slot_retired,

  output logic        busy
);

  typedef enum logic [2:0] {
    FREE    = 3'd0,
    OPEN    = 3'd1,
    CLOSING = 3'd2,
    CLOSED  = 3'd3,
    READING = 3'd4
  } ring_state_t;

  typedef enum logic [1:0] {
    UNSYNC = 2'd0,
    SYNC   = 2'd1,
    ENDED  = 2'd2
  } link_state_t;

  localparam logic [1:0] HOLD    = 2'd0;
  localparam logic [1:0] PASS    = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  localparam int TIMER_WIDTH = $clog2(CLOSE_DELAY);

  ring_state_t            state [8];
  logic [7:0]             tag   [8];
  logic [TIMER_WIDTH-1:0] timer [8];

  link_state_t            link_state [4];
  logic [7:0]             pos        [4];
  logic [7:0]             base;
  logic                   base_valid;

  // Delivered positions at the crossbar FIFO heads
  logic [7:0]             delivered_pos   [4];
  logic [3:0]             delivered_ended;
  logic [7:0]             next_close;

  // Closed-slot list
  logic [2:0]             closed_list [8];
  logic [2:0]             list_read;
  logic [2:0]             list_write;
  logic [3:0]             list_count;

  // ------------------------------------------------------------------
  //  Ring tests
  // ------------------------------------------------------------------

  function automatic logic slots_free(input logic [7:0] slot);
    logic [7:0] wanted;
    logic [2:0] index;
    slots_free = 1'b1;
    for (int k = 0; k < 3; k++) begin
      wanted = slot + 8'(k);
      index  = wanted[2:0];
      if (state[index] != FREE &&
          !((state[index] == OPEN || state[index] == CLOSING) && tag[index] == wanted))
        slots_free = 1'b0;
    end
  endfunction

  // Tag distance of at most one, signed so that tags may wrap
  function automatic logic within_one(input logic [7:0] ahead, input logic [7:0] behind);
    logic [7:0] distance;
    distance   = ahead - behind;
    within_one = distance[7] | (distance <= 8'd1);
  endfunction

  logic any_open;
  logic all_ended;
  logic fresh;

  always_comb begin
    any_open  = 1'b0;
    all_ended = 1'b1;
    for (int e = 0; e < 8; e++) begin
      if (state[e] == OPEN)
        any_open = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (link_state[i] != ENDED)
        all_ended = 1'b0;
    end
  end

  // A new scan waits until the previous one has closed every slot, so
  // its delivered positions are no longer needed when they are reset.
  assign fresh = ~base_valid | (all_ended & ~any_open);

  // ------------------------------------------------------------------
  //  Link rules
  // ------------------------------------------------------------------

  logic [3:0] is_start;
  logic [7:0] start_tag;
  logic       start_free;
  logic [3:0] take;

  always_comb begin
    start_tag = '0;
    for (int i = 3; i >= 0; i--) begin
      is_start[i] = word_valid[i] & word_marker[i] & word_start[i];
      if (is_start[i])
        start_tag = word_tag[8*i +: 8];
    end
  end

  assign start_free = slots_free(start_tag);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] word;
      logic       lowest_ok;

      word      = word_tag[8*i +: 8];
      lowest_ok = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (link_state[j] == SYNC && !within_one(word, pos[j]))
          lowest_ok = 1'b0;
        if (link_state[j] == UNSYNC && !within_one(word, base))
          lowest_ok = 1'b0;
      end

      word_action[2*i +: 2] = HOLD;
      if (!word_valid[i]) begin
        word_action[2*i +: 2] = HOLD;
      end else if (fresh) begin
        if (!is_start[i])
          word_action[2*i +: 2] = DISCARD;
        else if (word != start_tag)
          word_action[2*i +: 2] = DISCARD;
        else if (start_free)
          word_action[2*i +: 2] = PASS;
      end else begin
        case (link_state[i])
          UNSYNC: begin
            if (!is_start[i] || word != base)
              word_action[2*i +: 2] = DISCARD;
            else if (slots_free(word))
              word_action[2*i +: 2] = PASS;
          end
          SYNC: begin
            if (!word_marker[i])
              word_action[2*i +: 2] = PASS;
            else if (word_start[i] || word != pos[i] + 8'd1)
              word_action[2*i +: 2] = DISCARD;
            else if (slots_free(word) && lowest_ok)
              word_action[2*i +: 2] = PASS;
          end
          default: word_action[2*i +: 2] = HOLD;
        endcase
      end

      take[i] = word_valid[i] & word_marker[i] & (word_action[2*i +: 2] == PASS);
    end
  end

  // ------------------------------------------------------------------
  //  Close events
  // ------------------------------------------------------------------

  logic [2:0] close_index;
  logic [7:0] close_after;
  logic       close_now;

  assign close_index = next_close[2:0];
  assign close_after = next_close + 8'd1;

  // The markers leaving the FIFO heads in this cycle count at once.
  always_comb begin
    close_now = base_valid & (state[close_index] == OPEN) & (tag[close_index] == next_close);
    for (int j = 0; j < 4; j++) begin
      logic [7:0] head_pos;
      logic       ended;

      head_pos = marker_out[j] ? marker_out_tag[8*j +: 8] : delivered_pos[j];
      ended    = delivered_ended[j] | (marker_out[j] & marker_out_end[j]);
      if (!ended && $signed(head_pos - close_after) < 0)
        close_now = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  //  State update
  // ------------------------------------------------------------------

  logic       list_push;
  logic [2:0] list_push_index;

  always_comb begin
    list_push       = 1'b0;
    list_push_index = '0;
    for (int e = 0; e < 8; e++) begin
      if (state[e] == CLOSING && timer[e] == '0) begin
        list_push       = 1'b1;
        list_push_index = 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int e = 0; e < 8; e++) begin
        state[e] <= FREE;
        tag[e]   <= '0;
        timer[e] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        link_state[i]    <= UNSYNC;
        pos[i]           <= '0;
        delivered_pos[i] <= '0;
      end
      delivered_ended <= '0;
      base_valid      <= 1'b0;
      base            <= '0;
      next_close      <= '0;
      close_event     <= 1'b0;
    end else begin
      close_event <= close_now;

      // Delivered markers
      for (int j = 0; j < 4; j++) begin
        if (marker_out[j]) begin
          delivered_pos[j]   <= marker_out_tag[8*j +: 8];
          delivered_ended[j] <= marker_out_end[j];
        end
      end

      // Links
      if (fresh) begin
        if (|take) begin
          base_valid <= 1'b1;
          base       <= start_tag;
          next_close <= start_tag;
          for (int i = 0; i < 4; i++) begin
            pos[i]             <= start_tag;
            delivered_pos[i]   <= start_tag;
            delivered_ended[i] <= 1'b0;
            if (take[i])
              link_state[i] <= word_end[i] ? ENDED : SYNC;
            else
              link_state[i] <= UNSYNC;
          end
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (take[i]) begin
            pos[i]        <= word_tag[8*i +: 8];
            link_state[i] <= word_end[i] ? ENDED : SYNC;
          end
        end
      end

      // Openings
      for (int i = 0; i < 4; i++) begin
        if (take[i]) begin
          for (int k = 0; k < 3; k++) begin
            logic [7:0] slot;
            slot = word_tag[8*i +: 8] + 8'(k);
            if (state[slot[2:0]] == FREE) begin
              state[slot[2:0]] <= OPEN;
              tag[slot[2:0]]   <= slot;
            end
          end
        end
      end

      // Close event and timers
      if (close_now) begin
        state[close_index] <= CLOSING;
        timer[close_index] <= TIMER_WIDTH'(CLOSE_DELAY - 1);
        next_close         <= close_after;
      end
      for (int e = 0; e < 8; e++) begin
        if (state[e] == CLOSING) begin
          if (timer[e] == '0)
            state[e] <= CLOSED;
          else
            timer[e] <= timer[e] - 1'b1;
        end
      end

      // Readout
      if (read_take)
        state[closed_slot] <= READING;
      if (read_done)
        state[read_done_slot] <= FREE;
    end
  end

  // ------------------------------------------------------------------
  //  Closed-slot list
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      list_read  <= '0;
      list_write <= '0;
      list_count <= '0;
      for (int n = 0; n < 8; n++)
        closed_list[n] <= '0;
    end else begin
      if (list_push) begin
        closed_list[list_write] <= list_push_index;
        list_write              <= list_write + 1'b1;
      end
      if (read_take)
        list_read <= list_read + 1'b1;
      list_count <= list_count + 4'(list_push) - 4'(read_take);
    end
  end

  assign closed_valid = list_count != '0;
  assign closed_slot  = closed_list[list_read];

  // ------------------------------------------------------------------
  //  Outputs
  // ------------------------------------------------------------------

  // The base is reported only while a scan is in progress
  assign base_set = ~fresh;

  always_comb begin
    busy = close_now;
    for (int e = 0; e < 8; e++) begin
      ring_live[e]       = (state[e] == OPEN) | (state[e] == CLOSING);
      slot_retired[e]    = (state[e] == CLOSED) | (state[e] == READING);
      ring_tag[8*e +: 8] = tag[e];
      if (state[e] != FREE && state[e] != OPEN)
        busy = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      link_sync[i]  = link_state[i] == SYNC;
      link_ended[i] = link_state[i] == ENDED;
    end
  end

  // ------------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(read_take && !closed_valid));
      assert (!(read_take && state[closed_slot] != CLOSED));
      assert (!(read_done && state[read_done_slot] != READING));
      assert (!(list_push && list_count == 4'd8));
    end
  end

endmodule
