// ==================================================================
//  hacc_readout.sv  Slot read-and-clear and AXI4-Stream output
// ==================================================================

module hacc_readout #(
  parameter int BEAT_FIFO_DEPTH = 8
) (
  input  logic          clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic          div2_last,

  input  logic [15:0]   bank_clear_done,
  output logic          core_ready,

  input  logic          closed_valid,
  input  logic [2:0]    closed_slot,
  output logic          read_take,
  output logic          read_done,
  output logic [2:0]    read_done_slot,

  output logic [15:0]   bank_read,
  output logic [6:0]    bank_read_addr,
  input  logic [1023:0] bank_read_data,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tlast,
  output logic [2:0]    m_axis_tuser,

  output logic          busy
);

  // The FIFO is an output register and a ring of DEPTH - 1 entries.
  localparam int DEPTH       = BEAT_FIFO_DEPTH;
  localparam int RING        = DEPTH - 1;
  localparam int PTR_WIDTH   = $clog2(RING);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1) + 1;
  localparam int BEAT_WIDTH  = 68;

  function automatic logic [PTR_WIDTH-1:0] advance(input logic [PTR_WIDTH-1:0] ptr);
    advance = (ptr == PTR_WIDTH'(RING - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // ------------------------------------------------------------------
  //  Issue
  // ------------------------------------------------------------------

  logic                   active;
  logic [2:0]             slot;
  logic [6:0]             pair;
  logic                   command_valid;
  logic [6:0]             command_pair;
  logic [2:0]             command_slot;
  logic                   return_valid;
  logic [6:0]             return_pair;
  logic [2:0]             return_slot;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] committed;
  logic                   room;
  logic                   issue;
  logic [6:0]             issue_pair;
  logic [2:0]             issue_slot;
  logic                   step;

  // Room for both beats of the new pair behind the beats already in the
  // FIFO and those of the two pairs in flight. Pops are not counted.
  assign committed  = count + (return_valid ? COUNT_WIDTH'(2) : '0)
                            + (command_valid ? COUNT_WIDTH'(2) : '0);
  assign room       = committed <= COUNT_WIDTH'(DEPTH - 2);
  assign step       = ~div2_last;
  assign issue      = step & core_ready & room & (active | closed_valid);
  assign read_take  = issue & ~active;
  assign issue_pair = active ? pair : 7'd0;
  assign issue_slot = active ? slot : closed_slot;

  // The pipeline steps at the clk_core edges between clk_div2 edges. A
  // command is then registered by the bank at the next clk_div2 edge and
  // read at the one after, so the bank decides its commit from its own
  // register. The read data is taken one clk_core cycle after the read.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      active         <= 1'b0;
      slot           <= '0;
      pair           <= '0;
      command_valid  <= 1'b0;
      command_pair   <= '0;
      command_slot   <= '0;
      return_valid   <= 1'b0;
      return_pair    <= '0;
      return_slot    <= '0;
      bank_read      <= '0;
      bank_read_addr <= '0;
      read_done      <= 1'b0;
      read_done_slot <= '0;
    end else begin
      read_done <= step & return_valid & (return_pair == 7'd127);
      if (step) begin
        command_valid <= issue;
        return_valid  <= command_valid;
        return_pair   <= command_pair;
        return_slot   <= command_slot;
        if (return_valid)
          read_done_slot <= return_slot;
        if (issue) begin
          command_pair   <= issue_pair;
          command_slot   <= issue_slot;
          bank_read_addr <= {issue_slot, issue_pair[6:3]};
          active         <= issue_pair != 7'd127;
          slot           <= issue_slot;
          pair           <= issue_pair + 7'd1;
        end
        for (int b = 0; b < 16; b++)
          bank_read[b] <= issue & (3'(b >> 1) == issue_pair[2:0]);
      end
    end
  end

  // ------------------------------------------------------------------
  //  Return buses
  // ------------------------------------------------------------------

  logic [63:0] even_bus;
  logic [63:0] odd_bus;

  assign even_bus = bank_read_data[128*return_pair[2:0]      +: 64];
  assign odd_bus  = bank_read_data[128*return_pair[2:0] + 64 +: 64];

  // ------------------------------------------------------------------
  //  Beat FIFO
  // ------------------------------------------------------------------

  // The oldest beat sits in the output register, so the stream port is
  // driven from flops. Every return writes both beats into the ring, and
  // the output register loads the ring head, or the even beat directly
  // while the ring is empty. m_axis_tready then reaches only the output
  // register's clock gate, the read pointer and the count.
  logic [BEAT_WIDTH-1:0] ring [RING];
  logic [PTR_WIDTH-1:0]  write_ptr;
  logic [PTR_WIDTH-1:0]  write_second;
  logic [PTR_WIDTH-1:0]  read_ptr;
  logic                  push;
  logic                  pop;
  logic                  ring_filled;
  logic                  source_valid;
  logic [BEAT_WIDTH-1:0] source;
  logic                  head_load;

  assign push         = step & return_valid;
  assign pop          = m_axis_tvalid & m_axis_tready;
  assign write_second = advance(write_ptr);

  // The output register is full whenever the FIFO holds a beat, so the
  // ring holds count - 1 of them.
  assign ring_filled  = count > COUNT_WIDTH'(1);
  assign source_valid = ring_filled | push;
  assign source       = ring_filled ? ring[read_ptr] : {even_bus, 1'b0, return_slot};
  assign head_load    = source_valid & (~m_axis_tvalid | m_axis_tready);

  for (genvar e = 0; e < RING; e++) begin : g_beat
    logic                  beat_clk;
    logic                  first;
    logic [BEAT_WIDTH-1:0] stored;

    assign first = write_ptr == PTR_WIDTH'(e);

    hacc_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_rst | (push & (first | (write_second == PTR_WIDTH'(e))))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (core_rst)
        stored <= '0;
      else if (first)
        stored <= {even_bus, 1'b0, return_slot};
      else
        stored <= {odd_bus, return_pair == 7'd127, return_slot};
    end

    assign ring[e] = stored;
  end

  // Output register
  logic                  head_clk;
  logic [BEAT_WIDTH-1:0] head;

  hacc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (core_rst | head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (core_rst)
      head <= '0;
    else
      head <= source;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      count         <= '0;
      m_axis_tvalid <= 1'b0;
      core_ready    <= 1'b0;
    end else begin
      if (push)
        write_ptr <= advance(write_second);
      if (head_load)
        read_ptr <= advance(read_ptr);
      if (head_load | pop)
        m_axis_tvalid <= head_load;
      count      <= count + (push ? COUNT_WIDTH'(2) : '0) - COUNT_WIDTH'(pop);
      core_ready <= &bank_clear_done;
    end
  end

  assign m_axis_tdata = head[67:4];
  assign m_axis_tlast = head[3];
  assign m_axis_tuser = head[2:0];

  assign busy = active | command_valid | return_valid | read_done | (count != '0);

  // ------------------------------------------------------------------
  //  Invariants
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst) begin
      assert (!(push && count > COUNT_WIDTH'(DEPTH - 2)));
      assert (count <= COUNT_WIDTH'(DEPTH));
      assert (m_axis_tvalid == (count != '0));
    end
  end

endmodule
