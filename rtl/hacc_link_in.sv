// ==================================================================
//  hacc_link_in.sv  Link register, skid and marker hand-off
// ==================================================================

module hacc_link_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        ready_block,
  input  logic        fifo_room,
  input  logic        table_busy,

  // Link
  input  logic        hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Row and reserved bits are not used
  input  logic [63:0] hit_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hit_ready,

  // Request to and answer from the slot control
  output logic        word_valid,
  output logic        word_stable,
  output logic        word_marker,
  output logic [7:0]  word_tag,
  output logic        word_start,
  output logic        word_end,
  input  logic [1:0]  word_action,

  // Lane input
  output logic        lane_take,
  output logic        lane_lookup,
  output logic [63:0] lane_word,

  output logic        drop_word,
  output logic        busy
);

  localparam logic [1:0] ACTION_PASS    = 2'd1;
  localparam logic [1:0] ACTION_DISCARD = 2'd2;

  // Row and reserved bits are not stored
  localparam int KEPT_WIDTH = 45;

  logic                  head_valid;
  logic [KEPT_WIDTH-1:0] head_data;
  logic                  skid_valid;
  logic [KEPT_WIDTH-1:0] skid_data;
  logic [KEPT_WIDTH-1:0] link_kept;
  logic        lane_open;
  logic        accept;
  logic        leave;
  logic        head_load;
  logic        skid_valid_next;

  // Word at the head
  assign lane_open   = core_ready && fifo_room && !table_busy;
  assign word_valid  = head_valid && lane_open;
  assign word_marker = head_data[44];
  assign word_tag    = head_data[43:36];
  assign word_end    = head_data[35];
  assign word_start  = head_data[34];

  assign lane_take   = word_valid && (word_action == ACTION_PASS);
  assign lane_lookup = word_valid && !head_data[44];
  assign lane_word   = {head_data[44:26], 9'd0, head_data[25:0], 10'd0};

  assign link_kept = {hit_data[63:45], hit_data[35:10]};

  assign accept    = hit_valid && hit_ready;
  assign leave     = word_valid && (word_action == ACTION_PASS || word_action == ACTION_DISCARD);
  assign head_load = leave || !head_valid;

  assign skid_valid_next = head_load ? (skid_valid && accept) : (skid_valid || accept);

  // Head and skid registers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      word_stable <= 1'b0;
      hit_ready   <= 1'b0;
      drop_word   <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= skid_valid || accept;
      skid_valid  <= skid_valid_next;
      word_stable <= head_valid && !leave;
      hit_ready   <= lane_open && !ready_block && !skid_valid_next;
      drop_word   <= word_valid && (word_action == ACTION_DISCARD);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load)
      head_data <= skid_valid ? skid_data : link_kept;
    if (accept && (skid_valid || !head_load))
      skid_data <= link_kept;
  end

  assign busy = head_valid || skid_valid;

endmodule
