// ==================================================================
//  hacc_lane.sv  Correction lane with table, walk and slot select
// ==================================================================

module hacc_lane (
  input  logic          clk,
  input  logic          rst,

  // Word from the link register
  input  logic          in_valid,
  input  logic          in_lookup,
  /* verilator lint_off UNUSEDSIGNAL */
  // Row and reserved bits are not used by the lane
  input  logic [63:0]   in_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // Settings
  input  logic [1023:0] walk_table,
  input  logic [19:0]   t_min,
  input  logic [19:0]   t_lo,
  input  logic [19:0]   t_hi,
  input  logic [19:0]   t_max,
  input  logic [9:0]    zl_lo,
  input  logic [9:0]    zl_hi,
  input  logic [15:0]   drift_value,

  // Ring state
  input  logic [7:0]    ring_live,
  input  logic [63:0]   ring_tag,

  // Table port of the register file
  input  logic          table_access,
  input  logic          table_write,
  input  logic [7:0]    table_address,
  input  logic [63:0]   table_wdata,
  output logic [63:0]   table_rdata,

  // To the crossbar
  output logic          lane_valid,
  output logic          lane_marker,
  output logic [7:0]    lane_tag,
  output logic          lane_end,
  output logic [3:0]    lane_bank,
  output logic [6:0]    lane_addr,
  output logic [1:0]    lane_bin,

  // Counters and drift sums
  output logic          drop_time,
  output logic          drop_channel,
  output logic          drop_slot,
  output logic          hit_out,
  output logic          zl_valid,
  output logic [9:0]    zl_offset,

  output logic          busy
);

  // ----------------------------------------------------------------
  //  Table port
  // ----------------------------------------------------------------

  logic [63:0] table_word;

  hacc_table_ram u_table (
    .clk        (clk),
    .enable     (table_access || in_lookup),
    .write      (table_access && table_write),
    .address    (table_access ? table_address : in_word[54:47]),
    .write_data (table_wdata),
    .read_data  (table_word)
  );

  assign table_rdata = table_word;

  // ----------------------------------------------------------------
  //  Stage 1: table read, walk segment
  // ----------------------------------------------------------------

  logic               s1_valid;
  logic               s1_marker;
  logic [7:0]         s1_tag;
  logic               s1_end;
  logic [9:0]         s1_column;
  logic [15:0]        s1_toa;
  logic [4:0]         s1_fraction;
  logic signed [15:0] s1_walk_offset;
  logic signed [15:0] s1_walk_slope;
  logic [31:0]        segment;

  assign segment = walk_table[32*in_word[19:15] +: 32];

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_marker      <= in_word[63];
      s1_tag         <= in_word[62:55];
      s1_end         <= in_word[54];
      s1_column      <= in_word[54:45];
      s1_toa         <= in_word[35:20];
      s1_fraction    <= in_word[14:10];
      s1_walk_offset <= segment[15:0];
      s1_walk_slope  <= segment[31:16];
    end
  end

  // ----------------------------------------------------------------
  //  Stage 2: walk product, table entry
  // ----------------------------------------------------------------

  logic               s2_valid;
  logic               s2_marker;
  logic [7:0]         s2_tag;
  logic               s2_end;
  logic [9:0]         s2_column;
  logic [15:0]        s2_toa;
  logic signed [15:0] s2_walk_offset;
  logic signed [20:0] s2_product;
  logic signed [7:0]  s2_time_offset;
  logic signed [7:0]  s2_channel_offset;
  logic [15:0]        entry;

  // Entry select right after the macro output, which settles late
  assign entry = table_word[16*s1_column[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_marker         <= s1_marker;
      s2_tag            <= s1_tag;
      s2_end            <= s1_end;
      s2_column         <= s1_column;
      s2_toa            <= s1_toa;
      s2_walk_offset    <= s1_walk_offset;
      s2_product        <= s1_walk_slope * $signed({1'b0, s1_fraction});
      s2_time_offset    <= entry[15:8];
      s2_channel_offset <= entry[7:0];
    end
  end

  // ----------------------------------------------------------------
  //  Stage 3: walk, time base, raw channel
  // ----------------------------------------------------------------

  logic               s3_valid;
  logic               s3_marker;
  logic [7:0]         s3_tag;
  logic               s3_end;
  logic signed [16:0] s3_walk;
  logic signed [19:0] s3_time_base;
  logic signed [11:0] s3_craw;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_marker    <= s2_marker;
      s3_tag       <= s2_tag;
      s3_end       <= s2_end;
      s3_walk      <= 17'(s2_walk_offset) + 17'(s2_product >>> 5);
      s3_time_base <= $signed({4'b0, s2_toa}) - 20'(s2_time_offset);
      s3_craw      <= $signed({2'b0, s2_column}) + 12'(s2_channel_offset);
    end
  end

  // ----------------------------------------------------------------
  //  Stage 4: corrected time, drift, zero-loss window
  // ----------------------------------------------------------------

  // The lane's drift copy is loaded when a marker passes this stage, so
  // every hit between two markers of the link sees one value.
  logic signed [12:0] drift_round;
  logic signed [16:0] drift_biased;

  assign drift_biased = 17'($signed(drift_value)) + 17'sd8;

  always_ff @(posedge clk) begin
    if (rst)
      drift_round <= '0;
    else if (s3_valid && s3_marker)
      drift_round <= 13'(drift_biased >>> 4);
  end

  logic               s4_valid;
  logic               s4_marker;
  logic [7:0]         s4_tag;
  logic               s4_end;
  logic signed [19:0] s4_time;
  logic signed [13:0] s4_channel;
  logic               s4_zero_loss;
  logic [9:0]         s4_zl_offset;
  logic [7:0]         s4_slot_early;
  logic [7:0]         s4_slot_late;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_marker     <= s3_marker;
      s4_tag        <= s3_tag;
      s4_end        <= s3_end;
      s4_time       <= s3_time_base - 20'(s3_walk);
      s4_channel    <= 14'(s3_craw) - 14'(drift_round);
      s4_zero_loss  <= (s3_craw >= $signed({2'b0, zl_lo})) && (s3_craw <= $signed({2'b0, zl_hi}));
      s4_zl_offset  <= 10'(s3_craw - $signed({2'b0, zl_lo}));
      s4_slot_early <= s3_tag - 8'd1;
      s4_slot_late  <= s3_tag + 8'd1;
    end
  end

  // ----------------------------------------------------------------
  //  Stage 5: windows, channel range, open slot
  // ----------------------------------------------------------------

  logic       below_min;
  logic       below_lo;
  logic       above_hi;
  logic       above_max;
  logic       open_early;
  logic       open_tag;
  logic       open_late;
  logic       time_fail;
  logic       channel_fail;
  logic       slot_open;
  logic [2:0] slot;

  function automatic logic slot_is_open(input logic [7:0] candidate,
                                        input logic [7:0] live,
                                        input logic [63:0] tags);
    return live[candidate[2:0]] && (tags[8*candidate[2:0] +: 8] == candidate);
  endfunction

  assign below_min = s4_time < $signed(t_min);
  assign below_lo  = s4_time < $signed(t_lo);
  assign above_hi  = s4_time > $signed(t_hi);
  assign above_max = s4_time > $signed(t_max);

  // Ring lookups for the three candidates run beside the window compares
  assign open_early = slot_is_open(s4_slot_early, ring_live, ring_tag);
  assign open_tag   = slot_is_open(s4_tag, ring_live, ring_tag);
  assign open_late  = slot_is_open(s4_slot_late, ring_live, ring_tag);

  always_comb begin
    if (below_lo) begin
      slot      = s4_slot_early[2:0];
      slot_open = open_early;
    end else if (above_hi) begin
      slot      = s4_slot_late[2:0];
      slot_open = open_late;
    end else begin
      slot      = s4_tag[2:0];
      slot_open = open_tag;
    end
  end

  assign time_fail    = below_min || above_max;
  assign channel_fail = (s4_channel < 14'sd0) || (s4_channel > 14'sd1023);

  logic hit;
  assign hit = s4_valid && !s4_marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid   <= 1'b0;
      drop_time    <= 1'b0;
      drop_channel <= 1'b0;
      drop_slot    <= 1'b0;
      hit_out      <= 1'b0;
      zl_valid     <= 1'b0;
    end else begin
      lane_valid   <= (s4_valid && s4_marker) || (hit && !time_fail && !channel_fail && slot_open);
      drop_time    <= hit && time_fail;
      drop_channel <= hit && !time_fail && channel_fail;
      drop_slot    <= hit && !time_fail && !channel_fail && !slot_open;
      hit_out      <= hit && !time_fail && !channel_fail && slot_open;
      zl_valid     <= hit && !time_fail && !channel_fail && slot_open && s4_zero_loss;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      lane_marker <= s4_marker;
      lane_tag    <= s4_tag;
      lane_end    <= s4_end;
      lane_bank   <= s4_channel[5:2];
      lane_addr   <= {slot, s4_channel[9:6]};
      lane_bin    <= s4_channel[1:0];
      zl_offset   <= s4_zl_offset;
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || lane_valid;

endmodule
