// ==================================================================
//  hacc_slot_ctrl.sv  Slot ring, link rules and close timers
// ==================================================================

module hacc_slot_ctrl #(
  parameter int CLOSE_DELAY = 40
) (
  input  logic        clk,
  input  logic        core_rst,

  input  logic [3:0]  word_valid,
  input  logic [3:0]  word_stable,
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

  // Ring entries keep the upper tag bits, the lower ones are the index
  ring_state_t            state     [8];
  logic [4:0]             tag_high  [8];

  link_state_t            link_state [4];
  logic [7:0]             pos        [4];
  logic [7:0]             base;
  logic                   base_valid;

  // Delivered positions at the crossbar FIFO heads
  logic [7:0]             delivered_pos [4];
  logic [3:0]             delivered_ended;
  logic [7:0]             next_close;

  // Marker verdicts, one cycle old
  logic [3:0]             verdict_take;
  logic [3:0]             verdict_discard;
  logic                   took_last;

  // Close delay line and closed-slot list
  logic [CLOSE_DELAY-1:0] close_delay;
  logic [2:0]             retire_index;
  logic [2:0]             closed_list [8];
  logic [2:0]             list_write;
  logic [2:0]             list_read;
  logic [3:0]             list_count;

  // ------------------------------------------------------------------
  //  Ring and link summaries
  // ------------------------------------------------------------------

  logic [7:0] entry_free;
  logic [7:0] entry_live;
  logic       all_ended;
  logic       fresh;

  always_comb begin
    all_ended = 1'b1;
    for (int e = 0; e < 8; e++) begin
      entry_free[e] = state[e] == FREE;
      entry_live[e] = (state[e] == OPEN) | (state[e] == CLOSING);
    end
    for (int i = 0; i < 4; i++) begin
      if (link_state[i] != ENDED)
        all_ended = 1'b0;
    end
  end

  // A new scan waits until the last one has closed every slot and
  // delivered its end markers, so no old marker reaches the new positions.
  assign fresh = ~base_valid | (all_ended & (&delivered_ended) & ~(|entry_live));

  // Ring entries slot to slot+2 of a marker
  function automatic logic [7:0] needed_entries(input logic [2:0] low);
    for (int e = 0; e < 8; e++)
      needed_entries[e] = (3'(e) - low) <= 3'd2;
  endfunction

  function automatic logic [4:0] wanted_high(input logic [7:0] slot, input logic [2:0] e);
    wanted_high = (e >= slot[2:0]) ? slot[7:3] : slot[7:3] + 5'd1;
  endfunction

  // ------------------------------------------------------------------
  //  Marker verdicts
  // ------------------------------------------------------------------

  // Positions compared pairwise once, signed so that tags may wrap
  logic [3:0] lead_ok;

  always_comb begin
    logic [3:0] ahead [4];
    logic [3:0] ahead_base;
    logic [7:0] difference;

    for (int i = 0; i < 4; i++) begin
      ahead[i][i]   = 1'b0;
      difference    = pos[i] - base;
      ahead_base[i] = ~difference[7] & (difference != '0);
      for (int j = i + 1; j < 4; j++) begin
        difference  = pos[i] - pos[j];
        ahead[i][j] = ~difference[7] & (difference != '0);
        ahead[j][i] = difference[7];
      end
    end

    for (int i = 0; i < 4; i++) begin
      lead_ok[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (link_state[j] == SYNC && ahead[i][j])
          lead_ok[i] = 1'b0;
        if (link_state[j] == UNSYNC && ahead_base[i])
          lead_ok[i] = 1'b0;
      end
    end
  end

  logic [3:0] take_next;
  logic [3:0] discard_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] slot;
      logic [7:0] needed;
      logic       ring_ok;
      logic       room;

      slot    = word_tag[8*i +: 8];
      needed  = needed_entries(slot[2:0]);
      ring_ok = 1'b1;
      for (int e = 0; e < 8; e++) begin
        if (needed[e] && !entry_free[e] && !(entry_live[e] && tag_high[e] == wanted_high(slot, 3'(e))))
          ring_ok = 1'b0;
      end
      room = word_end[i] | ring_ok;

      take_next[i]    = 1'b0;
      discard_next[i] = 1'b0;
      if (word_marker[i]) begin
        if (fresh) begin
          take_next[i]    = word_start[i] & room;
          discard_next[i] = ~word_start[i];
        end else begin
          case (link_state[i])
            UNSYNC: begin
              if (word_start[i] && slot == base)
                take_next[i] = room;
              else
                discard_next[i] = 1'b1;
            end
            SYNC: begin
              if (word_start[i] || slot != pos[i] + 8'd1)
                discard_next[i] = 1'b1;
              else
                take_next[i] = room & lead_ok[i];
            end
            default: discard_next[i] = ~word_start[i];
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      verdict_take    <= '0;
      verdict_discard <= '0;
    end else begin
      verdict_take    <= take_next;
      verdict_discard <= discard_next;
    end
  end

  // ------------------------------------------------------------------
  //  Link answer
  // ------------------------------------------------------------------

  // A verdict holds for a word that stayed at the head, unless a marker
  // was taken in the last cycle and changed the ring or the positions.
  logic [3:0] usable;
  logic [3:0] take;

  assign usable = word_valid & word_marker & word_stable & {4{~took_last}};

  always_comb begin
    take = '0;
    for (int i = 3; i >= 0; i--) begin
      if (usable[i] && verdict_take[i])
        take = 4'b0001 << i;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!word_valid[i])
        word_action[2*i +: 2] = HOLD;
      else if (!word_marker[i])
        word_action[2*i +: 2] = (link_state[i] == SYNC) ? PASS : DISCARD;
      else if (usable[i] && verdict_discard[i])
        word_action[2*i +: 2] = DISCARD;
      else if (take[i])
        word_action[2*i +: 2] = PASS;
      else
        word_action[2*i +: 2] = HOLD;
    end
  end

  // Taken marker
  // Each link prepares the entries it would open and their tags, so the
  // take only selects among four prepared answers.
  logic [7:0] take_slot;
  logic       take_end;
  logic [7:0] opening;
  logic [7:0] take_lower;
  logic [4:0] take_high;
  logic [4:0] take_high_next;

  always_comb begin
    take_slot      = '0;
    take_end       = 1'b0;
    opening        = '0;
    take_lower     = '0;
    take_high      = '0;
    take_high_next = '0;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] slot;
      logic [7:0] lower;

      slot = word_tag[8*i +: 8];
      for (int e = 0; e < 8; e++)
        lower[e] = 3'(e) >= slot[2:0];

      take_slot      = take_slot | ({8{take[i]}} & slot);
      take_end       = take_end | (take[i] & word_end[i]);
      opening        = opening | ({8{take[i] & ~word_end[i]}} & needed_entries(slot[2:0]) & entry_free);
      take_lower     = take_lower | ({8{take[i]}} & lower);
      take_high      = take_high | ({5{take[i]}} & slot[7:3]);
      take_high_next = take_high_next | ({5{take[i]}} & (slot[7:3] + 5'd1));
    end
  end

  // ------------------------------------------------------------------
  //  Close events
  // ------------------------------------------------------------------

  logic [2:0] close_index;
  logic [7:0] close_after;
  logic       close_now;
  logic       retire;

  assign close_index = next_close[2:0];
  assign close_after = next_close + 8'd1;

  // The markers leaving the FIFO heads in this cycle count at once. A
  // link delivers its markers one by one, so a marker passes the slot
  // only by equal tag, and the ordered compare stays on the registers.
  always_comb begin
    close_now = base_valid & (state[close_index] == OPEN) &
                (tag_high[close_index] == next_close[7:3]);
    for (int j = 0; j < 4; j++) begin
      logic passed;

      passed = delivered_ended[j] | ($signed(delivered_pos[j] - close_after) >= 0) |
               (marker_out[j] & (marker_out_end[j] | (marker_out_tag[8*j +: 8] == close_after)));
      if (!passed)
        close_now = 1'b0;
    end
  end

  // Slots close in ring order and all wait CLOSE_DELAY cycles, so a
  // delay line and one retire index replace a timer per entry. A scan
  // starts with no slot closing, which lets it set the index.
  assign retire = close_delay[CLOSE_DELAY-1];

  // ------------------------------------------------------------------
  //  State update
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int e = 0; e < 8; e++) begin
        state[e]    <= FREE;
        tag_high[e] <= '0;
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
      took_last       <= 1'b0;
      close_delay     <= '0;
      retire_index    <= '0;
    end else begin
      close_event <= close_now;
      took_last   <= |take;
      close_delay <= {close_delay[CLOSE_DELAY-2:0], close_now};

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
          retire_index    <= take_slot[2:0];
          base_valid      <= 1'b1;
          base            <= take_slot;
          next_close      <= take_slot;
          delivered_ended <= '0;
          for (int i = 0; i < 4; i++) begin
            pos[i]           <= take_slot;
            delivered_pos[i] <= take_slot;
            if (take[i])
              link_state[i] <= take_end ? ENDED : SYNC;
            else
              link_state[i] <= UNSYNC;
          end
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (take[i]) begin
            pos[i]        <= take_slot;
            link_state[i] <= take_end ? ENDED : SYNC;
          end
        end
      end

      // Openings
      for (int e = 0; e < 8; e++) begin
        if (opening[e]) begin
          state[e]    <= OPEN;
          tag_high[e] <= take_lower[e] ? take_high : take_high_next;
        end
      end

      // Close event, close delay and readout
      if (close_now) begin
        state[close_index] <= CLOSING;
        next_close         <= close_after;
      end
      if (retire) begin
        state[retire_index] <= CLOSED;
        retire_index        <= retire_index + 1'b1;
      end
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
      list_write <= '0;
      list_read  <= '0;
      list_count <= '0;
      for (int n = 0; n < 8; n++)
        closed_list[n] <= '0;
    end else begin
      if (retire) begin
        closed_list[list_write] <= retire_index;
        list_write              <= list_write + 1'b1;
      end
      if (read_take)
        list_read <= list_read + 1'b1;
      list_count <= list_count + 4'(retire) - 4'(read_take);
    end
  end

  assign closed_valid = list_count != '0;
  assign closed_slot  = closed_list[list_read];

  // ------------------------------------------------------------------
  //  Outputs
  // ------------------------------------------------------------------

  // The base is reported only while a scan is in progress
  assign base_set = ~fresh;

  // A close event needs a marker at a FIFO head or a closing slot, both
  // busy already, so close_now is left out to keep the wake path short.
  always_comb begin
    busy = 1'b0;
    for (int e = 0; e < 8; e++) begin
      ring_live[e]       = entry_live[e];
      slot_retired[e]    = (state[e] == CLOSED) | (state[e] == READING);
      ring_tag[8*e +: 8] = {tag_high[e], 3'(e)};
      if (!entry_free[e] && state[e] != OPEN)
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
      assert (!(retire && state[retire_index] != CLOSING));
      assert ($countones(take) <= 1);
      assert (!(took_last && |take));
    end
  end

endmodule
