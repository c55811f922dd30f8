`timescale 1ns / 1ps

module scan_shift_tb;
`ifdef TOP_LEVEL
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 40.0;

  // TESTER PINS
  logic smp_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef TOP_LEVEL
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;
  wire [31:0] ahb_hrdata;
  wire ebus_in_ready;
  wire ebus_out_valid;
  wire [95:0] ebus_out_data;
  wire [63:0] smp_data;

  dds_top dut (
    .ahb_hready(1'bx),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hsel(1'bx),
    .ahb_hwrite(1'bx),
    .ahb_irq(ahb_irq),
    .ebus_in_ready(ebus_in_ready),
    .ebus_in_valid(1'bx),
    .ebus_out_ready(1'bx),
    .ebus_out_valid(ebus_out_valid),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .scan_en(scan_en),
    .smp_clk(smp_clk),
    .smp_rst_n(1'b1),
    .smp_sync(1'bx),
    .test_mode(test_mode),
    .ahb_haddr(16'bx),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hsize(3'bx),
    .ahb_htrans(2'bx),
    .ahb_hwdata(32'bx),
    .ebus_in_data(96'bx),
    .ebus_out_data(ebus_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .smp_data(smp_data)
  );
`else
  wire chan_idle;
  wire fifo_afull;
  wire [15:0] apply_now_count;
  wire [15:0] late_count;
  wire [15:0] sample;

  dds_channel dut (
    .chan_idle(chan_idle),
    .fifo_afull(fifo_afull),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .smp_clk(smp_clk),
    .test_mode(test_mode),
    .time_zero(1'bx),
    .upd_valid(1'bx),
    .apply_now_count(apply_now_count),
    .late_count(late_count),
    .sample(sample),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .upd_word(64'bx)
  );
`endif

  // CLOCKS
  // The fabric clock runs a quarter period ahead, so that no edge of one clock meets an edge of the
  // other, and every chain of either clock is driven and read at the falling edge of smp_clk.
  always #(PERIOD / 2.0) smp_clk = ~smp_clk;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // PATTERN
  int length [CHAINS];
  int longest;
  int pattern_bits = 256;
  int cycles;
  int unsigned seed = 32'h5CA1_1E57;
  bit stream [CHAINS][];
  logic seen [CHAINS][];

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int value;
    int unsigned state;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        $fatal(1, "no length for chain %0d", chain);
      length[chain] = value;
      if (value > longest)
        longest = value;
    end
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("seed=%d", seed));

    cycles = 2 * longest + pattern_bits;
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        stream[chain][cycle] = next_random(state) & 1;
    end

    // SHIFT
    // Bit i enters at rising edge i and leaves the last flop of a chain of length L at edge
    // i + L - 1, so it is read at the falling edge that follows.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge smp_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle + 1 < cycles)
          scan_in[chain] = stream[chain][cycle + 1];
      end
    end

    judge();
    $finish;
  end

  // VERDICT
  function automatic int matches_at(int chain, int delay);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++)
      if (cycle >= 0 && seen[chain][cycle] === stream[chain][cycle - delay + 1])
        count++;
    return count;
  endfunction

  task automatic judge();
    int failures = 0;
    int total_bits = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked = 0;
      int wrong = 0;
      int wrong_value = 0;
      int unknown = 0;
      int first_wrong = -1;

      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected = stream[chain][cycle - length[chain] + 1];
        logic observed = seen[chain][cycle];
        checked++;
        if (observed !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle - length[chain] + 1;
          if ($isunknown(observed))
            unknown++;
          else
            wrong_value++;
        end
      end
      total_bits += checked;

      if (wrong == 0) begin
        $display("chain %0d: length %0d, %0d bits checked, all on time", chain, length[chain], checked);
        continue;
      end

      failures++;
      $display("chain %0d FAILS: length %0d, %0d bits checked, %0d wrong (%0d unknown, %0d of the wrong value), first at bit %0d",
               chain, length[chain], checked, wrong, unknown, wrong_value, first_wrong);
      if (wrong_value == checked)
        $display("chain %0d FAILS: every bit comes out inverted", chain);
      for (int delay = 1; delay <= longest + 16; delay++)
        if (delay != length[chain] && matches_at(chain, delay) == cycles - delay + 1)
          $display("chain %0d FAILS: the bits come out after %0d edges, not %0d", chain, delay, length[chain]);
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d edges shifted, %0d bits checked", CHAINS, cycles, total_bits);
    else
      $error("SCAN FAIL: %0d of %0d chains lose, invert or delay bits", failures, CHAINS);
  endtask
endmodule
