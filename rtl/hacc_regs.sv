// ==================================================================
//  hacc_regs.sv  Register port, register file and table access
// ==================================================================

module hacc_regs (
  input  logic          clk_free,
  input  logic          clk,
  input  logic          clk_reg,
  input  logic          port_rst,
  input  logic          core_rst,
  input  logic          reg_rst,
  input  logic          scan_en,
  input  logic          core_ready,

  // Register port
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          request,

  // Status
  input  logic          datapath_idle,
  input  logic          base_set,
  input  logic [3:0]    link_sync,
  input  logic [3:0]    link_ended,
  input  logic [15:0]   drift,

  // Counter events
  input  logic [3:0]    drop_time,
  input  logic [3:0]    drop_channel,
  input  logic [3:0]    drop_slot,
  input  logic [3:0]    drop_word,
  input  logic [3:0]    hit_out,

  // Settings
  output logic          track,
  output logic [2:0]    shift,
  output logic [15:0]   drift_set,
  output logic [9:0]    zl_lo,
  output logic [9:0]    zl_hi,
  output logic [13:0]   zl_ref,
  output logic [15:0]   drift_min,
  output logic [19:0]   t_min,
  output logic [19:0]   t_lo,
  output logic [19:0]   t_hi,
  output logic [19:0]   t_max,
  output logic [1023:0] walk_table,

  // Table port
  output logic [3:0]    table_access,
  output logic          table_write,
  output logic [7:0]    table_address,
  output logic [63:0]   table_wdata,
  input  logic [255:0]  table_rdata,

  output logic          busy
);

  // ----------------------------------------------------------------
  //  Handshake on the free-running clock
  // ----------------------------------------------------------------

  logic        request_seen;
  logic        pending;
  logic        ack_flag;
  logic        reset_met;
  logic        access_allowed;
  logic [31:0] read_hold;
  logic        access_done;
  logic [31:0] read_data;

  hacc_sync u_request_sync (
    .clk (clk_free),
    .d   (reg_req),
    .q   (request_seen)
  );

  // The acknowledge is withheld while the core is in reset. A request
  // that meets a core reset then also waits for the clear pass, while a
  // request raised after the reset is served at once, so STATUS can be
  // polled during the clear pass.
  always_ff @(posedge clk_free) begin
    if (port_rst) begin
      pending   <= 1'b0;
      ack_flag  <= 1'b0;
      reset_met <= 1'b0;
      read_hold <= '0;
    end else begin
      if (!pending && !ack_flag && request_seen)
        pending <= 1'b1;

      if (core_rst && (pending || (request_seen && !ack_flag)))
        reset_met <= 1'b1;

      if (pending && access_done && !core_rst) begin
        pending   <= 1'b0;
        ack_flag  <= 1'b1;
        reset_met <= 1'b0;
        read_hold <= read_data;
      end

      if (ack_flag && !request_seen)
        ack_flag <= 1'b0;
    end
  end

  assign access_allowed = core_ready || !reset_met;
  assign request        = request_seen || pending;

  // ----------------------------------------------------------------
  //  Acknowledge and read data on clk_reg
  // ----------------------------------------------------------------

  logic ack_seen;

  hacc_sync u_ack_sync (
    .clk (clk_reg),
    .d   (ack_flag),
    .q   (ack_seen)
  );

  // The acknowledge rises only while a request is up. The synchronized
  // register reset lags the pin by two edges, and an acknowledge of a
  // transfer cut by that reset can still be on its way through the
  // synchronizer, so it must not meet the next request. read_hold is
  // stable while the acknowledge flag is set.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (!reg_ack) begin
      if (ack_seen && reg_req) begin
        reg_ack <= 1'b1;
        if (!reg_we)
          reg_rdata <= read_hold;
      end
    end else if (!ack_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  //  Access sequence on clk_core
  // ----------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE,
    CAPTURE,
    DONE
  } state_t;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CTRL         = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_DRIFT_SET    = 16'h0003;
  localparam logic [15:0] ADDR_DRIFT        = 16'h0004;
  localparam logic [15:0] ADDR_ZL_WINDOW    = 16'h0005;
  localparam logic [15:0] ADDR_ZL_REF       = 16'h0006;
  localparam logic [15:0] ADDR_DRIFT_MIN    = 16'h0007;
  localparam logic [15:0] ADDR_T_MIN        = 16'h0008;
  localparam logic [15:0] ADDR_T_LO         = 16'h0009;
  localparam logic [15:0] ADDR_T_HI         = 16'h000A;
  localparam logic [15:0] ADDR_T_MAX        = 16'h000B;
  localparam logic [15:0] ADDR_DROP_TIME    = 16'h0010;
  localparam logic [15:0] ADDR_WALK         = 16'h0020;
  localparam logic [15:0] ADDR_TBL_LO       = 16'h0100;
  localparam logic [15:0] ADDR_TBL_HI       = 16'h0101;
  localparam logic [15:0] ADDR_TBL_CMD      = 16'h0102;

  localparam logic [31:0] ID_VALUE    = 32'h4841_4343;
  localparam logic [19:0] T_MAX_RESET = 20'h7FFFF;

  state_t      state;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic        table_read;
  logic        table_fill;
  logic [1:0]  table_lane;

  assign write_strobe = (state == EXECUTE) && access_we;
  assign access_done  = (state == DONE);

  // Address and data are stable while the request is up
  always_ff @(posedge clk) begin
    if (state == IDLE && pending) begin
      access_we    <= reg_we;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state         <= IDLE;
      table_access  <= '0;
      table_write   <= 1'b0;
      table_address <= '0;
      table_read    <= 1'b0;
      table_fill    <= 1'b0;
      table_lane    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pending && access_allowed)
            state <= EXECUTE;
        end
        EXECUTE: begin
          if (access_we && access_addr == ADDR_TBL_CMD && access_wdata[13:12] != 2'd3) begin
            state         <= TABLE;
            table_access  <= 4'b0001 << access_wdata[9:8];
            table_lane    <= access_wdata[9:8];
            table_write   <= access_wdata[13:12] != 2'd1;
            table_read    <= access_wdata[13:12] == 2'd1;
            table_fill    <= access_wdata[13:12] == 2'd2;
            table_address <= access_wdata[13:12] == 2'd2 ? 8'd0 : access_wdata[7:0];
          end else begin
            state <= DONE;
          end
        end
        TABLE: begin
          if (table_fill && table_address != 8'hFF) begin
            table_address <= table_address + 8'd1;
          end else begin
            table_access <= '0;
            state        <= CAPTURE;
          end
        end
        CAPTURE: begin
          table_read <= 1'b0;
          state      <= DONE;
        end
        default: begin
          if (!pending)
            state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // ----------------------------------------------------------------
  //  Settings
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      track     <= 1'b0;
      shift     <= '0;
      drift_set <= '0;
      zl_lo     <= '0;
      zl_hi     <= '0;
      zl_ref    <= '0;
      drift_min <= '0;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_CTRL: begin
          track <= access_wdata[0];
          shift <= access_wdata[6:4];
        end
        ADDR_DRIFT_SET: drift_set <= access_wdata[15:0];
        ADDR_ZL_WINDOW: begin
          zl_lo <= access_wdata[9:0];
          zl_hi <= access_wdata[25:16];
        end
        ADDR_ZL_REF:    zl_ref    <= access_wdata[13:0];
        ADDR_DRIFT_MIN: drift_min <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Windows
  logic [3:0]  window_clk;
  logic [79:0] windows;

  for (genvar w = 0; w < 4; w++) begin : g_window
    hacc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_strobe && access_addr == ADDR_T_MIN + 16'(w)) || core_rst),
      .test_enable (scan_en),
      .gated_clk   (window_clk[w])
    );

    logic [19:0] value;

    always_ff @(posedge window_clk[w]) begin
      if (core_rst)
        value <= (w == 3) ? T_MAX_RESET : 20'd0;
      else
        value <= access_wdata[19:0];
    end

    assign windows[20*w +: 20] = value;
  end

  assign t_min = windows[19:0];
  assign t_lo  = windows[39:20];
  assign t_hi  = windows[59:40];
  assign t_max = windows[79:60];

  // Walk segments
  logic [31:0] walk_clk;

  for (genvar n = 0; n < 32; n++) begin : g_walk
    hacc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_strobe && access_addr == ADDR_WALK + 16'(n)) || core_rst),
      .test_enable (scan_en),
      .gated_clk   (walk_clk[n])
    );

    logic [31:0] segment;

    always_ff @(posedge walk_clk[n]) begin
      if (core_rst)
        segment <= '0;
      else
        segment <= access_wdata;
    end

    assign walk_table[32*n +: 32] = segment;
  end

  // Table staging
  logic [1:0]  staging_clk;
  logic [63:0] staging;
  logic [63:0] table_word;
  logic        staging_load;

  assign table_word   = table_rdata[64*table_lane +: 64];
  assign staging_load = (state == CAPTURE) && table_read;

  for (genvar h = 0; h < 2; h++) begin : g_staging
    hacc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_strobe && access_addr == ADDR_TBL_LO + 16'(h)) || staging_load || core_rst),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[h])
    );

    logic [31:0] half;

    always_ff @(posedge staging_clk[h]) begin
      if (core_rst)
        half <= '0;
      else if (staging_load)
        half <= table_word[32*h +: 32];
      else
        half <= access_wdata;
    end

    assign staging[32*h +: 32] = half;
  end

  assign table_wdata = staging;

  // ----------------------------------------------------------------
  //  Counters
  // ----------------------------------------------------------------

  // Each count is split into two halves with the carry between them
  // registered, so no adder is wider than 16 bits. A read adds a pending
  // carry back in, and a carry out of the upper half saturates the count.
  logic        select_walk;
  logic        select_counter;
  logic [19:0] events;
  logic [14:0] increment;
  logic [79:0] count_low;
  logic [79:0] count_high;
  logic [4:0]  count_carry;
  logic [4:0]  count_full;

  assign events = {hit_out, drop_word, drop_slot, drop_channel, drop_time};

  for (genvar c = 0; c < 5; c++) begin : g_counter
    logic        clear;
    logic [16:0] low_sum;

    assign clear   = write_strobe && select_counter && (access_addr[2:0] == 3'(c));
    assign low_sum = {1'b0, count_low[16*c +: 16]} + 17'(increment[3*c +: 3]);

    always_ff @(posedge clk) begin
      if (core_rst)
        increment[3*c +: 3] <= '0;
      else
        increment[3*c +: 3] <= 3'(events[4*c]) + 3'(events[4*c+1])
                             + 3'(events[4*c+2]) + 3'(events[4*c+3]);
    end

    always_ff @(posedge clk) begin
      if (core_rst || clear) begin
        count_low[16*c +: 16]  <= '0;
        count_high[16*c +: 16] <= '0;
        count_carry[c]         <= 1'b0;
        count_full[c]          <= 1'b0;
      end else if (!count_full[c]) begin
        count_low[16*c +: 16]  <= low_sum[15:0];
        count_carry[c]         <= low_sum[16];
        count_high[16*c +: 16] <= count_high[16*c +: 16] + 16'(count_carry[c]);
        count_full[c]          <= count_carry[c] && (&count_high[16*c +: 16]);
      end
    end
  end

  // ----------------------------------------------------------------
  //  Read data
  // ----------------------------------------------------------------

  logic [2:0]  counter_index;
  logic [15:0] counter_low;
  logic [15:0] counter_high;
  logic        counter_carry;
  logic        counter_full;
  logic [16:0] counter_upper;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  assign select_walk    = access_addr[15:5] == ADDR_WALK[15:5];
  assign select_counter = (access_addr[15:3] == ADDR_DROP_TIME[15:3]) && (access_addr[2:0] <= 3'd4);
  assign counter_index  = access_addr[2:0];

  // Counter read
  always_comb begin
    counter_low   = '0;
    counter_high  = '0;
    counter_carry = 1'b0;
    counter_full  = 1'b0;
    for (int c = 0; c < 5; c++) begin
      if (counter_index == 3'(c)) begin
        counter_low   = count_low[16*c +: 16];
        counter_high  = count_high[16*c +: 16];
        counter_carry = count_carry[c];
        counter_full  = count_full[c];
      end
    end
  end

  assign counter_upper = {1'b0, counter_high} + 17'(counter_carry);
  assign counter_value = (counter_full || counter_upper[16]) ? 32'hFFFF_FFFF : {counter_upper[15:0], counter_low};

  always_comb begin
    read_value = '0;
    if (select_walk) begin
      read_value = walk_table[32*access_addr[4:0] +: 32];
    end else if (select_counter) begin
      read_value = counter_value;
    end else begin
      case (access_addr)
        ADDR_ID:        read_value = ID_VALUE;
        ADDR_CTRL:      read_value = {25'b0, shift, 3'b0, track};
        ADDR_STATUS:    read_value = {20'b0, link_ended, link_sync, 1'b0, base_set,
                                      datapath_idle, core_ready};
        ADDR_DRIFT_SET: read_value = {16'b0, drift_set};
        ADDR_DRIFT:     read_value = {16'b0, drift};
        ADDR_ZL_WINDOW: read_value = {6'b0, zl_hi, 6'b0, zl_lo};
        ADDR_ZL_REF:    read_value = {18'b0, zl_ref};
        ADDR_DRIFT_MIN: read_value = {16'b0, drift_min};
        ADDR_T_MIN:     read_value = {12'b0, t_min};
        ADDR_T_LO:      read_value = {12'b0, t_lo};
        ADDR_T_HI:      read_value = {12'b0, t_hi};
        ADDR_T_MAX:     read_value = {12'b0, t_max};
        ADDR_TBL_LO:    read_value = staging[31:0];
        ADDR_TBL_HI:    read_value = staging[63:32];
        default:        read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      read_data <= '0;
    else if (state == EXECUTE && !access_we)
      read_data <= read_value;
  end

endmodule
