// Opens the activity trace while the bench measures the sustained workload.
module ir_map_window (
  input bit measure_on
);

  import "DPI-C" function void ir_map_trace(input int open);

  always @(measure_on)
    ir_map_trace(measure_on);

endmodule

bind mmu_top_tb ir_map_window window (.measure_on(measure_on));
