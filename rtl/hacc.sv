// ==================================================================
//  hacc.sv  EELS histogram accumulator top level
// ==================================================================

module hacc #(
  parameter int PENDING_ENTRIES = 2
) (
  // Hit links
  input  logic [3:0]   hit_valid,
  input  logic [255:0] hit_data,
  output logic [3:0]   hit_ready,

  // Readout stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tuser,

  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched after placement
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // ----------------------------------------------------------------
  //  Clocks, resets and wake
  // ----------------------------------------------------------------

  logic clk_free;
  logic clk;
  logic clk_div2;
  logic clk_div4;
  logic reg_clk;
  logic div2_last;
  logic div4_last;
  logic core_rst;
  logic divider_clear;
  logic port_rst;
  logic reg_rst;
  logic gate_enable;
  logic ready_block;
  logic datapath_idle;
  logic request;
  logic core_ready;
  logic front_busy;
  logic back_busy;

  hacc_resets u_resets (
    .clk_free      (clk_free),
    .clk_reg       (reg_clk),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .core_rst      (core_rst),
    .divider_clear (divider_clear),
    .port_rst      (port_rst),
    .reg_rst       (reg_rst)
  );

  hacc_clocks u_clocks (
    .clk_core      (clk_core),
    .clk_reg_pin   (clk_reg),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .gate_enable   (gate_enable),
    .divider_clear (divider_clear),
    .clk_free      (clk_free),
    .clk           (clk),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .clk_reg       (reg_clk),
    .div2_last     (div2_last),
    .div4_last     (div4_last)
  );

  hacc_wake u_wake (
    .clk_free      (clk_free),
    .core_rst      (core_rst),
    .hit_valid     (hit_valid),
    .request       (request),
    .core_ready    (core_ready),
    .front_busy    (front_busy),
    .back_busy     (back_busy),
    .gate_enable   (gate_enable),
    .ready_block   (ready_block),
    .datapath_idle (datapath_idle)
  );

  // ----------------------------------------------------------------
  //  Register file
  // ----------------------------------------------------------------

  logic          track;
  logic [2:0]    shift;
  logic [15:0]   drift_set;
  logic [9:0]    zl_lo;
  logic [9:0]    zl_hi;
  logic [13:0]   zl_ref;
  logic [15:0]   drift_min;
  logic [19:0]   t_min;
  logic [19:0]   t_lo;
  logic [19:0]   t_hi;
  logic [19:0]   t_max;
  logic [1023:0] walk_table;
  logic [3:0]    table_access;
  logic          table_write;
  logic [7:0]    table_address;
  logic [63:0]   table_wdata;
  logic [255:0]  table_rdata;
  logic          regs_busy;
  logic          base_set;
  logic [3:0]    link_sync;
  logic [3:0]    link_ended;
  logic [15:0]   drift;
  logic [3:0]    drop_time;
  logic [3:0]    drop_channel;
  logic [3:0]    drop_slot;
  logic [3:0]    drop_word;
  logic [3:0]    hit_out;

  hacc_regs u_regs (
    .clk_free      (clk_free),
    .clk           (clk),
    .clk_reg       (reg_clk),
    .port_rst      (port_rst),
    .core_rst      (core_rst),
    .reg_rst       (reg_rst),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .datapath_idle (datapath_idle),
    .base_set      (base_set),
    .link_sync     (link_sync),
    .link_ended    (link_ended),
    .drift         (drift),
    .drop_time     (drop_time),
    .drop_channel  (drop_channel),
    .drop_slot     (drop_slot),
    .drop_word     (drop_word),
    .hit_out       (hit_out),
    .track         (track),
    .shift         (shift),
    .drift_set     (drift_set),
    .zl_lo         (zl_lo),
    .zl_hi         (zl_hi),
    .zl_ref        (zl_ref),
    .drift_min     (drift_min),
    .t_min         (t_min),
    .t_lo          (t_lo),
    .t_hi          (t_hi),
    .t_max         (t_max),
    .walk_table    (walk_table),
    .table_access  (table_access),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .busy          (regs_busy)
  );

  // ----------------------------------------------------------------
  //  Links and lanes
  // ----------------------------------------------------------------

  logic [3:0]   word_valid;
  logic [3:0]   word_stable;
  logic [3:0]   word_marker;
  logic [31:0]  word_tag;
  logic [3:0]   word_start;
  logic [3:0]   word_end;
  logic [7:0]   word_action;
  logic [3:0]   lane_take;
  logic [3:0]   lane_lookup;
  logic [255:0] lane_word;
  logic [3:0]   link_busy;
  logic [3:0]   fifo_room;

  logic [7:0]   ring_live;
  logic [63:0]  ring_tag;
  logic [15:0]  drift_value;

  logic [3:0]   lane_valid;
  logic [3:0]   lane_marker;
  logic [31:0]  lane_tag;
  logic [3:0]   lane_end;
  logic [15:0]  lane_bank;
  logic [27:0]  lane_addr;
  logic [7:0]   lane_bin;
  logic [3:0]   zl_valid;
  logic [39:0]  zl_offset;
  logic [3:0]   lane_busy;

  `define HACC_LINK_LANE(i) \
    hacc_link_in u_link``i ( \
      .clk          (clk), \
      .rst          (core_rst), \
      .core_ready   (core_ready), \
      .ready_block  (ready_block), \
      .fifo_room    (fifo_room[i]), \
      .table_busy   (table_access[i]), \
      .hit_valid    (hit_valid[i]), \
      .hit_data     (hit_data[64*i +: 64]), \
      .hit_ready    (hit_ready[i]), \
      .word_valid   (word_valid[i]), \
      .word_stable  (word_stable[i]), \
      .word_marker  (word_marker[i]), \
      .word_tag     (word_tag[8*i +: 8]), \
      .word_start   (word_start[i]), \
      .word_end     (word_end[i]), \
      .word_action  (word_action[2*i +: 2]), \
      .lane_take    (lane_take[i]), \
      .lane_lookup  (lane_lookup[i]), \
      .lane_word    (lane_word[64*i +: 64]), \
      .drop_word    (drop_word[i]), \
      .busy         (link_busy[i]) \
    ); \
    hacc_lane u_lane``i ( \
      .clk           (clk), \
      .rst           (core_rst), \
      .in_valid      (lane_take[i]), \
      .in_lookup     (lane_lookup[i]), \
      .in_word       (lane_word[64*i +: 64]), \
      .walk_table    (walk_table), \
      .t_min         (t_min), \
      .t_lo          (t_lo), \
      .t_hi          (t_hi), \
      .t_max         (t_max), \
      .zl_lo         (zl_lo), \
      .zl_hi         (zl_hi), \
      .drift_value   (drift_value), \
      .ring_live     (ring_live), \
      .ring_tag      (ring_tag), \
      .table_access  (table_access[i]), \
      .table_write   (table_write), \
      .table_address (table_address), \
      .table_wdata   (table_wdata), \
      .table_rdata   (table_rdata[64*i +: 64]), \
      .lane_valid    (lane_valid[i]), \
      .lane_marker   (lane_marker[i]), \
      .lane_tag      (lane_tag[8*i +: 8]), \
      .lane_end      (lane_end[i]), \
      .lane_bank     (lane_bank[4*i +: 4]), \
      .lane_addr     (lane_addr[7*i +: 7]), \
      .lane_bin      (lane_bin[2*i +: 2]), \
      .drop_time     (drop_time[i]), \
      .drop_channel  (drop_channel[i]), \
      .drop_slot     (drop_slot[i]), \
      .hit_out       (hit_out[i]), \
      .zl_valid      (zl_valid[i]), \
      .zl_offset     (zl_offset[10*i +: 10]), \
      .busy          (lane_busy[i]) \
    );

  `HACC_LINK_LANE(0)
  `HACC_LINK_LANE(1)
  `HACC_LINK_LANE(2)
  `HACC_LINK_LANE(3)

  `undef HACC_LINK_LANE

  // ----------------------------------------------------------------
  //  Drift tracker
  // ----------------------------------------------------------------

  logic close_event;
  logic drift_busy;

  hacc_drift u_drift (
    .clk         (clk),
    .clk_div4    (clk_div4),
    .rst         (core_rst),
    .div4_last   (div4_last),
    .zl_valid    (zl_valid),
    .zl_offset   (zl_offset),
    .close_event (close_event),
    .track       (track),
    .shift       (shift),
    .drift_set   (drift_set),
    .zl_lo       (zl_lo),
    .zl_ref      (zl_ref),
    .drift_min   (drift_min),
    .drift       (drift),
    .drift_value (drift_value),
    .busy        (drift_busy)
  );

  assign front_busy = (|link_busy) || (|lane_busy) || drift_busy || regs_busy;

  // ----------------------------------------------------------------
  //  Crossbar and slot control
  // ----------------------------------------------------------------

  logic [3:0]   marker_out;
  logic [31:0]  marker_out_tag;
  logic [3:0]   marker_out_end;
  logic [15:0]  queue_valid;
  logic [111:0] queue_addr;
  logic [191:0] queue_inc;
  logic [15:0]  queue_room;
  logic         xbar_busy;
  logic         closed_valid;
  logic [2:0]   closed_slot;
  logic         read_take;
  logic         read_done;
  logic [2:0]   read_done_slot;
  logic [7:0]   slot_retired;
  logic         slot_busy;

  hacc_xbar u_xbar (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_marker    (lane_marker),
    .lane_tag       (lane_tag),
    .lane_end       (lane_end),
    .lane_bank      (lane_bank),
    .lane_addr      (lane_addr),
    .lane_bin       (lane_bin),
    .fifo_room      (fifo_room),
    .marker_out     (marker_out),
    .marker_out_tag (marker_out_tag),
    .marker_out_end (marker_out_end),
    .queue_valid    (queue_valid),
    .queue_addr     (queue_addr),
    .queue_inc      (queue_inc),
    .queue_room     (queue_room),
    .busy           (xbar_busy)
  );

  hacc_slot_ctrl u_slot_ctrl (
    .clk            (clk),
    .core_rst       (core_rst),
    .word_valid     (word_valid),
    .word_stable    (word_stable),
    .word_marker    (word_marker),
    .word_tag       (word_tag),
    .word_start     (word_start),
    .word_end       (word_end),
    .word_action    (word_action),
    .ring_live      (ring_live),
    .ring_tag       (ring_tag),
    .marker_out     (marker_out),
    .marker_out_tag (marker_out_tag),
    .marker_out_end (marker_out_end),
    .close_event    (close_event),
    .base_set       (base_set),
    .link_sync      (link_sync),
    .link_ended     (link_ended),
    .closed_valid   (closed_valid),
    .closed_slot    (closed_slot),
    .read_take      (read_take),
    .read_done      (read_done),
    .read_done_slot (read_done_slot),
    .slot_retired   (slot_retired),
    .busy           (slot_busy)
  );

  // ----------------------------------------------------------------
  //  Bank queues and banks
  // ----------------------------------------------------------------

  logic [15:0]   queue_busy;
  logic [15:0]   bank_busy;
  logic [15:0]   bank_read;
  logic [6:0]    bank_read_addr;
  logic [1023:0] bank_read_data;
  logic [15:0]   bank_clear_done;

  `define HACC_BANK(b) \
    logic [1:0]  head_valid``b; \
    logic [13:0] head_addr``b; \
    logic [23:0] head_inc``b; \
    logic        head_same``b; \
    logic [1:0]  queue_take``b; \
    hacc_bank_queue u_queue``b ( \
      .clk        (clk), \
      .core_rst   (core_rst), \
      .scan_en    (scan_en), \
      .div2_last  (div2_last), \
      .in_valid   (queue_valid[b]), \
      .in_addr    (queue_addr[7*b +: 7]), \
      .in_inc     (queue_inc[12*b +: 12]), \
      .room       (queue_room[b]), \
      .head_valid (head_valid``b), \
      .head_addr  (head_addr``b), \
      .head_inc   (head_inc``b), \
      .head_same  (head_same``b), \
      .take       (queue_take``b), \
      .busy       (queue_busy[b]) \
    ); \
    hacc_bank #( \
      .PENDING_ENTRIES (PENDING_ENTRIES) \
    ) u_bank``b ( \
      .clk_div2     (clk_div2), \
      .core_rst     (core_rst), \
      .scan_en      (scan_en), \
      .queue_valid  (head_valid``b), \
      .queue_addr   (head_addr``b), \
      .queue_inc    (head_inc``b), \
      .queue_same   (head_same``b), \
      .queue_take   (queue_take``b), \
      .readout_read (bank_read[b]), \
      .readout_addr (bank_read_addr), \
      .readout_data (bank_read_data[64*b +: 64]), \
      .slot_retired (slot_retired), \
      .clear_done   (bank_clear_done[b]), \
      .busy         (bank_busy[b]) \
    );

  `HACC_BANK(0)
  `HACC_BANK(1)
  `HACC_BANK(2)
  `HACC_BANK(3)
  `HACC_BANK(4)
  `HACC_BANK(5)
  `HACC_BANK(6)
  `HACC_BANK(7)
  `HACC_BANK(8)
  `HACC_BANK(9)
  `HACC_BANK(10)
  `HACC_BANK(11)
  `HACC_BANK(12)
  `HACC_BANK(13)
  `HACC_BANK(14)
  `HACC_BANK(15)

  `undef HACC_BANK

  // ----------------------------------------------------------------
  //  Readout
  // ----------------------------------------------------------------

  logic readout_busy;

  hacc_readout u_readout (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .div2_last       (div2_last),
    .bank_clear_done (bank_clear_done),
    .core_ready      (core_ready),
    .closed_valid    (closed_valid),
    .closed_slot     (closed_slot),
    .read_take       (read_take),
    .read_done       (read_done),
    .read_done_slot  (read_done_slot),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .busy            (readout_busy)
  );

  assign back_busy = xbar_busy || (|queue_busy) || (|bank_busy) || slot_busy || readout_busy;

endmodule
