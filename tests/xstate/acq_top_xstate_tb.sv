`timescale 1ns / 1ps
// Four-state run of acq_top: control outputs after each reset
module acq_top_xstate_tb;

  localparam real REF_PERIOD_NS = 40.0;
  localparam real FE_PERIOD_NS = 48.876;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int ACCESS_LIMIT = 500;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PLL_STATUS = 12'h008;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] IRQ_ENABLE = 12'h048;

  logic ref_clk;
  logic rst_n;
  logic fe_clk;
  logic fe_rst_n;
  logic fe_valid;
  logic [1:0] fe_i;
  logic [1:0] fe_q;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic reg_err;
  logic [31:0] reg_rdata;
  logic irq;
  logic [21:0] scan_out;

  acq_top dut (
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .fe_clk    (fe_clk),
    .fe_rst_n  (fe_rst_n),
    .fe_valid  (fe_valid),
    .fe_i      (fe_i),
    .fe_q      (fe_q),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (22'd0),
    .scan_out  (scan_out)
  );

  // clocks, each at its functional period and phase
  initial begin
    ref_clk = 1'b0;
    forever #(REF_PERIOD_NS / 2) ref_clk = !ref_clk;
  end

  initial begin
    fe_clk = 1'b0;
    #7.3;
    forever #(FE_PERIOD_NS / 2) fe_clk = !fe_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.1;
    forever #(REG_PERIOD_NS / 2) reg_clk = !reg_clk;
  end

  // control outputs, as seen at the top and at the partition pins
  logic [3:0] corr_res_valid;
  logic [3:0] corr_ingest_free;
  logic [3:0] corr_ref_free;
  logic [15:0] corr_scan_out;
  assign corr_res_valid = {dut.u_corr3.res_valid, dut.u_corr2.res_valid, dut.u_corr1.res_valid, dut.u_corr0.res_valid};
  assign corr_ingest_free = {dut.u_corr3.st_ingest_free, dut.u_corr2.st_ingest_free, dut.u_corr1.st_ingest_free,
                             dut.u_corr0.st_ingest_free};
  assign corr_ref_free = {dut.u_corr3.st_ref_free, dut.u_corr2.st_ref_free, dut.u_corr1.st_ref_free,
                          dut.u_corr0.st_ref_free};
  assign corr_scan_out = {dut.u_corr3.scan_out, dut.u_corr2.scan_out, dut.u_corr1.scan_out, dut.u_corr0.scan_out};

  logic checking;
  int unknowns;
  int samples;

  task automatic expect_known(input string name, input logic [31:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        unknowns++;
        if (unknowns <= 20) begin
          $display("XSTATE FAIL: %s[%0d] is %b at %0.3f ns", name, b, value[b], $realtime);
        end
      end
    end
  endtask

  // Outputs are sampled every half nanosecond from 10 ns after the power-on reset, before any
  // access, and through every later reset, so a flop without reset shows however briefly it
  // stays unknown. The core is held in reset until lock, so it is reset by then.
  always #0.5 begin
    if (checking) begin
      samples++;
      expect_known("reg_ack", reg_ack, 1);
      expect_known("reg_err", reg_err, 1);
      expect_known("irq", irq, 1);
      expect_known("scan_out", scan_out, 22);
      expect_known("u_corr.res_valid", corr_res_valid, 4);
      expect_known("u_corr.st_ingest_free", corr_ingest_free, 4);
      expect_known("u_corr.st_ref_free", corr_ref_free, 4);
      expect_known("u_corr.scan_out", corr_scan_out, 16);
    end
  end

  // register access; read data and error are checked with the acknowledge
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int cycles;
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      $display("XSTATE FAIL: no acknowledge for address 0x%03x", address);
      unknowns++;
    end
    rdata = reg_rdata;
    error = reg_err;
    if (checking) begin
      expect_known("reg_rdata", reg_rdata, 32);
    end
    #0.5;
    reg_req = 1'b0;
    @(posedge reg_clk);
  endtask

  // Lock and core_ready must both read 1 in PLL_STATUS.
  task automatic wait_core_ready(input string after);
    logic [31:0] rdata;
    logic error;
    for (int poll = 0; poll < 100; poll++) begin
      access(1'b0, PLL_STATUS, 32'd0, rdata, error);
      if (rdata[1:0] === 2'b11 && error === 1'b0) begin
        $display("core ready at %0.1f ns after %s", $realtime, after);
        return;
      end
      #100;
    end
    $display("XSTATE FAIL: core not ready after %s", after);
    unknowns++;
  endtask

  task automatic core_read(input string after);
    logic [31:0] rdata;
    logic error;
    access(1'b0, STATUS, 32'd0, rdata, error);
    $display("STATUS reads 0x%08x, error %b, after %s", rdata, error, after);
  endtask

  logic [31:0] rdata;
  logic error;

  initial begin
    checking = 1'b0;
    unknowns = 0;
    samples = 0;
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fe_valid = 1'b0;
    fe_i = 2'd0;
    fe_q = 2'd0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;

    // power-on reset of every domain, then PLL lock
    #200;
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #10;
    checking = 1'b1;
    wait_core_ready("power-on reset");
    access(1'b0, ID, 32'd0, rdata, error);
    access(1'b1, IRQ_ENABLE, 32'hF, rdata, error);
    core_read("power-on reset");

    // Each reset alone at its minimum width. The odd waits keep the edges of every reset
    // away from the clock edges.
    #113;
    rst_n = 1'b0;
    #80;
    rst_n = 1'b1;
    core_read("rst_n");
    wait_core_ready("rst_n");
    core_read("core ready");

    #71;
    fe_rst_n = 1'b0;
    #98;
    fe_rst_n = 1'b1;
    core_read("fe_rst_n");
    #500;

    #3.7;
    reg_rst_n = 1'b0;
    #8;
    reg_rst_n = 1'b1;
    access(1'b0, ID, 32'd0, rdata, error);
    core_read("reg_rst_n");
    #500;

    if (samples == 0) begin
      $display("XSTATE FAIL: nothing sampled");
      unknowns++;
    end
    $display("%0d samples, %0d unknown bits", samples, unknowns);
    if (unknowns == 0) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

  initial begin
    #50000;
    $display("XSTATE FAIL: watchdog");
    $finish;
  end

endmodule
