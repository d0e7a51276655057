`timescale 1ns / 1ps
// Four-state run of acq_corr alone: control outputs after rst_n
module acq_corr_xstate_tb;

  localparam real PERIOD_NS = 0.941;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int RESULT_LIMIT = 8000;

  logic clk;
  logic rst_n;
  logic bc_valid;
  logic [63:0] bc_data;
  logic cmd_valid;
  logic res_valid;
  logic st_ingest_free;
  logic st_ref_free;
  logic [3:0] scan_out;

  acq_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_kind        (1'b0),
    .bc_data        (bc_data),
    .cmd_valid      (cmd_valid),
    .cmd_tag        (8'd5),
    .cmd_new_window (1'b0),
    .cmd_block      (7'd1),
    .cmd_beats      (12'd1),
    .cmd_lags       (10'd512),
    .cmd_phase      (32'd0),
    .cmd_step       (32'd0),
    .res_valid      (res_valid),
    .res_tag        (),
    .res_peak0      (),
    .res_peak1      (),
    .res_lag0       (),
    .res_lag1       (),
    .res_exponent   (),
    .st_ingest_free (st_ingest_free),
    .st_ref_free    (st_ref_free),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = !clk;
  end

  logic [6:0] controls;
  assign controls = {res_valid, st_ingest_free, st_ref_free, scan_out};

  int unknowns;
  int cycle;

  task automatic check_controls(input string phase);
    if ((^controls) === 1'bx) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("XSTATE FAIL: %s cycle %0d res_valid %b st_ingest_free %b st_ref_free %b scan_out %b",
                 phase, cycle, res_valid, st_ingest_free, st_ref_free, scan_out);
      end
    end
  endtask

  // The partition's reset comes synchronized from the top, so it changes just after an edge.
  // Inputs change 0.1 ns after an edge, outputs are sampled on the falling edge.
  initial begin
    unknowns = 0;
    rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_data = 64'd0;
    cmd_valid = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    for (cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls("idle");
    end

    // One hypothesis of one beat on the unwritten reference, so the data are unknown and the
    // controls must stay known.
    @(posedge clk);
    #0.1;
    cmd_valid = 1'b1;
    @(posedge clk);
    #0.1;
    cmd_valid = 1'b0;
    bc_valid = 1'b1;
    bc_data = 64'h0123_4567_89AB_CDEF;
    @(posedge clk);
    #0.1;
    bc_valid = 1'b0;
    for (cycle = 0; cycle < RESULT_LIMIT && res_valid !== 1'b1; cycle++) begin
      @(negedge clk);
      check_controls("hypothesis");
    end
    if (res_valid !== 1'b1) begin
      $display("XSTATE FAIL: no result within %0d cycles", RESULT_LIMIT);
      unknowns++;
    end else begin
      $display("result after %0d cycles", cycle);
    end
    for (cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_controls("after result");
    end

    $display("%0d unknown control samples", unknowns);
    if (unknowns == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

endmodule
