// SIZES
localparam int GPP = mmu_pkg::GROUPS_PER_PORT;
localparam int SLICES = 8;
localparam int GROUPS = 32;                 // group index space of a slice, 4 * GPP in use
localparam int LANES = 16;
localparam int PORTS = 32;
localparam int QUEUES = 256;
localparam int COUNT_MAX = 1048575;         // 20-bit counters
localparam int POOL_RESERVE = 8064;         // 128 events of 63 cells
localparam int NEVER = 32'h3fff_ffff;
localparam logic [45:0] DEFAULT_CONFIG = '0;
localparam int REFRESH_DEFAULT = 16'h4000;
localparam int SLICE_RESET_EDGE = 5;        // rst_n edge to the first edge at which slice flops see it

// LANE VALUES OF THE CURRENT CYCLE, AS DRIVEN
bit sent_enq_valid [LANES];
int sent_enq_port [LANES];
int sent_enq_priority [LANES];
int sent_enq_cells [LANES];
bit sent_credit_valid [LANES];
int sent_credit_port [LANES];
int sent_credit_priority [LANES];
int sent_credit_cells [LANES];
bit sent_credit_headroom [LANES];
int measured_cycles;                        // throughput window
int measured_admits;

// AXI RESPONSES
localparam logic [1:0] OKAY = 2'b00;
localparam logic [1:0] SLVERR = 2'b10;
localparam logic [1:0] DECERR = 2'b11;

// REGISTER KINDS
localparam int R_UNMAPPED = 0;
localparam int R_ID = 1;
localparam int R_POOL_SIZE = 2;             // index 4 is the headroom pool
localparam int R_POOL_USE = 3;              // index 4 is the headroom pool
localparam int R_IRQ_STATUS = 4;
localparam int R_IRQ_ENABLE = 5;
localparam int R_TEST_ACCESS = 6;
localparam int R_SLICE_READY = 7;
localparam int R_CFG_LO = 8;
localparam int R_CFG_HI = 9;
localparam int R_SHARED_USE = 10;
localparam int R_HEADROOM_USE = 11;
localparam int R_PRIORITY_MAP = 12;
localparam int R_GROUP_STATE = 13;
localparam int R_PAUSE_REFRESH = 14;
localparam int R_WATCHDOG_TIMEOUT = 15;
localparam int R_WATCHDOG_RESTORE = 16;
localparam int R_SLICE_STATUS = 17;
localparam int R_PAUSE_STATE = 18;
localparam int R_STORM_STATE = 19;
localparam int R_BIST_START = 20;

// Pause evaluation reading: every group addressed by a valid lane of the cycle
// is evaluated, dropped enqueues and zero-cell events included.
localparam bit EVALUATE_EVERY_ADDRESSED_GROUP = 1'b1;

// LOOP BOUNDS
// Loops run to these variables rather than to the constants, so that Verilator
// keeps them as loops instead of unrolling every copy of the model.
int loop_slices;
int loop_lanes;
int loop_ports;
int loop_queues;
int loop_groups;
int loop_used_groups;
int loop_priorities;
int loop_slots;
int loop_pools;
int loop_slice_ports;
int loop_irq_bits;

// TRACE (+trace_slice=N prints the events and outputs of one slice, +trace_axi the accesses)
int trace_slice;
bit trace_axi;

// CHECK BOOKKEEPING
int error_count;
int check_count;

function automatic void fail(input string message);
  error_count++;
  if (error_count <= 40)
    $display("ERROR cycle %0d: %s", cycle, message);
  if (error_count == 40)
    $display("ERROR further errors are counted but not printed");
endfunction

// RANDOM NUMBERS
logic [31:0] random_state;

function automatic int unsigned random_word();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_range(input int low, input int high);
  if (high <= low)
    return low;
  return low + int'(random_word() % (high - low + 1));
endfunction

function automatic bit chance(input int percent);
  return int'(random_word() % 100) < percent;
endfunction

// DATAPATH STATE
int shared_use [SLICES][GROUPS];
int headroom_use [SLICES][GROUPS];
logic [45:0] group_config [SLICES][GROUPS];
bit group_xoff [SLICES][GROUPS];
int group_changes [SLICES][GROUPS];
logic [2:0] priority_map [SLICES][4][8];
logic [31:0] staging [SLICES];
int refresh_period [SLICES];
int watchdog_timeout [SLICES];
int watchdog_restore [SLICES];
int pool_size [5];
int pool_use [5];
int pool_peak [5];
int use_history [8][5];                     // pool use after the events of cycle k, at k % 8
int free_view [5];                          // free space seen by this cycle's events
int free_previous [5];                      // free space seen by the previous cycle's events

// merged update of the previous cycle, applied in this step
int pending_count [SLICES];
int pending_group [SLICES][4];
int pending_shared [SLICES][4];
int pending_headroom [SLICES][4];
int current_count [SLICES];
int current_group [SLICES][4];
int current_shared [SLICES][4];
int current_headroom [SLICES][4];

// EXPECTATIONS
logic [2:0] expected_admit [8][LANES];      // {valid, accept, headroom} for the cycle at slot k % 8
int expected_group [8][LANES];
int expected_class [8][LANES];
int expected_cells [8][LANES];
logic [7:0] expected_pause [8][PORTS];
logic [7:0] port_vector [PORTS];            // pause vector of the current group states
bit vector_dirty [SLICES];
int admit_check_from [SLICES];
int pause_check_from [SLICES];
int watchdog_check_from [SLICES];

// enqueue latency bound: accepted enqueue cycles per lane, oldest first
int latency_queue [LANES][8];
int latency_head [LANES];
int latency_tail [LANES];

// XOFF latency bound
int xoff_due_cycle [64];
int xoff_due_slice [64];
int xoff_due_group [64];
int xoff_due_change [64];
int xoff_due_count;

// pause_valid history
logic [7:0] observed_vector [PORTS];
int last_pause_valid [PORTS];
int pause_valid_check_from [SLICES];

// events of the last cycles, for the traffic bookkeeping and the live rules
int last_port_event [SLICES][4];
int last_slice_event [SLICES];
int last_any_event;

// RESET AND BIST STATE
int core_reset_cycle;                       // cycle in which rst_n was asserted, NEVER when none
int core_release_cycle;                     // cycle in which rst_n deasserted
bit core_window;                            // from assertion until every slice is ready again
int bist_state [SLICES];                    // 0 idle, 1 start write in flight, 2 running
int bist_response_cycle [SLICES];
bit bist_ready_fell [SLICES];
bit bist_done [SLICES];
logic [4:0] bist_fail [SLICES];
logic [4:0] bist_expected_fail [SLICES];
bit bist_refused [SLICES];
bit bist_refused_unknown [SLICES];          // a start through BIST_START leaves the refused bit unstated
int bist_runs;

// INTERRUPTS
localparam int IRQ_POOL = 24;               // exhaustion bit of pool 0, the headroom pool at 28
logic [28:0] irq_status;
logic [28:0] irq_unknown;
logic [28:0] irq_enable;
int irq_last_set [29];
int pool_size_written [5];                  // response cycle of the last size write
int exhaustion_sets;
bit exhaustion_open [5];                    // a directed case judges the pool's bit itself

// WATCHDOG CHECKER
bit queue_level [QUEUES];
int paused_start [QUEUES];
int paused_end [QUEUES];
int clear_start [QUEUES];
int clear_end [QUEUES];
bit storm_observed [QUEUES];
int storm_rises;
int storm_falls;
int last_storm_change [SLICES];
logic [255:0] egress_checked;
logic [255:0] storm_checked;                // watchdog_storm when last checked, so that every fall is seen

// STATISTICS
int xoff_transitions;
int xon_transitions;
int class_count [4];                        // min, shared, headroom, drop
int last_decided_class [LANES];
int hysteresis_holds;
int judge_from;                             // no output is judged before the first reset has acted
int underflow_count;

// OBSERVED OUTPUTS
logic [7:0] ready_observed;
logic [7:0] ready_previous;
int ready_changed [8];                      // last cycle in which each slice's ready bit changed

function automatic int group_of(input int slice, input int port, input int prio);
  return port * GPP + int'(priority_map[slice][port][prio]);
endfunction

function automatic int field_min(input logic [45:0] word);
  return int'(word[12:0]);
endfunction

function automatic int field_headroom(input logic [45:0] word);
  return int'(word[25:13]);
endfunction

function automatic int field_alpha(input logic [45:0] word);
  return int'(word[29:26]);
endfunction

function automatic int field_pool(input logic [45:0] word);
  return int'(word[31:30]);
endfunction

function automatic int field_xon(input logic [45:0] word);
  return int'(word[44:32]);
endfunction

function automatic bit field_lossless(input logic [45:0] word);
  return word[45];
endfunction

function automatic int threshold(input int free, input int alpha);
  return (free << 3) >> alpha;
endfunction

function automatic logic [45:0] make_config(input int min_guarantee, input int headroom_limit, input int alpha,
                                            input int pool, input int xon_offset, input bit lossless);
  logic [45:0] word;
  word = '0;
  word[12:0] = min_guarantee[12:0];
  word[25:13] = headroom_limit[12:0];
  word[29:26] = alpha[3:0];
  word[31:30] = pool[1:0];
  word[44:32] = xon_offset[12:0];
  word[45] = lossless;
  return word;
endfunction

function automatic int service_min_sum(input int pool);
  int sum;
  sum = 0;
  for (int slice = 0; slice < loop_slices; slice++)
    for (int group = 0; group < loop_used_groups; group++)
      if (field_pool(group_config[slice][group]) == pool)
        sum += field_min(group_config[slice][group]);
  return sum;
endfunction

// ADMISSION
// Class 0 min, 1 shared, 2 headroom, 3 drop.
function automatic int admission_class(input int shared, input int headroom, input int cells, input logic [45:0] word,
                                       input int free, input int headroom_free);
  int limit;
  limit = threshold(free, field_alpha(word));
  if (shared + cells <= field_min(word) && shared + cells <= COUNT_MAX)
    return 0;
  if (shared + cells - field_min(word) <= limit && shared + cells <= COUNT_MAX)
    return 1;
  if (field_lossless(word) && headroom + cells <= field_headroom(word) && cells <= headroom_free
      && headroom + cells <= COUNT_MAX)
    return 2;
  return 3;
endfunction

// PAUSE EVALUATION
function automatic void evaluate_pause(input int slice, input int group, input int event_cycle);
  logic [45:0] word;
  int above;
  int limit;
  bit next;
  word = group_config[slice][group];
  next = group_xoff[slice][group];
  if (!field_lossless(word)) begin
    next = 1'b0;
  end else begin
    above = shared_use[slice][group] - field_min(word);
    limit = threshold(free_previous[field_pool(word)], field_alpha(word));
    if (above <= 0 && headroom_use[slice][group] == 0)
      next = 1'b0;
    else if (above >= limit || headroom_use[slice][group] > 0)
      next = 1'b1;
    else if (above < limit - field_xon(word))
      next = 1'b0;
    else if (next)
      hysteresis_holds++;
  end
  if (next != group_xoff[slice][group]) begin
    vector_dirty[slice] = 1'b1;
    if (next) begin
      xoff_transitions++;
      if (xoff_due_count < 64) begin
        xoff_due_cycle[xoff_due_count] = event_cycle + 7;
        xoff_due_slice[xoff_due_count] = slice;
        xoff_due_group[xoff_due_count] = group;
        xoff_due_change[xoff_due_count] = group_changes[slice][group] + 1;
        xoff_due_count++;
      end
    end else begin
      xon_transitions++;
    end
  end
  if (next != group_xoff[slice][group])
    group_changes[slice][group]++;
  group_xoff[slice][group] = next;
endfunction

function automatic void refresh_vectors(input int slice);
  for (int port = 0; port < loop_slice_ports; port++) begin
    logic [7:0] vector;
    for (int prio = 0; prio < loop_priorities; prio++) begin
      int group;
      group = group_of(slice, port, prio);
      vector[prio] = group_xoff[slice][group] && field_lossless(group_config[slice][group]);
    end
    port_vector[slice * 4 + port] = vector;
  end
  vector_dirty[slice] = 1'b0;
endfunction

// INTERRUPT MODEL
function automatic void irq_set(input int bit_index);
  irq_status[bit_index] = 1'b1;
  irq_unknown[bit_index] = 1'b0;
  irq_last_set[bit_index] = cycle;
endfunction

function automatic void irq_set_maybe(input int bit_index);
  if (!irq_status[bit_index])
    irq_unknown[bit_index] = 1'b1;
  irq_last_set[bit_index] = cycle;
endfunction

// Called with the cycle of a W1C write's response.
function automatic void irq_clear(input logic [28:0] mask, input int response_cycle);
  for (int index = 0; index < loop_irq_bits; index++)
    if (mask[index]) begin
      if (irq_last_set[index] > response_cycle - 40) begin
        irq_unknown[index] = 1'b1;
      end else begin
        irq_status[index] = 1'b0;
        irq_unknown[index] = 1'b0;
      end
    end
endfunction

// A read samples the status at a point that the register path leaves open, and a size write lands before its
// response, so an exhaustion bit is not judged for 16 cycles after the model sets it or its pool size is written.
function automatic logic [28:0] exhaustion_recent();
  logic [28:0] mask;
  mask = '0;
  for (int pool = 0; pool < loop_pools; pool++)
    if (cycle - irq_last_set[IRQ_POOL + pool] < 16 || cycle - pool_size_written[pool] < 16)
      mask[IRQ_POOL + pool] = 1'b1;
  return mask;
endfunction

// Free space of this cycle's events against that of the cycle before. A core reset leaves the previous value at
// zero, so a pool still at size 0 never sets its bit.
function automatic void exhaustion_step();
  for (int pool = 0; pool < loop_pools; pool++) begin
    if (free_previous[pool] != 0 && free_view[pool] == 0) begin
      exhaustion_sets++;
      if (exhaustion_open[pool])
        irq_set_maybe(IRQ_POOL + pool);
      else
        irq_set(IRQ_POOL + pool);
    end
    if (exhaustion_open[pool])
      irq_unknown[IRQ_POOL + pool] = 1'b1;
  end
endfunction

// RESET OF THE MODEL
function automatic void model_reset_datapath();
  for (int slice = 0; slice < loop_slices; slice++) begin
    for (int group = 0; group < loop_groups; group++) begin
      shared_use[slice][group] = 0;
      headroom_use[slice][group] = 0;
      group_config[slice][group] = DEFAULT_CONFIG;
      group_xoff[slice][group] = 1'b0;
      group_changes[slice][group] = 0;
    end
    for (int port = 0; port < loop_slice_ports; port++)
      for (int prio = 0; prio < loop_priorities; prio++)
        priority_map[slice][port][prio] = 3'(prio * GPP / 8);
    staging[slice] = '0;
    refresh_period[slice] = REFRESH_DEFAULT;
    watchdog_timeout[slice] = 3313892;
    watchdog_restore[slice] = 3313892;
    pending_count[slice] = 0;
    current_count[slice] = 0;
    bist_state[slice] = 0;
    bist_done[slice] = 1'b0;
    bist_fail[slice] = '0;
    bist_refused[slice] = 1'b0;
    bist_refused_unknown[slice] = 1'b0;
    bist_ready_fell[slice] = 1'b0;
    vector_dirty[slice] = 1'b1;
    refresh_vectors(slice);
  end
  for (int pool = 0; pool < loop_pools; pool++) begin
    pool_size[pool] = 0;
    pool_use[pool] = 0;
    free_view[pool] = 0;
    free_previous[pool] = 0;
    pool_size_written[pool] = -NEVER;
    exhaustion_open[pool] = 1'b0;
    for (int slot = 0; slot < loop_slots; slot++)
      use_history[slot][pool] = 0;
  end
  for (int slot = 0; slot < loop_slots; slot++) begin
    for (int lane = 0; lane < loop_lanes; lane++)
      expected_admit[slot][lane] = 3'b000;
    for (int port = 0; port < loop_ports; port++)
      expected_pause[slot][port] = 8'h00;
  end
  for (int lane = 0; lane < loop_lanes; lane++) begin
    latency_head[lane] = 0;
    latency_tail[lane] = 0;
  end
  xoff_due_count = 0;
  irq_status = '0;
  irq_unknown = '0;
  irq_enable = '0;
  for (int index = 0; index < loop_irq_bits; index++)
    irq_last_set[index] = -NEVER;
endfunction

function automatic void model_init();
  loop_slices = SLICES;
  loop_lanes = LANES;
  loop_ports = PORTS;
  loop_queues = QUEUES;
  loop_groups = GROUPS;
  loop_used_groups = 4 * GPP;
  loop_priorities = 8;
  loop_slots = 8;
  loop_pools = 5;
  loop_slice_ports = 4;
  loop_irq_bits = 29;
  exhaustion_sets = 0;
  error_count = 0;
  check_count = 0;
  core_reset_cycle = NEVER;
  core_release_cycle = NEVER;
  core_window = 1'b0;
  bist_runs = 0;
  xoff_transitions = 0;
  xon_transitions = 0;
  underflow_count = 0;
  hysteresis_holds = 0;
  judge_from = NEVER;
  egress_checked = '0;
  storm_checked = '0;
  storm_rises = 0;
  storm_falls = 0;
  for (int index = 0; index < 4; index++)
    class_count[index] = 0;
  for (int slice = 0; slice < loop_slices; slice++) begin
    admit_check_from[slice] = NEVER;
    pause_check_from[slice] = NEVER;
    pause_valid_check_from[slice] = NEVER;
    watchdog_check_from[slice] = NEVER;
    last_slice_event[slice] = -NEVER;
    last_storm_change[slice] = -NEVER;
    bist_expected_fail[slice] = '0;
    for (int port = 0; port < loop_slice_ports; port++)
      last_port_event[slice][port] = -NEVER;
  end
  for (int port = 0; port < loop_ports; port++) begin
    observed_vector[port] = 8'hff;
    last_pause_valid[port] = 0;
  end
  for (int queue = 0; queue < loop_queues; queue++) begin
    queue_level[queue] = 1'b0;
    paused_start[queue] = -NEVER;
    paused_end[queue] = -NEVER;
    clear_start[queue] = 0;
    clear_end[queue] = NEVER;
    storm_observed[queue] = 1'b0;
  end
  last_any_event = -NEVER;
  ready_observed = '0;
  ready_previous = '0;
  for (int slice = 0; slice < 8; slice++)
    ready_changed[slice] = -NEVER;
  for (int pool = 0; pool < loop_pools; pool++)
    pool_peak[pool] = 0;
  measured_cycles = 0;
  measured_admits = 0;
  if (!$value$plusargs("trace_slice=%d", trace_slice))
    trace_slice = -1;
  trace_axi = $test$plusargs("trace_axi");
  model_reset_datapath();
endfunction

// Core reset seen at the pins in this cycle.
function automatic void model_core_reset_asserted();
  core_reset_cycle = cycle;
  core_release_cycle = NEVER;
  if (judge_from == NEVER)
    judge_from = cycle + 8;
  core_window = 1'b1;
  for (int slice = 0; slice < loop_slices; slice++) begin
    admit_check_from[slice] = cycle + 8;
    pause_check_from[slice] = NEVER;
    if (pause_valid_check_from[slice] > cycle + SLICE_RESET_EDGE)
      pause_valid_check_from[slice] = cycle + SLICE_RESET_EDGE;
    watchdog_check_from[slice] = NEVER;
  end
  for (int slot = 0; slot < loop_slots; slot++)
    for (int lane = 0; lane < loop_lanes; lane++)
      expected_admit[slot][lane] = 3'b000;
  for (int lane = 0; lane < loop_lanes; lane++) begin
    latency_head[lane] = 0;
    latency_tail[lane] = 0;
  end
  xoff_due_count = 0;
endfunction

function automatic bit slice_in_reset();
  return cycle >= core_reset_cycle + SLICE_RESET_EDGE && cycle < core_release_cycle + SLICE_RESET_EDGE;
endfunction

function automatic void model_core_reset_released();
  core_release_cycle = cycle;
  model_reset_datapath();
endfunction

// WATCHDOG CHECK
function automatic void watchdog_check(input logic [255:0] paused, input logic [255:0] storm);
  for (int queue = 0; queue < loop_queues; queue++) begin
    int slice;
    int timeout;
    int restore;
    bit checked;
    slice = queue / 32;
    timeout = watchdog_timeout[slice];
    restore = watchdog_restore[slice];
    checked = cycle >= watchdog_check_from[slice];

    // level runs of egress_paused
    if (paused[queue] !== queue_level[queue]) begin
      if (paused[queue]) begin
        paused_start[queue] = cycle;
        paused_end[queue] = NEVER;
        clear_end[queue] = cycle - 1;
      end else begin
        clear_start[queue] = cycle;
        clear_end[queue] = NEVER;
        paused_end[queue] = cycle - 1;
      end
      queue_level[queue] = paused[queue];
    end

    if (storm[queue] !== storm_observed[queue]) begin
      last_storm_change[slice] = cycle;
      if (checked) begin
        bit allowed;
        allowed = 1'b0;
        if (storm[queue] === 1'b1) begin
          storm_rises++;
          for (int latency = 0; latency <= 8; latency++)
            if (paused_start[queue] <= cycle - latency - 32 * (timeout - 1) && paused_end[queue] >= cycle - latency)
              allowed = 1'b1;
          if (!allowed)
            fail($sformatf("watchdog_storm[%0d] set without %0d paused visits (paused from %0d to %0d)",
                           queue, timeout, paused_start[queue], paused_end[queue]));
          irq_set(16 + slice);
        end else begin
          storm_falls++;
          for (int latency = 0; latency <= 8; latency++)
            if (clear_start[queue] <= cycle - latency - 32 * (restore - 1) && clear_end[queue] >= cycle - latency)
              allowed = 1'b1;
          if (!allowed)
            fail($sformatf("watchdog_storm[%0d] cleared without %0d unpaused visits (clear from %0d to %0d)",
                           queue, restore, clear_start[queue], clear_end[queue]));
        end
      end
      storm_observed[queue] = storm[queue];
    end

    // flag and restore deadlines
    if (checked) begin
      int since;
      if (storm[queue] === 1'b0 && queue_level[queue]) begin
        since = paused_start[queue] > watchdog_check_from[slice] ? paused_start[queue] : watchdog_check_from[slice];
        if (cycle == since + 32 * (timeout + 1) + 8)
          fail($sformatf("watchdog_storm[%0d] not set %0d cycles after the queue was paused (cycle %0d)",
                         queue, 32 * (timeout + 1) + 8, since));
      end
      if (storm[queue] === 1'b1 && !queue_level[queue]) begin
        since = clear_start[queue] > watchdog_check_from[slice] ? clear_start[queue] : watchdog_check_from[slice];
        if (cycle == since + 32 * (restore + 1) + 8)
          fail($sformatf("watchdog_storm[%0d] not cleared %0d cycles after the pause ended (cycle %0d)",
                         queue, 32 * (restore + 1) + 8, since));
      end
    end
  end
endfunction

// Restart the watchdog history of a slice, after a reset or a BIST run.
function automatic void watchdog_restart(input int slice);
  for (int queue = slice * 32; queue < slice * 32 + 32; queue++) begin
    if (queue_level[queue]) begin
      paused_start[queue] = cycle;
      paused_end[queue] = NEVER;
    end else begin
      clear_start[queue] = cycle;
      clear_end[queue] = NEVER;
    end
  end
  watchdog_check_from[slice] = cycle;
endfunction

function automatic void trace_cycle(input int slice);
  string line;
  line = $sformatf("TRACE %0d ready %b", cycle, slice_ready[slice]);
  for (int lane = slice * 2; lane < slice * 2 + 2; lane++) begin
    if (sent_enq_valid[lane])
      line = {line, $sformatf(" | enq%0d p%0d r%0d c%0d g%0d", lane % 2, sent_enq_port[lane], sent_enq_priority[lane],
                             sent_enq_cells[lane], group_of(slice, sent_enq_port[lane], sent_enq_priority[lane]))};
    if (sent_credit_valid[lane])
      line = {line, $sformatf(" | cr%0d p%0d r%0d c%0d h%0d g%0d", lane % 2, sent_credit_port[lane],
                             sent_credit_priority[lane], sent_credit_cells[lane], sent_credit_headroom[lane],
                             group_of(slice, sent_credit_port[lane], sent_credit_priority[lane]))};
    if (admit_valid[lane] === 1'b1 || expected_admit[cycle % 8][lane][2])
      line = {line, $sformatf(" | admit%0d %b%b exp %b", lane % 2, admit_accept[lane], admit_headroom[lane],
                             expected_admit[cycle % 8][lane][1:0])};
  end
  for (int port = slice * 4; port < slice * 4 + 4; port++)
    if (pause_xoff[port] !== 8'h00 || expected_pause[cycle % 8][port] !== 8'h00 || pause_valid[port] === 1'b1)
      line = {line, $sformatf(" | xoff%0d %b exp %b v%b", port % 4, pause_xoff[port], expected_pause[cycle % 8][port],
                             pause_valid[port])};
  for (int index = 0; index < pending_count[slice]; index++) begin
    int group;
    group = pending_group[slice][index];
    line = {line, $sformatf(" | g%0d S%0d H%0d d%0d,%0d x%b", group, shared_use[slice][group],
                           headroom_use[slice][group], pending_shared[slice][index], pending_headroom[slice][index],
                           group_xoff[slice][group])};
  end
  line = {line, $sformatf(" | F %0d %0d %0d %0d %0d", free_previous[0], free_previous[1], free_previous[2],
                         free_previous[3], free_previous[4])};
  $display("%s", line);
endfunction

// ONE CYCLE OF THE SCOREBOARD
// Runs once per clk cycle after the outputs of the cycle have settled. The
// lane values of the cycle are in the sent_* arrays.
task automatic model_step();
  int slot;
  int next_slot;
  logic [7:0] ready;
  logic [15:0] valid_out;
  logic [15:0] accept_out;
  logic [15:0] headroom_out;
  int delta [5];

  slot = cycle % 8;
  next_slot = (cycle + 5) % 8;
  ready = slice_ready;
  valid_out = admit_valid;
  accept_out = admit_accept;
  headroom_out = admit_headroom;
  ready_previous = ready_observed;
  ready_observed = ready;
  for (int slice = 0; slice < loop_slices; slice++)
    if (ready_observed[slice] !== ready_previous[slice])
      ready_changed[slice] = cycle;

  if (trace_slice >= 0)
    trace_cycle(trace_slice);

  // SLICE READY
  if (core_window) begin
    if (rst_n === 1'b0 && cycle >= core_reset_cycle + 8 && ready !== 8'h00)
      fail($sformatf("slice_ready %b while rst_n has been low for 8 cycles", ready));
    if (core_release_cycle != NEVER && cycle >= core_reset_cycle + 8) begin
      if (ready !== 8'h00 && ready !== 8'hff)
        fail($sformatf("slice_ready %b after a core reset: the slices must rise together", ready));
      if (ready === 8'hff) begin
        core_window = 1'b0;
        for (int slice = 0; slice < loop_slices; slice++) begin
          pause_check_from[slice] = cycle;
          watchdog_restart(slice);
        end
      end else if (cycle > core_release_cycle + 40) begin
        fail($sformatf("slice_ready low %0d cycles after rst_n deasserted in cycle %0d", cycle - core_release_cycle,
                       core_release_cycle));
        core_release_cycle = cycle;
      end
    end
  end else if (cycle >= judge_from) begin
    for (int slice = 0; slice < loop_slices; slice++) begin
      if (bist_state[slice] == 0 && ready[slice] !== 1'b1)
        fail($sformatf("slice_ready[%0d] low with no reset and no BIST", slice));
      if (bist_state[slice] == 1 && ready[slice] !== 1'b1)
        bist_ready_fell[slice] = 1'b1;
      if (bist_state[slice] == 2) begin
        if (ready[slice] === 1'b1 && ready_previous[slice] === 1'b0) begin
          bist_state[slice] = 0;
          bist_done[slice] = 1'b1;
          bist_fail[slice] = bist_expected_fail[slice];
          irq_set(8 + slice);
          pause_check_from[slice] = cycle;
          watchdog_restart(slice);
          for (int port = slice * 4; port < slice * 4 + 4; port++)
            for (int slot_index = 0; slot_index < loop_slots; slot_index++)
              expected_pause[slot_index][port] = port_vector[port];
        end else if (ready[slice] === 1'b1) begin
          fail($sformatf("slice_ready[%0d] high after BIST was started", slice));
        end else if (cycle > bist_response_cycle[slice] + 400) begin
          fail($sformatf("slice %0d not ready 400 cycles after its BIST start", slice));
          bist_response_cycle[slice] = cycle;
        end
      end
    end
  end

  // ADMIT OUTPUTS
  for (int lane = 0; lane < loop_lanes; lane++) begin
    int slice;
    logic [2:0] seen;
    slice = lane / 2;
    seen = {valid_out[lane], accept_out[lane], headroom_out[lane]};
    if (cycle >= admit_check_from[slice]) begin
      check_count++;
      if (seen[2] !== expected_admit[slot][lane][2] ||
          (expected_admit[slot][lane][2] && seen[1:0] !== expected_admit[slot][lane][1:0]))
        fail($sformatf("lane %0d admit {valid,accept,headroom} %b, expected %b (enqueue of cycle %0d, group %0d, %0d cells)",
                       lane, seen, expected_admit[slot][lane], cycle - 5, expected_group[slot][lane],
                       expected_cells[slot][lane]));
    end
    expected_admit[slot][lane] = 3'b000;

    // latency bound of 6 cycles
    if (seen[2] === 1'b1 && cycle >= admit_check_from[slice]) begin
      if (latency_head[lane] == latency_tail[lane])
        fail($sformatf("lane %0d admit_valid with no enqueue waiting", lane));
      else
        latency_head[lane]++;
    end
    if (latency_head[lane] != latency_tail[lane] && latency_queue[lane][latency_head[lane] % 8] <= cycle - 6) begin
      fail($sformatf("lane %0d enqueue of cycle %0d not answered within 6 cycles", lane,
                     latency_queue[lane][latency_head[lane] % 8]));
      latency_head[lane]++;
    end
  end

  // PAUSE OUTPUTS
  // The slice flops see a core reset from the fifth edge after rst_n falls to the fourth after it rises. In each of
  // those cycles every port holds all ones with pause_valid, and the refresh count starts again from there.
  for (int port = 0; port < loop_ports; port++) begin
    int slice;
    logic [7:0] seen;
    slice = port / 4;
    seen = pause_xoff[port];
    if (slice_in_reset()) begin
      check_count++;
      if (seen !== 8'hff || pause_valid[port] !== 1'b1)
        fail($sformatf("pause_xoff[%0d] %b and pause_valid %b in a core reset at the slice, expected 11111111 and 1",
                       port, seen, pause_valid[port]));
      observed_vector[port] = seen;
      last_pause_valid[port] = cycle;
      continue;
    end
    if (cycle < judge_from) begin
      observed_vector[port] = seen;
      continue;
    end
    if (ready[slice] !== 1'b1) begin
      if (seen !== 8'hff)
        fail($sformatf("pause_xoff[%0d] %b while slice_ready[%0d] is low", port, seen, slice));
    end else if (cycle >= pause_check_from[slice]) begin
      check_count++;
      if (seen !== expected_pause[slot][port])
        fail($sformatf("pause_xoff[%0d] %b, expected %b", port, seen, expected_pause[slot][port]));
    end
    if (cycle >= pause_valid_check_from[slice]) begin
      int period;
      bit expected_valid;
      string phase;
      period = refresh_period[slice] == 0 ? 1 : refresh_period[slice];
      expected_valid = seen !== observed_vector[port]
                       || (seen !== 8'h00 && cycle - last_pause_valid[port] >= period);
      phase = "";
      if (core_window)
        phase = ", around a core reset or in its sweep";
      if (pause_valid[port] !== expected_valid)
        fail($sformatf("pause_valid[%0d] %b, expected %b (vector %b, before %b, last valid in cycle %0d, refresh %0d%s)",
                       port, pause_valid[port], expected_valid, seen, observed_vector[port], last_pause_valid[port],
                       period, phase));
    end
    observed_vector[port] = seen;
    if (pause_valid[port] === 1'b1)
      last_pause_valid[port] = cycle;
  end

  // XOFF latency bound of 7 cycles
  for (int index = 0; index < xoff_due_count; index++) begin
    if (xoff_due_cycle[index] == cycle) begin
      int slice;
      int group;
      slice = xoff_due_slice[index];
      group = xoff_due_group[index];
      if (ready[slice] === 1'b1 && cycle >= pause_check_from[slice]
          && group_changes[slice][group] == xoff_due_change[index])
        for (int prio = 0; prio < loop_priorities; prio++) begin
          int port;
          logic [7:0] vector;
          port = group / GPP;
          vector = pause_xoff[slice * 4 + port];
          if (group_of(slice, port, prio) == group && vector[prio] !== 1'b1)
            fail($sformatf("group %0d of slice %0d: XOFF not on pause_xoff within 7 cycles", group, slice));
        end
    end
  end
  begin
    int kept;
    kept = 0;
    for (int index = 0; index < xoff_due_count; index++)
      if (xoff_due_cycle[index] > cycle) begin
        xoff_due_cycle[kept] = xoff_due_cycle[index];
        xoff_due_slice[kept] = xoff_due_slice[index];
        xoff_due_group[kept] = xoff_due_group[index];
        xoff_due_change[kept] = xoff_due_change[index];
        kept++;
      end
    xoff_due_count = kept;
  end

  // WATCHDOG
  if (egress_paused !== '0 || egress_paused !== egress_checked || watchdog_storm !== '0 ||
      watchdog_storm !== storm_checked || storm_rises != storm_falls)
    watchdog_check(egress_paused, watchdog_storm);
  egress_checked = egress_paused;
  storm_checked = watchdog_storm;

  // FREE SPACE SEEN BY THIS CYCLE'S EVENTS
  for (int pool = 0; pool < loop_pools; pool++) begin
    int free;
    free = pool_size[pool] - use_history[cycle % 8][pool];
    free_view[pool] = free < 0 ? 0 : free;
  end
  if (!core_window || cycle > core_release_cycle)
    exhaustion_step();

  // DECISIONS OF THIS CYCLE
  for (int slice = 0; slice < loop_slices; slice++) begin
    bit blackout;
    current_count[slice] = 0;
    blackout = core_window && cycle <= core_release_cycle;
    if (blackout)
      continue;
    for (int lane = slice * 2; lane < slice * 2 + 2; lane++) begin
      if (sent_enq_valid[lane] && ready[slice] === 1'b1) begin
        int group;
        int decision;
        int entry;
        logic [45:0] word;
        group = group_of(slice, sent_enq_port[lane], sent_enq_priority[lane]);
        word = group_config[slice][group];
        decision = admission_class(shared_use[slice][group], headroom_use[slice][group], sent_enq_cells[lane], word,
                                   free_view[field_pool(word)], free_view[4]);
        class_count[decision]++;
        last_decided_class[lane] = decision;
        expected_admit[next_slot][lane] = {1'b1, decision != 3, decision == 2};
        expected_group[next_slot][lane] = group;
        expected_class[next_slot][lane] = decision;
        expected_cells[next_slot][lane] = sent_enq_cells[lane];
        latency_queue[lane][latency_tail[lane] % 8] = cycle;
        latency_tail[lane]++;
        entry = current_count[slice];
        for (int index = 0; index < current_count[slice]; index++)
          if (current_group[slice][index] == group)
            entry = index;
        if (entry == current_count[slice]) begin
          current_group[slice][entry] = group;
          current_shared[slice][entry] = 0;
          current_headroom[slice][entry] = 0;
          current_count[slice]++;
        end
        if (decision == 0 || decision == 1)
          current_shared[slice][entry] += sent_enq_cells[lane];
        if (decision == 2)
          current_headroom[slice][entry] += sent_enq_cells[lane];
        last_port_event[slice][sent_enq_port[lane]] = cycle;
        last_slice_event[slice] = cycle;
        last_any_event = cycle;
      end
    end
    for (int lane = slice * 2; lane < slice * 2 + 2; lane++) begin
      if (sent_credit_valid[lane] && ready[slice] === 1'b1) begin
        int group;
        int entry;
        group = group_of(slice, sent_credit_port[lane], sent_credit_priority[lane]);
        entry = current_count[slice];
        for (int index = 0; index < current_count[slice]; index++)
          if (current_group[slice][index] == group)
            entry = index;
        if (entry == current_count[slice]) begin
          current_group[slice][entry] = group;
          current_shared[slice][entry] = 0;
          current_headroom[slice][entry] = 0;
          current_count[slice]++;
        end
        if (sent_credit_headroom[lane])
          current_headroom[slice][entry] -= sent_credit_cells[lane];
        else
          current_shared[slice][entry] -= sent_credit_cells[lane];
        last_port_event[slice][sent_credit_port[lane]] = cycle;
        last_slice_event[slice] = cycle;
        last_any_event = cycle;
      end else if (sent_credit_valid[lane]) begin
        // discarded credit
        if (core_window && cycle < core_release_cycle + 6)
          irq_set_maybe(slice);
        else
          irq_set(slice);
      end
    end
  end

  // UPDATES OF THE PREVIOUS CYCLE
  for (int pool = 0; pool < loop_pools; pool++)
    delta[pool] = 0;
  for (int slice = 0; slice < loop_slices; slice++) begin
    for (int index = 0; index < pending_count[slice]; index++) begin
      int group;
      int shared_new;
      int headroom_new;
      int pool_index;
      bit underflow;
      group = pending_group[slice][index];
      shared_new = shared_use[slice][group] + pending_shared[slice][index];
      headroom_new = headroom_use[slice][group] + pending_headroom[slice][index];
      underflow = 1'b0;
      if (shared_new < 0) begin
        shared_new = 0;
        underflow = 1'b1;
      end
      if (headroom_new < 0) begin
        headroom_new = 0;
        underflow = 1'b1;
      end
      if (underflow) begin
        underflow_count++;
        irq_set(slice);
      end
      pool_index = field_pool(group_config[slice][group]);
      delta[pool_index] += shared_new - shared_use[slice][group];
      delta[4] += headroom_new - headroom_use[slice][group];
      shared_use[slice][group] = shared_new;
      headroom_use[slice][group] = headroom_new;
      if (EVALUATE_EVERY_ADDRESSED_GROUP)
        evaluate_pause(slice, group, cycle - 1);
    end
    pending_count[slice] = current_count[slice];
    for (int index = 0; index < current_count[slice]; index++) begin
      pending_group[slice][index] = current_group[slice][index];
      pending_shared[slice][index] = current_shared[slice][index];
      pending_headroom[slice][index] = current_headroom[slice][index];
    end
    if (vector_dirty[slice])
      refresh_vectors(slice);
  end
  for (int pool = 0; pool < loop_pools; pool++) begin
    pool_use[pool] += delta[pool];
    use_history[(cycle - 1 + 8) % 8][pool] = pool_use[pool];
    free_previous[pool] = free_view[pool];
    if (pool_use[pool] > pool_peak[pool])
      pool_peak[pool] = pool_use[pool];
  end

  // PAUSE VECTOR OF THE STATES AFTER THE PREVIOUS CYCLE, DUE IN 5 CYCLES
  for (int port = 0; port < loop_ports; port++)
    expected_pause[next_slot][port] = port_vector[port];
endtask
