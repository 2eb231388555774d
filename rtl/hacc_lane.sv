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
  // Row, start and reserved bits are not used by the lane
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

  // Data registers load on every edge and only the valid bits reset. A
  // stage's data are meaningful only while its valid bit is set.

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
    s1_marker      <= in_word[63];
    s1_tag         <= in_word[62:55];
    s1_end         <= in_word[54];
    s1_column      <= in_word[54:45];
    s1_toa         <= in_word[35:20];
    s1_fraction    <= in_word[14:10];
    s1_walk_offset <= segment[15:0];
    s1_walk_slope  <= segment[31:16];
  end

  // ----------------------------------------------------------------
  //  Stage 2: partial walk products, time less offset, table entry
  // ----------------------------------------------------------------

  // The walk product is split by fraction bits, S * f[2:0] and S * f[4:3],
  // and the two halves are combined with the time sum in stage 3.
  logic               s2_valid;
  logic               s2_marker;
  logic [7:0]         s2_tag;
  logic               s2_end;
  logic [9:0]         s2_column;
  logic signed [17:0] s2_toa_walk;
  logic signed [18:0] s2_product_low;
  logic signed [17:0] s2_product_high;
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
    s2_marker         <= s1_marker;
    s2_tag            <= s1_tag;
    s2_end            <= s1_end;
    s2_column         <= s1_column;
    s2_toa_walk       <= $signed({2'b0, s1_toa}) - 18'(s1_walk_offset);
    s2_product_low    <= s1_walk_slope * $signed({1'b0, s1_fraction[2:0]});
    s2_product_high   <= s1_walk_slope * $signed({1'b0, s1_fraction[4:3]});
    s2_time_offset    <= entry[15:8];
    s2_channel_offset <= entry[7:0];
  end

  // ----------------------------------------------------------------
  //  Stage 3: corrected time, raw channel
  // ----------------------------------------------------------------

  // floor((low + 8 * high) / 32) is the sum of the floored parts plus the
  // carry out of their five low bits.
  logic signed [13:0] product_low_floor;
  logic signed [15:0] product_high_floor;
  logic               fraction_carry;

  assign product_low_floor  = s2_product_low[18:5];
  assign product_high_floor = s2_product_high[17:2];
  assign fraction_carry     = (6'(s2_product_low[4:0]) + 6'({s2_product_high[1:0], 3'b0})) >= 6'd32;

  logic               s3_valid;
  logic               s3_marker;
  logic [7:0]         s3_tag;
  logic               s3_end;
  logic signed [19:0] s3_time;
  logic signed [11:0] s3_craw;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_marker <= s2_marker;
    s3_tag    <= s2_tag;
    s3_end    <= s2_end;
    s3_time   <= 20'(s2_toa_walk) - 20'(s2_time_offset) - 20'(product_low_floor)
                 - 20'(product_high_floor) - 20'(fraction_carry);
    s3_craw   <= $signed({2'b0, s2_column}) + 12'(s2_channel_offset);
  end

  // ----------------------------------------------------------------
  //  Stage 4: windows, drift, zero-loss window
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

  logic               below_min;
  logic               below_lo;
  logic               above_hi;
  logic               above_max;
  logic signed [13:0] channel;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign and the offset bits of the difference are used
  logic signed [12:0] zl_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         slot;

  assign below_min = s3_time < $signed(t_min);
  assign below_lo  = s3_time < $signed(t_lo);
  assign above_hi  = s3_time > $signed(t_hi);
  assign above_max = s3_time > $signed(t_max);

  assign channel       = 14'(s3_craw) - 14'(drift_round);
  assign zl_difference = 13'(s3_craw) - $signed({3'b0, zl_lo});

  // Markers carry their own tag in the slot field
  always_comb begin
    if (s3_marker)
      slot = s3_tag;
    else if (below_lo)
      slot = s3_tag - 8'd1;
    else if (above_hi)
      slot = s3_tag + 8'd1;
    else
      slot = s3_tag;
  end

  logic       s4_valid;
  logic       s4_marker;
  logic       s4_end;
  logic [7:0] s4_slot;
  logic       s4_time_fail;
  logic       s4_channel_fail;
  logic [9:0] s4_channel;
  logic       s4_zero_loss;
  logic [9:0] s4_zl_offset;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge clk) begin
    s4_marker       <= s3_marker;
    s4_end          <= s3_end;
    s4_slot         <= slot;
    s4_time_fail    <= below_min || above_max;
    s4_channel_fail <= channel[13:10] != 4'd0;
    s4_channel      <= channel[9:0];
    s4_zero_loss    <= !zl_difference[12] && (s3_craw <= $signed({2'b0, zl_hi}));
    s4_zl_offset    <= zl_difference[9:0];
  end

  // ----------------------------------------------------------------
  //  Stage 5: open slot, drop decision
  // ----------------------------------------------------------------

  logic slot_open;
  logic hit;
  logic keep;

  assign slot_open = ring_live[s4_slot[2:0]] && (ring_tag[8*s4_slot[2:0] +: 8] == s4_slot);
  assign hit       = s4_valid && !s4_marker;
  assign keep      = hit && !s4_time_fail && !s4_channel_fail && slot_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid   <= 1'b0;
      drop_time    <= 1'b0;
      drop_channel <= 1'b0;
      drop_slot    <= 1'b0;
      hit_out      <= 1'b0;
      zl_valid     <= 1'b0;
    end else begin
      lane_valid   <= (s4_valid && s4_marker) || keep;
      drop_time    <= hit && s4_time_fail;
      drop_channel <= hit && !s4_time_fail && s4_channel_fail;
      drop_slot    <= hit && !s4_time_fail && !s4_channel_fail && !slot_open;
      hit_out      <= keep;
      zl_valid     <= keep && s4_zero_loss;
    end
  end

  always_ff @(posedge clk) begin
    lane_marker <= s4_marker;
    lane_tag    <= s4_slot;
    lane_end    <= s4_end;
    lane_bank   <= s4_channel[5:2];
    lane_addr   <= {s4_slot[2:0], s4_channel[9:6]};
    lane_bin    <= s4_channel[1:0];
    zl_offset   <= s4_zl_offset;
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || lane_valid;

endmodule
