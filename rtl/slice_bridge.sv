// Hands register requests from axi_clk to clk and sequences them to the global registers and the slices.
module slice_bridge
  import mmu_pkg::*;
(
  // AXI HALF
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic request_valid,
  input  logic request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_wdata,
  output logic core_idle,
  output logic response_ready,
  output logic [1:0] response_code,
  output logic [31:0] response_rdata,

  // CORE HALF
  input  logic clk,
  input  logic rst_n,

  // GLOBAL REGISTERS
  output logic global_valid,
  output logic global_write,
  output logic [12:0] global_offset,
  output logic [28:0] global_wdata,
  input  logic global_hit,
  input  logic global_test_access,
  input  logic [31:0] global_rdata,
  output logic bist_result_valid,
  output logic [SLICES-1:0] bist_accepted,
  output logic [SLICES-1:0] bist_refused,

  // SLICES
  input  logic [SLICES-1:0] slice_ready,
  output logic [SLICES-1:0] access_valid,
  output logic access_write,
  output logic [9:0] access_offset,
  output logic [31:0] access_wdata,
  input  logic [SLICES-1:0] access_done,
  input  logic [SLICES-1:0][1:0] access_response,
  input  logic [SLICES-1:0][31:0] access_rdata
);

  // AXI HALF
  logic request_toggle;                 // flips once per request
  logic held_write;
  logic [15:2] held_address;
  logic [31:0] held_wdata;
  logic taken_toggle;                   // core half
  logic response_toggle;                // core half

  // The core reset clears all three toggles, request_toggle on every axi_clk
  // edge that sees it, so they leave an unknown start even when the two
  // resets do not overlap. An AXI reset alone copies taken_toggle, so that
  // neither half replays a request nor takes a stale response.
  //
  // A request is issued only while the core half is idle, so the core half
  // takes it on the clk edge that follows the issuing axi_clk edge. That edge
  // is never an axi_clk edge, so taken_toggle does not change on an edge where
  // the AXI half copies it.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (!axi_rst_n) begin
      request_toggle <= taken_toggle;
    end else begin
      if (request_valid) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (request_valid) begin
      held_write <= request_write;
      held_address <= request_address;
      held_wdata <= request_wdata;
    end
  end

  assign core_idle = (taken_toggle == response_toggle);
  assign response_ready = (response_toggle == request_toggle);

  // CORE HALF
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    BIST_WAIT
  } state_t;

  state_t state;
  logic take;
  logic target_slice;                   // address bit 15
  logic [2:0] slice_index;
  logic [SLICES-1:0] bist_selected;
  logic [SLICES-1:0] bist_pending;
  logic [SLICES-1:0] bist_failed;
  logic [SLICES-1:0] bist_rejected;
  logic [SLICES-1:0] pending_next;
  logic [SLICES-1:0] failed_next;

  assign take = (request_toggle != taken_toggle) & (state == IDLE);

  // GLOBAL ACCESS
  assign global_valid = (state == DECODE) & ~target_slice;
  assign global_write = access_write;
  assign global_offset = {slice_index, access_offset};
  assign global_wdata = access_wdata[28:0];

  // BIST START RESPONSES
  for (genvar s = 0; s < SLICES; s++) begin : g_bist
    assign bist_rejected[s] = bist_pending[s] & access_done[s] & (access_response[s] != RESPONSE_OKAY);
  end

  assign pending_next = bist_pending & ~access_done;
  assign failed_next = bist_failed | bist_rejected;

  // A write of 1 to BIST_START in a slice window is a start as well, and
  // updates that slice's refused bit in the same way.
  logic direct_start;
  logic [SLICES-1:0] slice_select;

  assign direct_start = target_slice & access_write & (access_offset == BIST_START[11:2]) & access_wdata[0];
  assign slice_select = SLICES'(1) << slice_index;

  always_comb begin
    bist_result_valid = 1'b0;
    bist_accepted = '0;
    bist_refused = '0;
    case (state)
      DECODE: begin
        if (direct_start && !slice_ready[slice_index]) begin
          bist_result_valid = 1'b1;
          bist_refused = slice_select;
        end
      end
      SLICE_WAIT: begin
        if (direct_start && access_done[slice_index]) begin
          bist_result_valid = 1'b1;
          if (access_response[slice_index] == RESPONSE_OKAY) begin
            bist_accepted = slice_select;
          end else begin
            bist_refused = slice_select;
          end
        end
      end
      BIST_WAIT: begin
        if (pending_next == '0) begin
          bist_result_valid = 1'b1;
          bist_accepted = bist_selected & ~failed_next;
          bist_refused = failed_next;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_toggle <= 1'b0;
      response_toggle <= 1'b0;
      state <= IDLE;
      target_slice <= 1'b0;
      slice_index <= '0;
      access_valid <= '0;
      access_write <= 1'b0;
      access_offset <= '0;
      access_wdata <= '0;
      response_code <= RESPONSE_SLVERR;
      response_rdata <= '0;
      bist_selected <= '0;
      bist_pending <= '0;
      bist_failed <= '0;
    end else begin
      access_valid <= '0;
      case (state)

        // TAKE
        IDLE: begin
          if (take) begin
            taken_toggle <= request_toggle;
            target_slice <= held_address[15];
            slice_index <= held_address[14:12];
            access_write <= held_write;
            access_offset <= held_address[11:2];
            access_wdata <= held_wdata;
            state <= DECODE;
          end
        end

        // DECODE
        DECODE: begin
          if (target_slice) begin
            if (slice_ready[slice_index]) begin
              access_valid[slice_index] <= 1'b1;
              state <= SLICE_WAIT;
            end else begin
              response_code <= RESPONSE_SLVERR;
              response_rdata <= '0;
              response_toggle <= taken_toggle;
              state <= IDLE;
            end
          end else if (global_test_access) begin
            access_valid <= access_wdata[SLICES-1:0] & slice_ready;
            access_offset <= BIST_START[11:2];
            access_wdata <= 32'd1;
            bist_selected <= access_wdata[SLICES-1:0];
            bist_pending <= access_wdata[SLICES-1:0] & slice_ready;
            bist_failed <= access_wdata[SLICES-1:0] & ~slice_ready;
            state <= BIST_WAIT;
          end else begin
            response_code <= global_hit ? RESPONSE_OKAY : RESPONSE_DECERR;
            response_rdata <= global_rdata;
            response_toggle <= taken_toggle;
            state <= IDLE;
          end
        end

        // SLICE RESPONSE
        SLICE_WAIT: begin
          if (access_done[slice_index]) begin
            response_code <= access_response[slice_index];
            response_rdata <= access_rdata[slice_index];
            response_toggle <= taken_toggle;
            state <= IDLE;
          end
        end

        // BIST START RESPONSES
        BIST_WAIT: begin
          bist_pending <= pending_next;
          bist_failed <= failed_next;
          if (pending_next == '0) begin
            response_code <= (failed_next != '0) ? RESPONSE_SLVERR : RESPONSE_OKAY;
            response_rdata <= '0;
            response_toggle <= taken_toggle;
            state <= IDLE;
          end
        end

      endcase
    end
  end

endmodule
