`timescale 1ns / 1ps

module xcheck_tb;
  localparam real RESET_NS = 40.0;
  localparam int RUN_CYCLES = 200;

  string phase = "power-up reset";

  // CLOCKS
  logic smp_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #(7.407 / 2.0) smp_clk = ~smp_clk;
  always #5.0 fab_clk = ~fab_clk;

  // DESIGN
`ifdef TOP_LEVEL
  localparam int CONTROLS = 13;
  localparam string NAMES [CONTROLS] = '{"ahb_hreadyout", "ahb_hresp", "ahb_irq", "ebus_in_ready", "ebus_out_valid",
                                         "u_chan0.fifo_afull", "u_chan0.chan_idle", "u_chan1.fifo_afull", "u_chan1.chan_idle",
                                         "u_chan2.fifo_afull", "u_chan2.chan_idle", "u_chan3.fifo_afull", "u_chan3.chan_idle"};

  logic fab_rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic ahb_hsel = 1'bx;
  logic ahb_hready = 1'bx;
  logic [1:0] ahb_htrans = 2'bx;
  logic ebus_in_valid = 1'bx;
  logic ebus_out_ready = 1'bx;
  logic smp_sync = 1'bx;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire [31:0] ahb_hrdata;
  wire ebus_in_ready;
  wire ebus_out_valid;
  wire [95:0] ebus_out_data;
  wire [63:0] smp_data;
  wire [11:0] scan_out;

  dds_top dut (
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(1'bx),
    .ahb_irq(ahb_irq),
    .ebus_in_ready(ebus_in_ready),
    .ebus_in_valid(ebus_in_valid),
    .ebus_out_ready(ebus_out_ready),
    .ebus_out_valid(ebus_out_valid),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .scan_en(1'b0),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_sync(smp_sync),
    .test_mode(1'b0),
    .ahb_haddr(16'bx),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hsize(3'bx),
    .ahb_htrans(ahb_htrans),
    .ahb_hwdata(32'bx),
    .ebus_in_data(96'bx),
    .ebus_out_data(ebus_out_data),
    .scan_in(12'bx),
    .scan_out(scan_out),
    .smp_data(smp_data)
  );

  // The partitions' controls are watched at their ports inside the top, where the top's own reset drives them.
  wire [CONTROLS-1:0] controls = {dut.u_chan3.chan_idle, dut.u_chan3.fifo_afull, dut.u_chan2.chan_idle, dut.u_chan2.fifo_afull,
                                  dut.u_chan1.chan_idle, dut.u_chan1.fifo_afull, dut.u_chan0.chan_idle, dut.u_chan0.fifo_afull,
                                  ebus_out_valid, ebus_in_ready, ahb_irq, ahb_hresp, ahb_hreadyout};

  // RESETS
  // The fabric releases its reset just after a fabric edge, as the bus master does, and the
  // sample reset rises halfway between two sample edges, since it comes from outside that domain.
  task automatic release_resets();
    @(posedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_hready = 1'b1;
    ahb_htrans = 2'b00;
    ebus_in_valid = 1'b0;
    ebus_out_ready = 1'b1;
    smp_sync = 1'b0;
    @(posedge fab_clk);
    #1.0 fab_rst_n = 1'b1;
    @(posedge smp_clk);
    #(7.407 / 2.0) smp_rst_n = 1'b1;
  endtask

  task automatic reset_alone(int which);
    if (which == 0) begin
      phase = "sample reset alone";
      #2.9 smp_rst_n = 1'b0;
      #(RESET_NS);
      @(posedge smp_clk);
      #(7.407 / 2.0) smp_rst_n = 1'b1;
    end else begin
      phase = "fabric reset alone";
      @(posedge fab_clk);
      #1.0 fab_rst_n = 1'b0;
      #(RESET_NS);
      @(posedge fab_clk);
      #1.0 fab_rst_n = 1'b1;
    end
  endtask

  localparam int SINGLE_RESETS = 2;
  wire released = fab_rst_n && smp_rst_n;
`else
  localparam int CONTROLS = 2;
  localparam string NAMES [CONTROLS] = '{"fifo_afull", "chan_idle"};

  logic rst_n = 1'b0;
  logic upd_valid = 1'bx;
  logic time_zero = 1'bx;
  wire chan_idle;
  wire fifo_afull;
  wire [15:0] apply_now_count;
  wire [15:0] late_count;
  wire [15:0] sample;
  wire [1:0] scan_out;

  dds_channel dut (
    .chan_idle(chan_idle),
    .fifo_afull(fifo_afull),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .smp_clk(smp_clk),
    .test_mode(1'b0),
    .time_zero(time_zero),
    .upd_valid(upd_valid),
    .apply_now_count(apply_now_count),
    .late_count(late_count),
    .sample(sample),
    .scan_in(2'bx),
    .scan_out(scan_out),
    .upd_word(64'bx)
  );

  wire [CONTROLS-1:0] controls = {chan_idle, fifo_afull};

  // RESETS
  // The partition's reset comes from the top's synchronizer flop, so it changes just after an edge.
  task automatic release_resets();
    @(posedge smp_clk);
    upd_valid = 1'b0;
    time_zero = 1'b0;
    @(posedge smp_clk);
    #0.5 rst_n = 1'b1;
  endtask

  task automatic reset_alone(int which);
    phase = "second reset";
    @(posedge smp_clk);
    #0.5 rst_n = 1'b0;
    #(RESET_NS);
    @(posedge smp_clk);
    #0.5 rst_n = 1'b1;
  endtask

  localparam int SINGLE_RESETS = 1;
  wire released = rst_n;
`endif

  // CHECK
  // Every flop has an asynchronous reset, so the controls must be known from the end of the
  // shortest legal reset on, in reset and after it.
  int samples = 0;
  int unknown = 0;
  int unknown_in_reset = 0;
  int unknown_after_reset = 0;
  bit checking = 0;

  task automatic look(string clock);
    samples++;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(controls[index])) begin
        unknown++;
        if (released)
          unknown_after_reset++;
        else
          unknown_in_reset++;
        if ((released ? unknown_after_reset : unknown_in_reset) <= 5)
          $display("%0.1f ns, %s falling edge, %s, %s: %s is %b", $realtime, clock, phase,
                   released ? "after reset" : "in reset", NAMES[index], controls[index]);
      end
  endtask

  always @(negedge smp_clk)
    if (checking)
      look("smp_clk");

`ifdef TOP_LEVEL
  always @(negedge fab_clk)
    if (checking)
      look("fab_clk");
`endif

  // SEQUENCE
  // Both resets from power-up, then each reset alone in the middle of a run.
  initial begin
    #(RESET_NS);
    checking = 1;
    release_resets();
    repeat (RUN_CYCLES) @(posedge smp_clk);
    repeat (RUN_CYCLES) @(posedge fab_clk);
    for (int which = 0; which < SINGLE_RESETS; which++) begin
      reset_alone(which);
      repeat (RUN_CYCLES) @(posedge smp_clk);
      repeat (RUN_CYCLES) @(posedge fab_clk);
    end
    checking = 0;

    for (int index = 0; index < CONTROLS; index++)
      $display("%s = %b at %0.1f ns", NAMES[index], controls[index], $realtime);
    if (unknown == 0)
      $display("XCHECK PASS: %0d control outputs known at %0d samples from %0.1f ns to %0.1f ns, through %0d resets",
               CONTROLS, samples, RESET_NS, $realtime, SINGLE_RESETS + 1);
    else
      $error("XCHECK FAIL: %0d unknown control values in %0d samples, %0d in reset and %0d after it",
             unknown, samples, unknown_in_reset, unknown_after_reset);
    $finish;
  end
endmodule
