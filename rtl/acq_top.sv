// Quilting-ACQ top: clocking, register port, capture, snapshot, code, scheduling, results
// and the four correlator partitions
module acq_top
  import acq_pkg::*;
(
  input  logic                       ref_clk,
  input  logic                       rst_n,

  input  logic                       fe_clk,
  input  logic                       fe_rst_n,
  input  logic                       fe_valid,
  input  logic [1:0]                 fe_i,
  input  logic [1:0]                 fe_q,

  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       reg_req,
  input  logic                       reg_we,
  // byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic                       reg_err,
  output logic [31:0]                reg_rdata,
  output logic                       irq,

  input  logic                       test_mode,
  input  logic                       scan_en,
  // the top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic        core_clk;
  logic        core_rst_n;
  logic        ref_rst_sync_n;
  logic        fe_rst_sync_n;
  logic        reg_rst_sync_n;
  logic        reg_lock;
  logic        pll_write;
  logic [12:0] pll_write_data;
  logic [12:0] pll_control;

  acq_clocking u_clocking (
    .ref_clk        (ref_clk),
    .rst_n          (rst_n),
    .fe_clk         (fe_clk),
    .fe_rst_n       (fe_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .pll_write      (pll_write),
    .pll_write_data (pll_write_data),
    .pll_control    (pll_control),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ref_rst_sync_n (ref_rst_sync_n),
    .fe_rst_sync_n  (fe_rst_sync_n),
    .reg_rst_sync_n (reg_rst_sync_n),
    .reg_lock       (reg_lock)
  );

  // register port and registers
  logic        bus_req;
  logic        bus_we;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic        bus_err;
  logic [31:0] bus_rdata;
  logic        irq_level;

  // Every core consumer group gets one register stage of the synchronized reset beside it,
  // because a single flop in the west column can't reach the whole die in one cycle. All groups
  // have the same depth, so the core still leaves reset in one cycle.
  logic west_rst_n;
  logic spine_rst_n;
  logic upper_rst_n;
  logic lower_rst_n;

  acq_reset_stage u_west_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (west_rst_n)
  );

  acq_reset_stage u_spine_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (spine_rst_n)
  );

  acq_reset_stage u_upper_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (upper_rst_n)
  );

  acq_reset_stage u_lower_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lower_rst_n)
  );

  acq_regport u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr[11:2]),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .irq            (irq),
    .reg_lock       (reg_lock),
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_sync_n),
    .pll_write      (pll_write),
    .pll_write_data (pll_write_data),
    .pll_control    (pll_control),
    .core_clk       (core_clk),
    .core_rst_n     (west_rst_n),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_err        (bus_err),
    .bus_rdata      (bus_rdata),
    .irq_level      (irq_level)
  );

  logic        capture_start;
  logic [9:0]  capture_words;
  logic        capturing;
  logic        captured;
  logic        capture_lost;
  logic        capture_done;
  logic        capture_lost_event;
  logic        search_start;
  logic        search_abort;
  logic [6:0]  block;
  logic        system;
  logic [5:0]  prn;
  logic [12:0] b3i_g2;
  logic [43:0] code_start;
  logic [15:0] windows;
  logic [31:0] doppler_first;
  logic [31:0] doppler_spacing;
  logic [7:0]  rounds;
  logic        searching;
  logic        search_done;
  logic        search_aborted;
  logic [9:0]  window_advance;
  logic [9:0]  stream_words;
  logic [23:0] hypotheses;
  logic [8:0]  result_count;
  logic [63:0] result_head;
  logic        result_pop;

  acq_csr u_csr (
    .clk                (core_clk),
    .rst_n              (spine_rst_n),
    .bus_req            (bus_req),
    .bus_we             (bus_we),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_err            (bus_err),
    .bus_rdata          (bus_rdata),
    .capture_start      (capture_start),
    .capture_words      (capture_words),
    .capturing          (capturing),
    .captured           (captured),
    .capture_lost       (capture_lost),
    .capture_done       (capture_done),
    .capture_lost_event (capture_lost_event),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .block              (block),
    .system             (system),
    .prn                (prn),
    .b3i_g2             (b3i_g2),
    .code_start         (code_start),
    .windows            (windows),
    .doppler_first      (doppler_first),
    .doppler_spacing    (doppler_spacing),
    .rounds             (rounds),
    .searching          (searching),
    .search_done        (search_done),
    .search_aborted     (search_aborted),
    .window_advance     (window_advance),
    .hypotheses         (hypotheses),
    .result_count       (result_count),
    .result_head        (result_head),
    .result_pop         (result_pop),
    .irq_level          (irq_level)
  );

  // capture and snapshot
  logic        sample_valid;
  logic [3:0]  sample;
  logic        fe_reset_seen;

  acq_capture u_capture (
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_sync_n),
    .fe_valid      (fe_valid),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .clk           (core_clk),
    .rst_n         (west_rst_n),
    .sample_valid  (sample_valid),
    .sample        (sample),
    .fe_reset_seen (fe_reset_seen)
  );

  logic             stream_start;
  logic             stream_busy;
  logic             ref_send;
  logic             ref_drain;
  logic             ref_valid;
  logic [63:0]      ref_data;
  logic             ref_ready;
  logic [1:0]       pair_bc_valid;
  logic [1:0]       pair_bc_kind;
  logic [1:0][63:0] pair_bc_data;

  acq_snapshot u_snapshot (
    .clk                (core_clk),
    .rst_n              (spine_rst_n),
    .test_mode          (test_mode),
    .capture_start      (capture_start),
    .capture_words      (capture_words),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .fe_reset_seen      (fe_reset_seen),
    .capturing          (capturing),
    .captured           (captured),
    .capture_lost       (capture_lost),
    .capture_done       (capture_done),
    .capture_lost_event (capture_lost_event),
    .stream_start       (stream_start),
    .block              (block),
    .stream_words       (stream_words),
    .stream_busy        (stream_busy),
    .ref_send           (ref_send),
    .ref_drain          (ref_drain),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_ready          (ref_ready),
    .bc_valid           (pair_bc_valid),
    .bc_kind            (pair_bc_kind),
    .bc_data            (pair_bc_data)
  );

  // local code and reference beats
  logic        fold_start;
  logic [42:0] start_chip;
  logic        first_odd;
  logic        chips_valid;
  logic [7:0]  chips;
  logic        chips_ready;

  acq_codegen u_codegen (
    .clk         (core_clk),
    .rst_n       (spine_rst_n),
    .seek        (fold_start),
    .system      (system),
    .prn         (prn),
    .b3i_g2      (b3i_g2),
    .start_chip  (start_chip),
    .positioned  (),
    .chips_valid (chips_valid),
    .chips       (chips),
    .chips_ready (chips_ready)
  );

  acq_fold u_fold (
    .clk         (core_clk),
    .rst_n       (spine_rst_n),
    .start       (fold_start),
    .block       (block),
    .first_odd   (first_odd),
    .chips_valid (chips_valid),
    .chips       (chips),
    .chips_ready (chips_ready),
    .beat_valid  (ref_valid),
    .beat_data   (ref_data),
    .beat_ready  (ref_ready),
    .done        ()
  );

  // scheduling and results
  logic [3:0]       st_ingest_free;
  logic [3:0]       st_ref_free;
  logic [3:0]       cmd_valid;
  logic [1:0][7:0]  pair_cmd_tag;
  logic [1:0]       pair_cmd_new_window;
  logic [1:0][31:0] pair_cmd_step;
  logic             reserve;
  logic             room;
  logic             settled;
  logic             ref_taken;

  assign ref_taken = ref_valid && ref_ready;

  acq_sched u_sched (
    .clk             (core_clk),
    .rst_n           (spine_rst_n),
    .search_start    (search_start),
    .search_abort    (search_abort),
    .block           (block),
    .capture_words   (capture_words),
    .system          (system),
    .code_start      (code_start),
    .windows         (windows),
    .doppler_first   (doppler_first),
    .doppler_spacing (doppler_spacing),
    .rounds          (rounds),
    .searching       (searching),
    .search_done     (search_done),
    .search_aborted  (search_aborted),
    .window_advance  (window_advance),
    .stream_words    (stream_words),
    .st_ingest_free  (st_ingest_free),
    .st_ref_free     (st_ref_free),
    .cmd_valid       (cmd_valid),
    .cmd_tag         (pair_cmd_tag),
    .cmd_new_window  (pair_cmd_new_window),
    .cmd_step        (pair_cmd_step),
    .stream_start    (stream_start),
    .stream_busy     (stream_busy),
    .fold_start      (fold_start),
    .start_chip      (start_chip),
    .first_odd       (first_odd),
    .ref_send        (ref_send),
    .ref_drain       (ref_drain),
    .ref_taken       (ref_taken),
    .reserve         (reserve),
    .room            (room),
    .settled         (settled)
  );

  logic [3:0]       res_valid;
  logic [3:0][7:0]  res_tag;
  logic [3:0][31:0] res_peak0;
  logic [3:0][31:0] res_peak1;
  logic [3:0][8:0]  res_lag0;
  logic [3:0][8:0]  res_lag1;
  logic [3:0][7:0]  res_exponent;

  acq_results u_results (
    .clk          (core_clk),
    .rst_n        (spine_rst_n),
    .test_mode    (test_mode),
    .search_start (search_start),
    .reserve      (reserve),
    .room         (room),
    .settled      (settled),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_peak0    (res_peak0),
    .res_peak1    (res_peak1),
    .res_lag0     (res_lag0),
    .res_lag1     (res_lag1),
    .res_exponent (res_exponent),
    .result_pop   (result_pop),
    .result_count (result_count),
    .result_head  (result_head),
    .hypotheses   (hypotheses)
  );

  // Pair 0 feeds the left partitions (u_corr0, u_corr2) and pair 1 the right ones. Every
  // hypothesis starts at snapshot sample 0 with phase zero. Block size, lags and beat count
  // hold still during a search, so they go to the partitions without a pair register.
  acq_corr u_corr0 (
    .clk            (core_clk),
    .rst_n          (upper_rst_n),
    .bc_valid       (pair_bc_valid[0]),
    .bc_kind        (pair_bc_kind[0]),
    .bc_data        (pair_bc_data[0]),
    .cmd_valid      (cmd_valid[0]),
    .cmd_tag        (pair_cmd_tag[0]),
    .cmd_new_window (pair_cmd_new_window[0]),
    .cmd_block      (block),
    .cmd_beats      ({stream_words, 2'b00}),
    .cmd_lags       (window_advance),
    .cmd_phase      (32'd0),
    .cmd_step       (pair_cmd_step[0]),
    .res_valid      (res_valid[0]),
    .res_tag        (res_tag[0]),
    .res_peak0      (res_peak0[0]),
    .res_peak1      (res_peak1[0]),
    .res_lag0       (res_lag0[0]),
    .res_lag1       (res_lag1[0]),
    .res_exponent   (res_exponent[0]),
    .st_ingest_free (st_ingest_free[0]),
    .st_ref_free    (st_ref_free[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  acq_corr u_corr1 (
    .clk            (core_clk),
    .rst_n          (upper_rst_n),
    .bc_valid       (pair_bc_valid[1]),
    .bc_kind        (pair_bc_kind[1]),
    .bc_data        (pair_bc_data[1]),
    .cmd_valid      (cmd_valid[1]),
    .cmd_tag        (pair_cmd_tag[1]),
    .cmd_new_window (pair_cmd_new_window[1]),
    .cmd_block      (block),
    .cmd_beats      ({stream_words, 2'b00}),
    .cmd_lags       (window_advance),
    .cmd_phase      (32'd0),
    .cmd_step       (pair_cmd_step[1]),
    .res_valid      (res_valid[1]),
    .res_tag        (res_tag[1]),
    .res_peak0      (res_peak0[1]),
    .res_peak1      (res_peak1[1]),
    .res_lag0       (res_lag0[1]),
    .res_lag1       (res_lag1[1]),
    .res_exponent   (res_exponent[1]),
    .st_ingest_free (st_ingest_free[1]),
    .st_ref_free    (st_ref_free[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  acq_corr u_corr2 (
    .clk            (core_clk),
    .rst_n          (lower_rst_n),
    .bc_valid       (pair_bc_valid[0]),
    .bc_kind        (pair_bc_kind[0]),
    .bc_data        (pair_bc_data[0]),
    .cmd_valid      (cmd_valid[2]),
    .cmd_tag        (pair_cmd_tag[0]),
    .cmd_new_window (pair_cmd_new_window[0]),
    .cmd_block      (block),
    .cmd_beats      ({stream_words, 2'b00}),
    .cmd_lags       (window_advance),
    .cmd_phase      (32'd0),
    .cmd_step       (pair_cmd_step[0]),
    .res_valid      (res_valid[2]),
    .res_tag        (res_tag[2]),
    .res_peak0      (res_peak0[2]),
    .res_peak1      (res_peak1[2]),
    .res_lag0       (res_lag0[2]),
    .res_lag1       (res_lag1[2]),
    .res_exponent   (res_exponent[2]),
    .st_ingest_free (st_ingest_free[2]),
    .st_ref_free    (st_ref_free[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  acq_corr u_corr3 (
    .clk            (core_clk),
    .rst_n          (lower_rst_n),
    .bc_valid       (pair_bc_valid[1]),
    .bc_kind        (pair_bc_kind[1]),
    .bc_data        (pair_bc_data[1]),
    .cmd_valid      (cmd_valid[3]),
    .cmd_tag        (pair_cmd_tag[1]),
    .cmd_new_window (pair_cmd_new_window[1]),
    .cmd_block      (block),
    .cmd_beats      ({stream_words, 2'b00}),
    .cmd_lags       (window_advance),
    .cmd_phase      (32'd0),
    .cmd_step       (pair_cmd_step[1]),
    .res_valid      (res_valid[3]),
    .res_tag        (res_tag[3]),
    .res_peak0      (res_peak0[3]),
    .res_peak1      (res_peak1[3]),
    .res_lag0       (res_lag0[3]),
    .res_lag1       (res_lag1[3]),
    .res_exponent   (res_exponent[3]),
    .st_ingest_free (st_ingest_free[3]),
    .st_ref_free    (st_ref_free[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:4*CORR_SCAN_CHAINS] = '0;

endmodule
