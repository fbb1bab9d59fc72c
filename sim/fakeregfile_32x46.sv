// Behavioural model of the kit's 32x46 register file macro, with an optional stuck bit for BIST runs.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input  [4:0] raddr_in,
  input  ren_in,
  input  [45:0] wdata_in,
  input  [4:0] waddr_in,
  input  wen_in,
  input  [45:0] wmask_in,
  input  rclk,
  input  wclk
);

  localparam int WIDTH = 46;

  reg [45:0] array [0:31];

  // STUCK BIT
  // +stuck_macro=TEXT picks every instance whose path contains TEXT (or any of several texts separated by
  // commas, each of which may hold '*'), +stuck_bit=ADDRESS*46+BIT the cell, and +stuck_value=0 or 1 the level that the cell reads as.
  string stuck_macro;
  int stuck_bit;
  int stuck_value;
  bit stuck;
  string path;

  // Position just past the first occurrence of part in text at or after start, or -1.
  function automatic int find(input string text, input string part, input int start);
    for (int i = start; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i + part.len();
      end
    end
    return -1;
  endfunction

  // Every piece of the pattern between '*' occurs in the text, in order. Sign-off's flat netlists rename
  // instances (u_config becomes u_u_config), so a bench names a macro as u_slice_0.*u_config.lookup[3].
  function automatic bit contains(input string text, input string pattern);
    int position;
    int start;
    position = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        if (i > start) begin
          position = find(text, pattern.substr(start, i - 1), position);
          if (position < 0) begin
            return 1'b0;
          end
        end
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit matches_any(input string text, input string parts);
    int start;
    start = 0;
    for (int i = 0; i <= parts.len(); i++) begin
      if (i == parts.len() || parts[i] == ",") begin
        if (i > start && contains(text, parts.substr(start, i - 1))) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck = 1'b0;
    stuck_value = 0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", stuck_macro) && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      void'($value$plusargs("stuck_value=%d", stuck_value));
      stuck = matches_any(path, stuck_macro);
      if (stuck) begin
        $display("fakeregfile_32x46 %s: entry %0d bit %0d stuck at %0d", path, stuck_bit / WIDTH, stuck_bit % WIDTH,
                 stuck_value);
      end
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // The read samples the array before this edge's write lands, so a read and a write of one entry on the same
  // edge return the old word. The output holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= array[raddr_in];
      if (stuck && int'(raddr_in) == stuck_bit / WIDTH) begin
        rdata_out[stuck_bit % WIDTH] <= stuck_value[0];
      end
    end
  end

endmodule
