// Shifts a marked pattern through every scan chain of a netlist and checks what comes out.
`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 12;          // scan port width
  parameter int CYCLES = 400;
  localparam int MARK_AT = 8;
  localparam int MARK_W = 16;
  localparam real PERIOD = 10.0;      // 100 MHz shift clock

  logic clk;
  logic scan_enable;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left unconnected, so that a chain link that depends on them shows an unknown.
  `SCAN_DUT dut (
    .clk(clk),
`ifdef SCAN_AXI_CLK
    .axi_clk(clk),
`endif
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // 0011 repeated, with a 16-bit marker that holds the chain number. A run of five ones never occurs in the
  // background, and the chain number tells crossed chains apart.
  function automatic logic pattern_bit(input int chain, input int cycle);
    logic [MARK_W-1:0] marker;
    marker = {5'b11111, 1'b0, chain[7:0], 2'b01};
    if (cycle >= MARK_AT && cycle < MARK_AT + MARK_W) begin
      return marker[MARK_W - 1 - (cycle - MARK_AT)];
    end
    return cycle[1];
  endfunction

  // EXPECTED LENGTHS
  int expected_length [CHAINS];
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  bit failed;
  int failures;

  task automatic read_lengths();
    string file_name;
    int file;
    int chain;
    int length;
    int fields;
    for (int c = 0; c < CHAINS; c++) begin
      expected_length[c] = -1;
    end
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("no +lengths=FILE given");
      failed = 1'b1;
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("cannot open %s", file_name);
      failed = 1'b1;
      return;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d\n", chain, length);
      if (fields != 2) begin
        $display("unparsed line in %s", file_name);
        failed = 1'b1;
        break;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $display("chain %0d in %s has no scan port", chain, file_name);
        failed = 1'b1;
      end else if (expected_length[chain] >= 0) begin
        $display("chain %0d is listed twice in %s", chain, file_name);
        failed = 1'b1;
      end else begin
        expected_length[chain] = length;
      end
    end
    $fclose(file);
  endtask

  // CLOCK AND SHIFT
  // Inputs change and outputs are sampled on the falling edge, so a bit driven before rising edge k is seen
  // before rising edge k + length.
  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    failed = 1'b0;
    failures = 0;
    read_lengths();
    scan_enable = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][cycle] = scan_out[c];
        sent[c][cycle] = pattern_bit(c, cycle);
        scan_in[c] = sent[c][cycle];
      end
    end
    check_chains();
    $display("%0d chains, %0d failed", CHAINS, failures);
    if (failed || failures > 0) begin
      $display("SCAN FLUSH FAIL");
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  end

  // CHECK
  // A chain is judged by the first delay and polarity under which the input explains every output bit from that
  // delay on. The marker must lie inside the compared window, so the delay is searched only that far.
  function automatic bit explains(input int chain, input int delay, input logic invert);
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity(input logic invert);
    return invert ? "inverted" : "true";
  endfunction

  task automatic check_chains();
    int length;
    int latency;
    logic invert;
    logic expected_invert;
    int wrong;
    int unknown;
    int first;
    for (int c = 0; c < CHAINS; c++) begin
      length = expected_length[c];
      if (length < 0) begin
        $display("chain %0d: not in the chain list: FAIL", c);
        failures++;
        continue;
      end
      if (length + MARK_AT + MARK_W > CYCLES) begin
        $display("chain %0d: length %0d needs more than %0d cycles: FAIL", c, length, CYCLES);
        failures++;
        continue;
      end
      expected_invert = length[0];

      latency = -1;
      for (int delay = 0; delay + MARK_AT + MARK_W <= CYCLES && latency < 0; delay++) begin
        for (int i = 0; i < 2 && latency < 0; i++) begin
          if (explains(c, delay, i[0])) begin
            latency = delay;
            invert = i[0];
          end
        end
      end

      if (latency == length && invert == expected_invert) begin
        $display("chain %0d: length %0d, latency %0d, output %s, %0d bits compared: PASS", c, length, latency,
                 polarity(invert), CYCLES - length);
      end else if (latency >= 0) begin
        $display("chain %0d: length %0d, latency %0d, output %s, expected latency %0d with output %s: FAIL", c,
                 length, latency, polarity(invert), length, polarity(expected_invert));
        failures++;
      end else begin
        wrong = 0;
        unknown = 0;
        first = -1;
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          if ($isunknown(seen[c][cycle])) begin
            unknown++;
          end else if (seen[c][cycle] != (sent[c][cycle - length] ^ expected_invert)) begin
            wrong++;
          end else begin
            continue;
          end
          if (first < 0) begin
            first = cycle;
          end
        end
        $display("chain %0d: length %0d, no latency explains the output, %0d of %0d bits wrong and %0d unknown %s",
                 c, length, wrong, CYCLES - length, unknown, $sformatf("from cycle %0d: FAIL", first));
        failures++;
      end
    end
  endtask

endmodule
