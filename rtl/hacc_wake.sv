// ==================================================================
//  hacc_wake.sv  Idle detection and root clock gate control
// ==================================================================

module hacc_wake (
  input  logic       clk_free,
  input  logic       core_rst,
  input  logic [3:0] hit_valid,
  input  logic       request,
  input  logic       core_ready,
  input  logic       front_busy,
  input  logic       back_busy,
  output logic       gate_enable,
  output logic       ready_block,
  output logic       datapath_idle
);

  typedef enum logic [1:0] {
    RUN,
    BLOCK,
    STOP
  } state_t;

  state_t state;
  logic   gate_open;
  logic   busy_q;
  logic   idle;

  assign datapath_idle = core_ready && !front_busy && !back_busy && (hit_valid == 4'b0);

  // The busy flags are registered before the gate sequence uses them.
  // Their reduction spans the banks and queues, and the gate register
  // is clocked beside the root gate, ahead of the tree: read directly,
  // the reduction missed that register's setup by 215 ps (run r07).
  // The lag is safe because the unit reads hit_valid and request
  // unregistered: a block that is not busy after one edge and takes
  // neither a hit nor a request on the next is not busy after it, so
  // two idle edges in a row still mean two quiet cycles of the core.
  always_ff @(posedge clk_free) begin
    if (core_rst)
      busy_q <= 1'b1;
    else
      busy_q <= !core_ready || front_busy || back_busy;
  end

  assign idle = !busy_q && (hit_valid == 4'b0) && !request;

  // Gate sequence
  // Ready is dropped for one gated edge before the gate closes, so no
  // hit can be taken on an edge that the core never sees.
  always_ff @(posedge clk_free) begin
    if (core_rst) begin
      state     <= RUN;
      gate_open <= 1'b1;
    end else begin
      case (state)
        RUN: begin
          if (idle)
            state <= BLOCK;
        end
        BLOCK: begin
          if (idle) begin
            state     <= STOP;
            gate_open <= 1'b0;
          end else begin
            state <= RUN;
          end
        end
        default: begin
          if (hit_valid != 4'b0 || request) begin
            state     <= RUN;
            gate_open <= 1'b1;
          end
        end
      endcase
    end
  end

  // The gate's enable comes straight from one register, so that it can
  // sit beside the root gate. A core reset opens the gate one cycle
  // after it is seen, well inside the reset's stretch.
  assign ready_block = (state == BLOCK);
  assign gate_enable = gate_open;

endmodule
