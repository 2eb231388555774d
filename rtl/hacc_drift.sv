// ==================================================================
//  hacc_drift.sv  Zero-loss peak tracker and drift selection
// ==================================================================

module hacc_drift #(
  parameter int COUNT_WIDTH = 28
) (
  input  logic        clk,
  input  logic        clk_div4,
  input  logic        rst,
  input  logic        div4_last,

  // Zero-loss hits from the lanes
  input  logic [3:0]  zl_valid,
  input  logic [39:0] zl_offset,
  input  logic        close_event,

  // Settings
  input  logic        track,
  input  logic [2:0]  shift,
  input  logic [15:0] drift_set,
  input  logic [9:0]  zl_lo,
  input  logic [13:0] zl_ref,
  input  logic [15:0] drift_min,

  output logic [15:0] drift,
  output logic [15:0] drift_value,
  output logic        busy
);

  localparam int SUM_WIDTH     = COUNT_WIDTH + 10;
  localparam int QUOTIENT_BITS = 14;

  // ----------------------------------------------------------------
  //  Cycle and window sums on clk_core
  // ----------------------------------------------------------------

  // The close event is delayed with the cycle sums, so each hit stays in
  // the frame it would have joined without the extra stage.
  logic [11:0] cycle_sum;
  logic [2:0]  cycle_count;
  logic        cycle_end;
  logic [13:0] window_sum;
  logic [4:0]  window_count;
  logic        window_end;
  logic [9:0]  offset [4];

  for (genvar i = 0; i < 4; i++) begin : g_offset
    assign offset[i] = zl_valid[i] ? zl_offset[10*i +: 10] : 10'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_sum   <= '0;
      cycle_count <= '0;
      cycle_end   <= 1'b0;
    end else begin
      cycle_sum   <= 12'(offset[0]) + 12'(offset[1]) + 12'(offset[2]) + 12'(offset[3]);
      cycle_count <= 3'(zl_valid[0]) + 3'(zl_valid[1]) + 3'(zl_valid[2]) + 3'(zl_valid[3]);
      cycle_end   <= close_event;
    end
  end

  // The window restarts after every clk_div4 edge
  always_ff @(posedge clk) begin
    if (rst || div4_last) begin
      window_sum   <= '0;
      window_count <= '0;
      window_end   <= 1'b0;
    end else begin
      window_sum   <= window_sum + 14'(cycle_sum);
      window_count <= window_count + 5'(cycle_count);
      window_end   <= window_end || cycle_end;
    end
  end

  // ----------------------------------------------------------------
  //  Hand-over and settings capture on clk_div4
  // ----------------------------------------------------------------

  // Every clk_core source of the tracker is captured here first, so the
  // rest of the tracker has the whole clk_div4 period.
  logic [13:0]        handover_sum;
  logic [4:0]         handover_count;
  logic               handover_end;
  logic signed [14:0] centroid_base;
  logic [2:0]         filter_shift;
  logic [15:0]        frame_minimum;

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      handover_sum   <= '0;
      handover_count <= '0;
      handover_end   <= 1'b0;
    end else begin
      handover_sum   <= window_sum + 14'(cycle_sum);
      handover_count <= window_count + 5'(cycle_count);
      handover_end   <= window_end || cycle_end;
    end
  end

  always_ff @(posedge clk_div4) begin
    centroid_base <= $signed({1'b0, zl_lo, 4'b0}) - $signed({1'b0, zl_ref});
    filter_shift  <= shift;
    frame_minimum <= drift_min;
  end

  // ----------------------------------------------------------------
  //  Frame sums on clk_div4
  // ----------------------------------------------------------------

  logic [SUM_WIDTH-1:0]   frame_sum;
  logic [COUNT_WIDTH-1:0] frame_count;
  logic [SUM_WIDTH-1:0]   frame_sum_next;
  logic [COUNT_WIDTH-1:0] frame_count_next;
  logic                   end_pending;
  logic                   frame_full;
  logic                   dividing;
  logic                   filtering;
  logic                   frame_close;
  logic                   frame_accepted;

  // Sums stop short of overflow to keep the mean exact
  assign frame_full       = &frame_count[COUNT_WIDTH-1:5];
  assign frame_sum_next   = frame_full ? frame_sum : frame_sum + SUM_WIDTH'(handover_sum);
  assign frame_count_next = frame_full ? frame_count : frame_count + COUNT_WIDTH'(handover_count);

  // A frame that ends while the divider runs is merged into the next
  assign frame_close    = (handover_end || end_pending) && !dividing && !filtering;
  assign frame_accepted = frame_close && (frame_count_next != '0)
                          && (frame_count_next >= COUNT_WIDTH'(frame_minimum));

  logic [COUNT_WIDTH-1:0]   remainder;
  logic [COUNT_WIDTH-1:0]   divisor;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [3:0]               step;
  logic [COUNT_WIDTH:0]     trial;
  logic [COUNT_WIDTH:0]     difference;

  // Restoring division of 16 * sum by the count, one quotient bit per
  // clk_div4 cycle. The quotient is below 2^14 because every offset is
  // below 1024.
  assign trial      = {remainder, quotient[QUOTIENT_BITS-1]};
  assign difference = trial - {1'b0, divisor};

  always_ff @(posedge clk_div4) begin
    if (rst) begin
      frame_sum   <= '0;
      frame_count <= '0;
      end_pending <= 1'b0;
      dividing    <= 1'b0;
      filtering   <= 1'b0;
      step        <= '0;
    end else begin
      if (frame_close) begin
        frame_sum   <= '0;
        frame_count <= '0;
        end_pending <= 1'b0;
      end else begin
        frame_sum   <= frame_sum_next;
        frame_count <= frame_count_next;
        end_pending <= end_pending || handover_end;
      end

      if (frame_accepted) begin
        dividing <= 1'b1;
        step     <= '0;
      end else if (dividing) begin
        step <= step + 4'd1;
        if (step == 4'(QUOTIENT_BITS - 1)) begin
          dividing  <= 1'b0;
          filtering <= 1'b1;
        end
      end else begin
        filtering <= 1'b0;
      end
    end
  end

  // The dividend bits below the initial remainder are shifted in from
  // the top of the quotient register as the quotient fills from below.
  always_ff @(posedge clk_div4) begin
    if (frame_accepted) begin
      remainder <= frame_sum_next[SUM_WIDTH-1:10];
      quotient  <= {frame_sum_next[9:0], 4'b0};
      divisor   <= frame_count_next;
    end else if (dividing) begin
      remainder <= difference[COUNT_WIDTH] ? trial[COUNT_WIDTH-1:0] : difference[COUNT_WIDTH-1:0];
      quotient  <= {quotient[QUOTIENT_BITS-2:0], !difference[COUNT_WIDTH]};
    end
  end

  // ----------------------------------------------------------------
  //  Filter
  // ----------------------------------------------------------------

  // The centroid error lies within [-16383, 32751], and the filter moves D
  // only between its old value and the error, so D never leaves 16 bits
  // and needs no saturation.
  logic signed [16:0] centroid_error;
  logic signed [17:0] step_error;
  logic signed [15:0] drift_sum;
  logic signed [15:0] drift_state;

  assign centroid_error = 17'(centroid_base) + $signed({3'b0, quotient});
  assign step_error     = 18'(centroid_error) - 18'(drift_state);
  assign drift_sum      = 16'(18'(drift_state) + (step_error >>> filter_shift));

  always_ff @(posedge clk_div4) begin
    if (rst)
      drift_state <= '0;
    else if (filtering)
      drift_state <= drift_sum;
  end

  assign drift = drift_state;

  // ----------------------------------------------------------------
  //  Selection on clk_core
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      drift_value <= '0;
    else
      drift_value <= track ? drift_state : drift_set;
  end

  assign busy = cycle_end || window_end || handover_end || end_pending || dividing || filtering;

endmodule
