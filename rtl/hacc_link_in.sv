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
  input  logic [63:0] hit_data,
  output logic        hit_ready,

  // Request to and answer from the slot control
  output logic        word_valid,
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

  logic        head_valid;
  logic [63:0] head_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        accept;
  logic        leave;
  logic        head_valid_next;
  logic        skid_valid_next;

  // Word at the head
  assign word_valid  = head_valid && core_ready && fifo_room && !table_busy;
  assign word_marker = head_data[63];
  assign word_tag    = head_data[62:55];
  assign word_end    = head_data[54];
  assign word_start  = head_data[53];

  assign lane_take   = word_valid && (word_action == ACTION_PASS);
  assign lane_lookup = word_valid && !head_data[63];
  assign lane_word   = head_data;

  assign accept = hit_valid && hit_ready;
  assign leave  = word_valid && (word_action == ACTION_PASS || word_action == ACTION_DISCARD);

  // Head and skid registers
  always_comb begin
    if (leave || !head_valid) begin
      head_valid_next = skid_valid || accept;
      skid_valid_next = skid_valid && accept;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      hit_ready  <= 1'b0;
      drop_word  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      hit_ready  <= core_ready && fifo_room && !table_busy && !ready_block && !skid_valid_next;
      drop_word  <= word_valid && (word_action == ACTION_DISCARD);
    end
  end

  always_ff @(posedge clk) begin
    if (leave || !head_valid)
      head_data <= skid_valid ? skid_data : hit_data;
    if (accept && (skid_valid || (head_valid && !leave)))
      skid_data <= hit_data;
  end

  assign busy = head_valid || skid_valid;

endmodule
