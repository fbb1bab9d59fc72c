// Pause storm watchdog that walks the slice's egress queues, one a cycle.
module watchdog
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic [QUEUES-1:0] paused,
  input  logic [TIMER_W-1:0] timeout_limit,
  input  logic [TIMER_W-1:0] restore_limit,

  // BIST port
  input  logic bist_select,
  input  logic bist_read_enable,
  input  logic bist_write_enable,
  input  logic [ADDRESS_W-1:0] bist_address,
  input  logic bist_write_value,
  output logic [WORD_W-1:0] bist_read_data,

  output logic [QUEUES-1:0] storm,
  output logic storm_event
);

  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] STORM = 2'd1;

  typedef struct packed {
    logic [TIMER_W-1:0] restore_count;
    logic [TIMER_W-1:0] paused_count;
    logic [1:0] state;
  } entry_t;

  // WALKER
  logic [ADDRESS_W-1:0] queue;
  logic [ADDRESS_W-1:0] read_queue;
  logic [ADDRESS_W-1:0] check_queue;
  logic read_valid;
  logic check_valid;
  logic [WORD_W-1:0] read_data;
  entry_t entry;
  entry_t entry_next;
  logic entering;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      queue <= queue + ADDRESS_W'(ready);
      read_valid <= ready;
      check_valid <= read_valid && ready;
    end
  end

  // TIMER LIMITS
  // A count reaches its limit when the count before the visit is at least the limit less one, so the
  // limits are registered that way and a limit of 0 acts as 1.
  localparam int HALF_W = TIMER_W / 2;

  logic [TIMER_W-1:0] timeout_last;
  logic [TIMER_W-1:0] restore_last;

  always_ff @(posedge clk) begin
    timeout_last <= timeout_limit - TIMER_W'(timeout_limit != '0);
    restore_last <= restore_limit - TIMER_W'(restore_limit != '0);
  end

  // ENTRY REGISTER
  // The macro output is registered before the timer update, because its clock-to-output takes a quarter
  // of the cycle. Each limit compare is split in halves on the way in and finished after the register.
  entry_t read_entry;
  logic [1:0][2:0] compare;                     // [timer] {high above, high equal, low reached}
  logic [1:0][2:0] entry_compare;

  assign read_entry = entry_t'(read_data);
  assign compare[0] = half_compare(read_entry.paused_count, timeout_last);
  assign compare[1] = half_compare(read_entry.restore_count, restore_last);

  function automatic logic [2:0] half_compare(input logic [TIMER_W-1:0] count, input logic [TIMER_W-1:0] last);
    return {count[TIMER_W-1:HALF_W] > last[TIMER_W-1:HALF_W], count[TIMER_W-1:HALF_W] == last[TIMER_W-1:HALF_W],
            count[HALF_W-1:0] >= last[HALF_W-1:0]};
  endfunction

  always_ff @(posedge clk) begin
    read_queue <= queue;
    check_queue <= read_queue;
    entry <= read_entry;
    entry_compare <= compare;
  end

  // TIMERS
  logic paused_now;
  logic paused_reached;
  logic restore_reached;
  logic [TIMER_W-1:0] paused_count;
  logic [TIMER_W-1:0] restore_count;

  assign paused_now = paused[check_queue];
  assign paused_reached = entry_compare[0][2] || (entry_compare[0][1] && entry_compare[0][0]);
  assign restore_reached = entry_compare[1][2] || (entry_compare[1][1] && entry_compare[1][0]);
  assign paused_count = increment(entry.paused_count);
  assign restore_count = increment(entry.restore_count);

  function automatic logic [TIMER_W-1:0] increment(input logic [TIMER_W-1:0] count);
    logic [HALF_W:0] low;
    logic [TIMER_W-HALF_W-1:0] high;
    low = {1'b0, count[HALF_W-1:0]} + 1'b1;
    high = count[TIMER_W-1:HALF_W];
    if (low[HALF_W]) begin
      high = count[TIMER_W-1:HALF_W] + 1'b1;
    end
    return {high, low[HALF_W-1:0]};
  endfunction

  always_comb begin
    entry_next = entry;
    entering = 1'b0;
    if (entry.state == STORM) begin
      if (paused_now) begin
        entry_next.restore_count = '0;
      end else if (restore_reached) begin
        entry_next.state = NORMAL;
        entry_next.paused_count = '0;
        entry_next.restore_count = restore_count;
      end else begin
        entry_next.restore_count = restore_count;
      end
    end else begin
      entry_next.state = NORMAL;
      if (!paused_now) begin
        entry_next.paused_count = '0;
      end else if (paused_reached) begin
        entry_next.state = STORM;
        entry_next.paused_count = paused_count;
        entry_next.restore_count = '0;
        entering = 1'b1;
      end else begin
        entry_next.paused_count = paused_count;
      end
    end
  end

  sram_32x46 store (
    .clk,
    .read_enable(ready),
    .read_address(queue),
    .read_data,
    .write_enable(check_valid && ready),
    .write_address(check_queue),
    .write_data(entry_next),
    .bist_select,
    .bist_read_enable,
    .bist_write_enable,
    .bist_address,
    .bist_write_value
  );

  assign bist_read_data = read_data;

  // FLAGS
  // BIST sweeps every entry back to normal, so the flags are cleared while the slice is not ready.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      storm <= '0;
      storm_event <= 1'b0;
    end else begin
      if (check_valid) begin
        storm[check_queue] <= entry_next.state == STORM;
      end
      storm_event <= check_valid && entering;
    end
  end

endmodule
