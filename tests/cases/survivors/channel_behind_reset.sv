// The partition as the top drives it, behind the sample reset's synchronizer.
module channel_behind_reset (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        upd_valid,
  input  logic [63:0] upd_word,
  input  logic        time_zero,
  output logic        fifo_afull,
  output logic        chan_idle,
  output logic [15:0] sample,
  output logic [15:0] late_count,
  output logic [15:0] apply_now_count
);

  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (smp_clk),
    .arst_n    (smp_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  dds_channel u_channel (
    .smp_clk         (smp_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .upd_valid       (upd_valid),
    .upd_word        (upd_word),
    .time_zero       (time_zero),
    .fifo_afull      (fifo_afull),
    .chan_idle       (chan_idle),
    .sample          (sample),
    .late_count      (late_count),
    .apply_now_count (apply_now_count)
  );

endmodule
