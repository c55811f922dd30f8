`timescale 1ns / 1ps

module snapshot_tb;

  // CLOCKS AND RESETS
  real smp_period = 7.407;
  real fab_period = 10.0;
  int fab_cycles = 3000;
  logic smp_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic smp_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    real given;
    if ($value$plusargs("period_ns=%f", given))
      smp_period = given;
    void'($value$plusargs("fab_cycles=%d", fab_cycles));
  end

  always begin
    #(smp_period / 2.0);
    smp_clk = ~smp_clk;
  end

  // The fabric clock starts 0.3 ns late, so that its edges keep clear of the sample clock's for the
  // length of a run.
  initial begin
    #0.3;
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // RESETS AND OPEN FLAGS
  // The top's reset tree and ring-open flags. Either reset drops both seen nets at once, and each
  // flush follows its own reset at once and the other two edges of its clock later. Each open flag
  // rises two edges after its own flush ends, and reaches the other side through three flops, with
  // one register more behind them on fab_clk.
  logic       both_rst_n;
  logic [1:0] smp_rst_sync = '0;
  logic [1:0] smp_seen = '0;
  logic [1:0] smp_flush = '0;
  logic [1:0] smp_open = '0;         // armed, open
  logic [2:0] fabric_open_sync = '0;
  logic [1:0] fab_seen = '0;
  logic [1:0] fab_flush = '0;
  logic [1:0] fab_open = '0;         // armed, open
  logic [2:0] sample_open_sync = '0;
  logic       ring_open = 1'b0;
  logic       smp_flush_n;
  logic       fab_flush_n;
  logic       fabric_open;

  assign both_rst_n = smp_rst_n & fab_rst_n;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      smp_rst_sync <= '0;
    else
      smp_rst_sync <= {smp_rst_sync[0], 1'b1};
  end

  always_ff @(posedge smp_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      smp_seen <= '0;
    else
      smp_seen <= {smp_seen[0], 1'b1};
  end

  always_ff @(posedge smp_clk or negedge smp_rst_sync[1]) begin
    if (!smp_rst_sync[1])
      smp_flush <= '0;
    else
      smp_flush <= {smp_flush[0], smp_seen[1]};
  end

  assign smp_flush_n = smp_flush[1];

  always_ff @(posedge smp_clk or negedge smp_seen[1]) begin
    if (!smp_seen[1])
      smp_open <= '0;
    else
      smp_open <= {smp_open[0], smp_flush_n};
  end

  always_ff @(posedge smp_clk or negedge smp_flush_n) begin
    if (!smp_flush_n)
      fabric_open_sync <= '0;
    else
      fabric_open_sync <= {fabric_open_sync[1:0], fab_open[1]};
  end

  assign fabric_open = fabric_open_sync[2];

  always_ff @(posedge fab_clk or negedge both_rst_n) begin
    if (!both_rst_n)
      fab_seen <= '0;
    else
      fab_seen <= {fab_seen[0], 1'b1};
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n)
      fab_flush <= '0;
    else
      fab_flush <= {fab_flush[0], fab_seen[1]};
  end

  assign fab_flush_n = fab_flush[1];

  always_ff @(posedge fab_clk or negedge fab_seen[1]) begin
    if (!fab_seen[1])
      fab_open <= '0;
    else
      fab_open <= {fab_open[0], fab_flush_n};
  end

  always_ff @(posedge fab_clk or negedge fab_flush_n) begin
    if (!fab_flush_n) begin
      sample_open_sync <= '0;
      ring_open <= 1'b0;
    end else begin
      sample_open_sync <= {sample_open_sync[1:0], smp_open[1]};
      ring_open <= sample_open_sync[2];
    end
  end

  // DESIGN
  logic [47:0] now = '0;
  logic [31:0] dispatched = '0;
  logic [15:0] mismatch_count = '0;
  logic [15:0] stray_count = '0;
  logic [63:0] late_count = '0;
  logic [63:0] apply_now_count = '0;
  logic        all_idle = 1'b0;
  logic        restart_waiting = 1'b0;
  logic [47:0] mirror_now;
  logic [31:0] mirror_dispatched;
  logic [15:0] mirror_mismatch;
  logic [15:0] mirror_stray;
  logic [63:0] mirror_late;
  logic [63:0] mirror_apply_now;
  logic        mirror_all_idle;
  logic        mirror_restart_waiting;
  logic        late_changed;
  logic        mismatch_changed;
  logic        stray_changed;

  snapshot_handshake dut (
    .smp_clk                (smp_clk),
    .smp_flush_n            (smp_flush_n),
    .fabric_open            (fabric_open),
    .now                    (now),
    .dispatched             (dispatched),
    .mismatch_count         (mismatch_count),
    .stray_count            (stray_count),
    .late_count             (late_count),
    .apply_now_count        (apply_now_count),
    .all_idle               (all_idle),
    .restart_waiting        (restart_waiting),
    .fab_clk                (fab_clk),
    .fab_flush_n            (fab_flush_n),
    .sample_open            (ring_open),
    .mirror_now             (mirror_now),
    .mirror_dispatched      (mirror_dispatched),
    .mirror_mismatch        (mirror_mismatch),
    .mirror_stray           (mirror_stray),
    .mirror_late            (mirror_late),
    .mirror_apply_now       (mirror_apply_now),
    .mirror_all_idle        (mirror_all_idle),
    .mirror_restart_waiting (mirror_restart_waiting),
    .late_changed           (late_changed),
    .mismatch_changed       (mismatch_changed),
    .stray_changed          (stray_changed),
    .scan_en                (1'b0)
  );

  // VERDICT
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("FAIL [%0t] %s", $time, text);
  endfunction

  // SAMPLE SIDE
  // Every sample-clock cycle presents a new random now, and each of the other figures changes in one
  // cycle of eight, so that a snapshot can change one count and keep the others. Each set is kept by
  // its value of now, with the time of the edge that can take it.
  typedef struct {
    logic [31:0] dispatched;
    logic [15:0] mismatch_count;
    logic [15:0] stray_count;
    logic [63:0] late_count;
    logic [63:0] apply_now_count;
    logic        all_idle;
    logic        restart_waiting;
    realtime     taken;
  } figures_t;

  figures_t presented [logic [47:0]];

  always @(negedge smp_clk) begin
    figures_t figures;
    now = {$urandom, $urandom};
    if ($urandom_range(7) == 0)
      dispatched = $urandom;
    if ($urandom_range(7) == 0)
      mismatch_count = $urandom;
    if ($urandom_range(7) == 0)
      stray_count = $urandom;
    if ($urandom_range(7) == 0)
      late_count = {$urandom, $urandom};
    if ($urandom_range(7) == 0)
      apply_now_count = {$urandom, $urandom};
    if ($urandom_range(7) == 0)
      all_idle = $urandom;
    if ($urandom_range(7) == 0)
      restart_waiting = $urandom;
    figures.dispatched = dispatched;
    figures.mismatch_count = mismatch_count;
    figures.stray_count = stray_count;
    figures.late_count = late_count;
    figures.apply_now_count = apply_now_count;
    figures.all_idle = all_idle;
    figures.restart_waiting = restart_waiting;
    figures.taken = $realtime + smp_period / 2.0;
    presented[now] = figures;
  end

  // FABRIC SIDE
  // The mirrors are read after every fabric edge and judged against the figures presented.
  logic [47:0] last_now = '0;
  logic [31:0] last_dispatched = '0;
  logic [15:0] last_mismatch = '0;
  logic [15:0] last_stray = '0;
  logic [63:0] last_late = '0;
  logic [63:0] last_apply_now = '0;
  logic        last_all_idle = 1'b0;
  logic        last_restart_waiting = 1'b0;
  bit          changed_last_edge = 0;
  bit          judged = 0;
  int          cycle = 0;
  int          snapshots = 0;
  realtime     oldest = 0;

  function automatic bit mirrors_clear();
    return mirror_now == '0 && mirror_dispatched == '0 && mirror_mismatch == '0 && mirror_stray == '0
      && mirror_late == '0 && mirror_apply_now == '0 && !mirror_all_idle && !mirror_restart_waiting;
  endfunction

  always @(negedge fab_clk) begin
    bit changed;
    figures_t figures;
    cycle++;
    changed = {mirror_now, mirror_dispatched, mirror_mismatch, mirror_stray, mirror_late, mirror_apply_now,
               mirror_all_idle, mirror_restart_waiting}
           != {last_now, last_dispatched, last_mismatch, last_stray, last_late, last_apply_now,
               last_all_idle, last_restart_waiting};

    if (!fab_flush_n) begin
      if (!mirrors_clear())
        fail("mirrors not clear while fab_flush_n is low");
    end else if (judged) begin
      // A pulse is high for the one cycle after a snapshot lands, exactly when it changed its figures.
      if (late_changed !== (mirror_late != last_late || mirror_apply_now != last_apply_now))
        fail($sformatf("late_changed %b after a snapshot that %s LATE", late_changed,
                       mirror_late != last_late || mirror_apply_now != last_apply_now ? "changed" : "kept"));
      if (mismatch_changed !== (mirror_mismatch != last_mismatch))
        fail($sformatf("mismatch_changed %b after a snapshot that %s the mismatch count", mismatch_changed,
                       mirror_mismatch != last_mismatch ? "changed" : "kept"));
      if (stray_changed !== (mirror_stray != last_stray))
        fail($sformatf("stray_changed %b after a snapshot that %s the stray count", stray_changed,
                       mirror_stray != last_stray ? "changed" : "kept"));

      // A new snapshot is taken only once the last one is acknowledged, and each crossing takes at
      // least one flop, so the mirrors never load on two fabric edges in a row.
      if (changed && changed_last_edge)
        fail($sformatf("mirrors changed on two fab_clk edges in a row (NOW 0x%012h after 0x%012h)", mirror_now, last_now));

      if (changed && !mirrors_clear()) begin
        snapshots++;
        if (!presented.exists(mirror_now)) begin
          fail($sformatf("mirror NOW 0x%012h is no value that now held", mirror_now));
        end else begin
          figures = presented[mirror_now];
          if (mirror_dispatched !== figures.dispatched || mirror_mismatch !== figures.mismatch_count
              || mirror_stray !== figures.stray_count || mirror_late !== figures.late_count
              || mirror_apply_now !== figures.apply_now_count || mirror_all_idle !== figures.all_idle
              || mirror_restart_waiting !== figures.restart_waiting)
            fail($sformatf("mirrors are not all from the cycle of NOW 0x%012h", mirror_now));
          if ($realtime - figures.taken > 16 * fab_period)
            fail($sformatf("snapshot of NOW 0x%012h is %0.1f fab_clk cycles old", mirror_now,
                           ($realtime - figures.taken) / fab_period));
          if ($realtime - figures.taken > oldest)
            oldest = $realtime - figures.taken;
        end
      end
    end

    changed_last_edge = changed && fab_flush_n;
    judged = fab_flush_n;
    last_now = mirror_now;
    last_dispatched = mirror_dispatched;
    last_mismatch = mirror_mismatch;
    last_stray = mirror_stray;
    last_late = mirror_late;
    last_apply_now = mirror_apply_now;
    last_all_idle = mirror_all_idle;
    last_restart_waiting = mirror_restart_waiting;
  end

  // RUN
  // Each reset is held for 40 ns, the shortest that the top allows, and given once alone in
  // mid-traffic, 1 ns after an edge of its clock. fab_rst_n is released on a fab_clk edge, as the
  // fabric releases it, and smp_rst_n at any time.
  initial begin
    int third;
    repeat (4) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    smp_rst_n <= 1'b1;
    third = fab_cycles / 3;

    repeat (third) @(posedge fab_clk);
    @(posedge smp_clk);
    #1 smp_rst_n = 1'b0;
    #40 smp_rst_n = 1'b1;

    repeat (third) @(posedge fab_clk);
    #1 fab_rst_n = 1'b0;
    #40;
    @(posedge fab_clk);
    fab_rst_n <= 1'b1;

    repeat (fab_cycles - 2 * third) @(posedge fab_clk);
    $display("snapshots %0d in %0d fab_clk cycles, oldest %0.1f fab_clk cycles", snapshots, cycle, oldest / fab_period);
    if (snapshots < fab_cycles / 16)
      fail($sformatf("only %0d snapshots landed in %0d fab_clk cycles", snapshots, cycle));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
