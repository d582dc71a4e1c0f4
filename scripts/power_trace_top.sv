// Workload trace of the core

module power_trace_top;

  kolding_cal_tb tb ();

  // Dump the whole bench to workload.vcd
  initial begin
    $dumpfile("workload.vcd");
    $dumpvars();
  end

endmodule
