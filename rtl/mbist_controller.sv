// March C- test of the five slice macros, and the default sweep after reset and after every test.
module mbist_controller
  import mmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [MACROS-1:0][WORD_W-1:0] read_data,

  // macro ports
  output logic bist_select,
  output logic read_enable,
  output logic write_enable,
  output logic [ADDRESS_W-1:0] address,
  output logic write_value,

  // status
  output logic ready,
  output logic ready_quiet,                      // ready in the next cycle unless a start is taken now
  output logic start_taken,
  output logic running,
  output logic done,
  output logic [MACROS-1:0] fail
);

  typedef enum logic [1:0] {
    SWEEP,
    MARCH,
    IDLE
  } state_t;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] FIRST_ELEMENT = 3'd0;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  state_t state_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic [ADDRESS_W-1:0] count;
  logic [ADDRESS_W-1:0] count_next;
  logic second;                                  // write half of a read-write element
  logic second_next;
  logic last_address;
  logic down;
  logic check;
  logic expected;

  assign last_address = count == '1;
  assign down = element == 3'd3 || element == 3'd4;

  assign bist_select = !ready;
  assign address = state == MARCH && down ? ~count : count;
  assign read_enable = state == MARCH && element != FIRST_ELEMENT && !second;
  assign write_enable = state == SWEEP || (state == MARCH && (element == FIRST_ELEMENT || second));
  assign write_value = state == MARCH && element[0];

  // SEQUENCE
  always_comb begin
    state_next = state;
    element_next = element;
    count_next = count;
    second_next = second;
    case (state)
      SWEEP: begin
        count_next = count + 1'b1;
        if (last_address) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (start) begin
          state_next = MARCH;
          element_next = FIRST_ELEMENT;
        end
      end
      MARCH: begin
        if (element == FIRST_ELEMENT || element == LAST_ELEMENT || second) begin
          count_next = count + 1'b1;
          second_next = 1'b0;
          if (last_address && element == LAST_ELEMENT) begin
            state_next = SWEEP;
          end else if (last_address) begin
            element_next = element + 1'b1;
          end
        end else begin
          second_next = 1'b1;
        end
      end
      default: begin
        state_next = SWEEP;
      end
    endcase
  end

  // READY
  // The start arrives late, from the event pins through the refusal check, so it enters the next ready value
  // only at the last gate, and the pause outputs take it as a final select.
  logic ready_next;

  assign start_taken = start && state == IDLE;
  assign ready_quiet = state == IDLE || (state == SWEEP && last_address);
  assign ready_next = ready_quiet && !start_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      element <= FIRST_ELEMENT;
      count <= '0;
      second <= 1'b0;
      ready <= 1'b0;
    end else begin
      state <= state_next;
      element <= element_next;
      count <= count_next;
      second <= second_next;
      ready <= ready_next;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (state == SWEEP && last_address && running) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  // COMPARE
  // Read data leaves the macros one cycle after the address, so the check is a cycle behind the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    expected <= !element[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else begin
      for (int macro_index = 0; macro_index < MACROS; macro_index++) begin
        if (check && read_data[macro_index] != {WORD_W{expected}}) begin
          fail[macro_index] <= 1'b1;
        end
      end
    end
  end

endmodule
