`timescale 1ns / 1ps

// Workload of the top-level testbench on the netlists, dumped for power.
module power_workload;
  dds_tb tb ();

  // DUMP
  // Two levels below each scope hold its nets and every pin of its cells, which the power analysis
  // reads by name. The cell models' own nets one level further down stay out of the file. Both
  // levels go into one file, because a run that dumps the partition alone took four times as long.
  initial begin
    string file;
    if (!$value$plusargs("power_vcd=%s", file))
      $fatal(1, "POWER no dump file given (+power_vcd=FILE)");
    $dumpfile(file);
    $dumpvars(2, tb.dut);
    $dumpvars(2, tb.dut.u_chan0);
  end

  // WINDOW
  realtime last_edge = 0.0;
  realtime smp_period = 0.0;
  longint smp_edges = 0;

  always @(posedge tb.smp_clk) begin
    if (smp_edges > 0)
      smp_period = $realtime - last_edge;
    last_edge = $realtime;
    smp_edges++;
  end

  final
    $display("POWER WINDOW %0.3f ns, smp_clk period %0.4f ns, %0d edges", $realtime, smp_period, smp_edges);
endmodule
