// Correlator partition: ingest, transform engine, peak unit and control
module acq_corr
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        bc_valid,
  input  logic                        bc_kind,
  input  logic [63:0]                 bc_data,

  input  logic                        cmd_valid,
  input  logic [7:0]                  cmd_tag,
  input  logic                        cmd_new_window,
  input  logic [6:0]                  cmd_block,
  input  logic [11:0]                 cmd_beats,
  input  logic [9:0]                  cmd_lags,
  input  logic [31:0]                 cmd_phase,
  input  logic [31:0]                 cmd_step,

  output logic                        res_valid,
  output logic [7:0]                  res_tag,
  output logic [31:0]                 res_peak0,
  output logic [31:0]                 res_peak1,
  output logic [8:0]                  res_lag0,
  output logic [8:0]                  res_lag1,
  output logic signed [7:0]           res_exponent,

  output logic                        st_ingest_free,
  output logic                        st_ref_free,

  input  logic                        test_mode,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [CORR_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CORR_SCAN_CHAINS-1:0] scan_out
);

  // input registers

  logic        beat_valid;
  logic        beat_kind;
  logic [63:0] beat_data;
  logic        command_valid;
  logic [7:0]  command_tag;
  logic        command_new_window;
  logic [6:0]  command_block;
  logic [11:0] command_beats;
  logic [9:0]  command_lags;
  logic [31:0] command_phase;
  logic [31:0] command_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= bc_kind;
    beat_data <= bc_data;
    command_tag <= cmd_tag;
    command_new_window <= cmd_new_window;
    command_block <= cmd_block;
    command_beats <= cmd_beats;
    command_lags <= cmd_lags;
    command_phase <= cmd_phase;
    command_step <= cmd_step;
  end

  // ingest

  logic [1:0]  ingest_set;
  logic        ingest_done;
  logic [4:0]  point_shift;
  logic        reference_loaded;
  logic [4:0]  reference_shift;
  logic [1:0]  ing_set;
  logic        ing_we0;
  logic        ing_we1;
  logic [7:0]  ing_addr0;
  logic [7:0]  ing_addr1;
  logic [63:0] ing_data0;
  logic [63:0] ing_data1;

  corr_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_data        (beat_data),
    .start            (command_valid),
    .start_set        (ingest_set),
    .start_block      (command_block),
    .start_beats      (command_beats),
    .start_phase      (command_phase),
    .start_step       (command_step),
    .done             (ingest_done),
    .point_shift      (point_shift),
    .reference_loaded (reference_loaded),
    .reference_shift  (reference_shift),
    .ing_set          (ing_set),
    .ing_we0          (ing_we0),
    .ing_we1          (ing_we1),
    .ing_addr0        (ing_addr0),
    .ing_addr1        (ing_addr1),
    .ing_data0        (ing_data0),
    .ing_data1        (ing_data1)
  );

  // transform engine

  logic               op_start;
  logic               op_reference;
  logic [1:0]         op_set;
  logic [1:0]         op_scratch;
  logic [4:0]         op_shift;
  logic               op_done;
  logic               op_reference_released;
  logic signed [7:0]  op_exponent;
  logic               out_valid;
  logic [9:0]         out_index0;
  logic [9:0]         out_index1;
  logic [9:0]         out_index2;
  logic [9:0]         out_index3;
  logic signed [15:0] out_re0;
  logic signed [15:0] out_re1;
  logic signed [15:0] out_re2;
  logic signed [15:0] out_re3;
  logic signed [15:0] out_im0;
  logic signed [15:0] out_im1;
  logic signed [15:0] out_im2;
  logic signed [15:0] out_im3;

  /* verilator lint_off PINCONNECTEMPTY */
  corr_fft u_fft (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .ing_set               (ing_set),
    .ing_we0               (ing_we0),
    .ing_we1               (ing_we1),
    .ing_addr0             (ing_addr0),
    .ing_addr1             (ing_addr1),
    .ing_data0             (ing_data0),
    .ing_data1             (ing_data1),
    .op_start              (op_start),
    .op_reference          (op_reference),
    .op_set                (op_set),
    .op_scratch            (op_scratch),
    .op_shift              (op_shift),
    .op_busy               (),
    .op_done               (op_done),
    .op_reference_released (op_reference_released),
    .op_exponent           (op_exponent),
    .out_valid             (out_valid),
    .out_index0            (out_index0),
    .out_index1            (out_index1),
    .out_index2            (out_index2),
    .out_index3            (out_index3),
    .out_re0               (out_re0),
    .out_re1               (out_re1),
    .out_re2               (out_re2),
    .out_re3               (out_re3),
    .out_im0               (out_im0),
    .out_im1               (out_im1),
    .out_im2               (out_im2),
    .out_im3               (out_im3)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // peaks

  logic        peak_clear;
  logic [9:0]  peak_lags;
  logic [31:0] peak0;
  logic [8:0]  lag0;
  logic [31:0] peak1;
  logic [8:0]  lag1;

  corr_peak u_peak (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (peak_clear),
    .lags      (peak_lags),
    .in_valid  (out_valid),
    .in_index0 (out_index0),
    .in_index1 (out_index1),
    .in_index2 (out_index2),
    .in_index3 (out_index3),
    .in_re0    (out_re0),
    .in_re1    (out_re1),
    .in_re2    (out_re2),
    .in_re3    (out_re3),
    .in_im0    (out_im0),
    .in_im1    (out_im1),
    .in_im2    (out_im2),
    .in_im3    (out_im3),
    .peak0     (peak0),
    .lag0      (lag0),
    .peak1     (peak1),
    .lag1      (lag1)
  );

  // control

  corr_ctrl u_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cmd_valid             (command_valid),
    .cmd_tag               (command_tag),
    .cmd_new_window        (command_new_window),
    .cmd_lags              (command_lags),
    .reference_beat        (beat_valid & beat_kind),
    .ingest_set            (ingest_set),
    .ingest_done           (ingest_done),
    .point_shift           (point_shift),
    .reference_loaded      (reference_loaded),
    .reference_shift       (reference_shift),
    .op_start              (op_start),
    .op_reference          (op_reference),
    .op_set                (op_set),
    .op_scratch            (op_scratch),
    .op_shift              (op_shift),
    .op_done               (op_done),
    .op_reference_released (op_reference_released),
    .op_exponent           (op_exponent),
    .peak_clear            (peak_clear),
    .peak_lags             (peak_lags),
    .peak0                 (peak0),
    .lag0                  (lag0),
    .peak1                 (peak1),
    .lag1                  (lag1),
    .res_valid             (res_valid),
    .res_tag               (res_tag),
    .res_peak0             (res_peak0),
    .res_lag0              (res_lag0),
    .res_peak1             (res_peak1),
    .res_lag1              (res_lag1),
    .res_exponent          (res_exponent),
    .st_ingest_free        (st_ingest_free),
    .st_ref_free           (st_ref_free)
  );

  assign scan_out = '0;

endmodule
