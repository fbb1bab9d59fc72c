// West-edge input registers for events, egress pause state and broadcast free space.
module slice_input
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready,

  // west pins
  input  logic [LANES-1:0] enq_valid,
  input  logic [LANES-1:0][PORT_W-1:0] enq_port,
  input  logic [LANES-1:0][PRIORITY_W-1:0] enq_priority,
  input  logic [LANES-1:0][CELLS_W-1:0] enq_cells,
  input  logic [LANES-1:0] credit_valid,
  input  logic [LANES-1:0][PORT_W-1:0] credit_port,
  input  logic [LANES-1:0][PRIORITY_W-1:0] credit_priority,
  input  logic [LANES-1:0][CELLS_W-1:0] credit_cells,
  input  logic [LANES-1:0] credit_headroom,
  input  logic [QUEUES-1:0] egress_paused,
  input  logic [POOL_IDS-1:0][COUNT_W-1:0] pool_free,

  // S1 lanes
  output logic [EVENT_LANES-1:0] event_valid,
  output logic [EVENT_LANES-1:0][PORT_W-1:0] event_port,
  output logic [EVENT_LANES-1:0][PRIORITY_W-1:0] event_priority,
  output logic [EVENT_LANES-1:0][CELLS_W-1:0] event_cells,
  output logic [LANES-1:0] event_credit_headroom,

  output logic [EVENT_LANES-1:0] pin_valid,
  output logic credit_discarded,
  output logic [QUEUES-1:0] paused,
  output logic [POOL_IDS-1:0][COUNT_W-1:0] free
);

  // EVENTS
  assign pin_valid = {credit_valid, enq_valid};
  assign credit_discarded = credit_valid != '0 && !ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= pin_valid & {EVENT_LANES{ready}};
    end
  end

  always_ff @(posedge clk) begin
    event_port <= {credit_port, enq_port};
    event_priority <= {credit_priority, enq_priority};
    event_cells <= {credit_cells, enq_cells};
    event_credit_headroom <= credit_headroom;
  end

  // EGRESS AND POOL STATE
  always_ff @(posedge clk) begin
    paused <= egress_paused;
    free <= pool_free;
  end

endmodule
