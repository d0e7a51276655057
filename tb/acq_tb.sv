// Quilting-ACQ top-level testbench
`timescale 1ns / 1ps

module acq_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PLL_CTRL = 12'h004;
  localparam logic [11:0] PLL_STATUS = 12'h008;
  localparam logic [11:0] CTRL = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] CAPTURE_WORDS = 12'h018;
  localparam logic [11:0] SEARCH_CFG = 12'h01C;
  localparam logic [11:0] B3I_G2 = 12'h020;
  localparam logic [11:0] CODE_START_LO = 12'h024;
  localparam logic [11:0] CODE_START_HI = 12'h028;
  localparam logic [11:0] WINDOWS = 12'h02C;
  localparam logic [11:0] DOPPLER_FIRST = 12'h030;
  localparam logic [11:0] DOPPLER_SPACING = 12'h034;
  localparam logic [11:0] DOPPLER_ROUNDS = 12'h038;
  localparam logic [11:0] RESULT_COUNT = 12'h03C;
  localparam logic [11:0] RESULT_LO = 12'h040;
  localparam logic [11:0] RESULT_HI = 12'h044;
  localparam logic [11:0] IRQ_ENABLE = 12'h048;
  localparam logic [11:0] IRQ_STATUS = 12'h04C;
  localparam logic [11:0] HYPOTHESES = 12'h050;
  localparam logic [11:0] WINDOW_ADVANCE = 12'h054;

  // register values
  localparam logic [31:0] ID_VALUE = 32'h41435131;
  localparam logic [31:0] PLL_DEFAULT = 32'h00005521;
  localparam logic [31:0] SEARCH_CFG_RESET = 32'h00010010;
  localparam logic [31:0] CAPTURE_START = 32'h1;
  localparam logic [31:0] SEARCH_START = 32'h2;
  localparam logic [31:0] SEARCH_ABORT = 32'h4;
  localparam logic [63:0] GPS_CODE_SAMPLES = 64'd12374208000000;
  localparam logic [63:0] B3I_CODE_SAMPLES = 64'd20460;

  // STATUS is checked through masks: capturing, captured and capture_lost are bits 2:0,
  // searching, search_done and search_aborted bits 5:3.
  localparam int SEARCHING = 3;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_SEARCH_DONE = 32'h1;
  localparam logic [31:0] IRQ_RESULT = 32'h8;
  localparam logic [31:0] IRQ_ALL = 32'hF;

  // bench limits
  localparam real CORE_PERIOD_NS = 1.0 / 1.0625;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REF_PERIOD_NS = 40.0;
  localparam real FE_PERIOD_NS = 48.876;
  // The capture FIFO has four entries and its read pointer returns in three fe_clk edges,
  // so fe_clk is not run faster than 8 ns.
  localparam real FAST_FE_PERIOD_NS = 8.0;
  localparam int ACCESS_LIMIT = 500;
  localparam int RING_ENTRIES = 256;
  localparam int HYPOTHESIS_LIMIT = 6500;

  // ports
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
  logic test_mode;
  logic scan_en;
  logic [21:0] scan_in;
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string test_name;
  real ref_period_ns;
  real fe_period_ns;
  real watchdog_ns;
  int failures;
  int checks;

  bit run_started;
  bit run_finished;

  // current case
  string case_name;
  string file_lines[$];
  logic [11:0] config_addresses[$];
  logic [31:0] config_values[$];
  logic [3:0] case_samples[$];
  logic [63:0] expected_words[$];
  int case_block;
  int case_windows;
  int case_rounds;
  int case_capture_words;

  // results of the current search
  logic [63:0] received_words[$];
  real event_times[$];
  int event_first_index[$];

  // register port state
  bit server_request;
  logic server_write;
  logic [11:0] server_address;
  logic [31:0] server_data;
  logic [31:0] server_read_data;
  logic server_error;
  bit server_acknowledged;
  bit access_busy;
  bit access_abandon;
  int request_hold;
  int quiet_cycles;
  int reset_low_cycles;
  real last_irq_rise;

  // ------------------------------------------------------------------
  // reporting

  function automatic void fail(input string message);
    failures++;
    if (failures <= 60) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void expect_value(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  function automatic void expect_true(input string what, input bit condition);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("tag %0d lag0 %0d lag1 %0d exponent %0d mant0 0x%04h mant1 0x%04h",
                     word[63:56], word[55:47], word[46:38], word[37:32], word[31:16], word[15:0]);
  endfunction

  task automatic finish_run();
    $display("%s: %0d checks, %0d failures, %0.1f us simulated", test_name, checks, failures, $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // clocks

  task automatic run_reference_clock();
    ref_clk = 1'b0;
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  endtask

  task automatic run_frontend_clock();
    fe_clk = 1'b0;
    #3.1;
    forever begin
      #(fe_period_ns / 2.0);
      fe_clk = ~fe_clk;
    end
  endtask

  task automatic run_register_clock();
    reg_clk = 1'b0;
    #0.7;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  endtask

  // ------------------------------------------------------------------
  // register port

  // One process runs the bus protocol and every access goes through it. Outputs are
  // sampled and inputs driven on the falling edge of reg_clk, half a period from the edge
  // that the port uses.
  initial begin : access_server
    int cycles;

    server_request = 1'b0;
    forever begin
      wait (server_request);
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = server_write;
      reg_addr = server_address;
      reg_wdata = server_data;

      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
      end while (reg_ack !== 1'b1 && !access_abandon && cycles < ACCESS_LIMIT);

      server_acknowledged = reg_ack === 1'b1;
      server_read_data = reg_rdata;
      server_error = reg_err;

      // a slow host keeps reg_req up for a while after the ack
      if (server_acknowledged && !access_abandon) begin
        repeat (request_hold) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack again while reg_req is held after the ack, 0x%03h", server_address));
          end
        end
      end
      reg_req = 1'b0;
      reg_we = 1'b0;

      if (access_abandon) begin
        quiet_cycles = 0;
      end else if (!server_acknowledged) begin
        fail($sformatf("no reg_ack within %0d cycles, %s 0x%03h", ACCESS_LIMIT, server_write ? "write" : "read",
                       server_address));
        server_error = 1'b1;
      end else begin
        checks++;
        if ((server_write || server_error) && server_read_data !== 32'h0) begin
          fail($sformatf("reg_rdata 0x%0h with a write or an error at 0x%03h", server_read_data, server_address));
        end
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) begin
          fail("reg_ack high for more than one cycle");
        end
      end
      server_request = 1'b0;
    end
  end

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit acknowledged);
    access_busy = 1'b1;
    server_write = write;
    server_address = address;
    server_data = data;
    server_request = 1'b1;
    wait (!server_request);
    read_data = server_read_data;
    error = server_error;
    acknowledged = server_acknowledged;
    access_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    bit acknowledged;

    reg_access(1'b1, address, data, read_data, error, acknowledged);
    if (acknowledged && error) begin
      fail($sformatf("reg_err on write 0x%08h to 0x%03h", data, address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit acknowledged;

    reg_access(1'b0, address, 32'h0, data, error, acknowledged);
    if (acknowledged && error) begin
      fail($sformatf("reg_err on read of 0x%03h", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;

    reg_read(address, data);
    expect_value(what, 64'(data), 64'(wanted));
  endtask

  // The access must complete with reg_err and read data zero.
  task automatic expect_error(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input string what);
    logic [31:0] read_data;
    logic error;
    bit acknowledged;

    reg_access(write, address, data, read_data, error, acknowledged);
    expect_true($sformatf("%s: no reg_err", what), acknowledged && error === 1'b1);
  endtask

  // ack monitor
  // The port's reset synchronizer lets an ack through for a few cycles after reg_rst_n
  // falls or an access is abandoned, so those cycles are not judged.
  always @(negedge reg_clk) begin
    if (quiet_cycles < 1000) begin
      quiet_cycles <= quiet_cycles + 1;
    end
    if (reg_rst_n) begin
      reset_low_cycles <= 0;
    end else if (reset_low_cycles < 1000) begin
      reset_low_cycles <= reset_low_cycles + 1;
    end
    if (reg_ack === 1'b1 && !access_busy && quiet_cycles > 4 && reg_rst_n) begin
      fail("reg_ack without a request");
    end
    if (reg_ack === 1'b1 && reset_low_cycles > 3) begin
      fail("reg_ack while reg_rst_n is low");
    end
  end

  always @(posedge irq) begin
    last_irq_rise = $realtime;
  end

  // ------------------------------------------------------------------
  // status tasks

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input real limit_ns,
                             input string what, output logic [31:0] status);
    real start_ns;

    start_ns = $realtime;
    forever begin
      reg_read(STATUS, status);
      if ((status & mask) == wanted) begin
        return;
      end
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%s: STATUS 0x%0h after %0.0f ns", what, status, limit_ns));
        return;
      end
      #200;
    end
  endtask

  task automatic wait_core_ready(input real limit_ns);
    logic [31:0] pll_status;
    real start_ns;

    start_ns = $realtime;
    forever begin
      reg_read(PLL_STATUS, pll_status);
      if (pll_status[1:0] == 2'b11) begin
        return;
      end
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("PLL_STATUS 0x%0h, no lock and core_ready within %0.0f ns", pll_status, limit_ns));
        return;
      end
      #100;
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'h0;
    reg_wdata = 32'h0;
    fe_valid = 1'b0;
    fe_i = 2'b00;
    fe_q = 2'b00;
    test_mode = test_name == "test_mode";
    scan_en = 1'b0;
    scan_in = '0;
    #200;

    reg_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    #50;
    rst_n = 1'b1;
    wait_core_ready(20000.0);
  endtask

  task automatic check_reset_values();
    expect_read(ID, ID_VALUE, "ID");
    expect_read(PLL_CTRL, PLL_DEFAULT, "PLL_CTRL after reset");
    expect_read(PLL_STATUS, 32'h3, "PLL_STATUS after reset");
    expect_read(CTRL, 32'h0, "CTRL read");
    expect_read(STATUS, 32'h0, "STATUS after reset");
    expect_read(CAPTURE_WORDS, 32'd768, "CAPTURE_WORDS after reset");
    expect_read(SEARCH_CFG, SEARCH_CFG_RESET, "SEARCH_CFG after reset");
    expect_read(B3I_G2, 32'h0, "B3I_G2 after reset");
    expect_read(CODE_START_LO, 32'h0, "CODE_START_LO after reset");
    expect_read(CODE_START_HI, 32'h0, "CODE_START_HI after reset");
    expect_read(WINDOWS, 32'h1, "WINDOWS after reset");
    expect_read(DOPPLER_FIRST, 32'h0, "DOPPLER_FIRST after reset");
    expect_read(DOPPLER_SPACING, 32'h0, "DOPPLER_SPACING after reset");
    expect_read(DOPPLER_ROUNDS, 32'h1, "DOPPLER_ROUNDS after reset");
    expect_read(RESULT_COUNT, 32'h0, "RESULT_COUNT after reset");
    expect_read(RESULT_LO, 32'h0, "RESULT_LO after reset");
    expect_read(RESULT_HI, 32'h0, "RESULT_HI after reset");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_read(HYPOTHESES, 32'h0, "HYPOTHESES after reset");
    expect_read(WINDOW_ADVANCE, 32'd512, "WINDOW_ADVANCE after reset");
    expect_true("irq high after reset", irq === 1'b0);
  endtask

  // ------------------------------------------------------------------
  // case files

  function automatic string trim(input string text);
    int first;
    int last;

    first = 0;
    last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) begin
      first++;
    end
    while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t" ||
                             text.getc(last) == "\n" || text.getc(last) == "\r")) begin
      last--;
    end
    if (last < first) begin
      return "";
    end
    return text.substr(first, last);
  endfunction

  // Blank lines and lines starting with # or // are skipped, so a generated file may
  // carry a title line.
  task automatic read_lines(input string path, output bit found);
    int file;
    int length;
    string line;

    file_lines.delete();
    file = $fopen(path, "r");
    found = file != 0;
    if (!found) begin
      fail($sformatf("can't open %s", path));
      return;
    end
    while (!$feof(file)) begin
      length = $fgets(line, file);
      if (length == 0) begin
        break;
      end
      line = trim(line);
      if (line.len() == 0 || line.getc(0) == "#" || (line.len() > 1 && line.substr(0, 1) == "//")) begin
        continue;
      end
      file_lines.push_back(line);
    end
    $fclose(file);
  endtask

  function automatic bit case_exists(input string name);
    int file;

    file = $fopen({"tests/cases/", name, "/config.txt"}, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case_step(input string name, output bit loaded);
    bit found;
    logic [31:0] address;
    logic [31:0] value;
    logic [63:0] word;
    int fields;

    loaded = 1'b0;
    case_name = name;
    config_addresses.delete();
    config_values.delete();
    case_samples.delete();
    expected_words.delete();
    case_block = 16;
    case_windows = 1;
    case_rounds = 1;
    case_capture_words = 768;

    // register writes
    read_lines({"tests/cases/", name, "/config.txt"}, found);
    if (!found) begin
      return;
    end
    foreach (file_lines[n]) begin
      fields = $sscanf(file_lines[n], "%h %h", address, value);
      if (fields != 2) begin
        fail($sformatf("%s config.txt: can't read \"%s\"", name, file_lines[n]));
        return;
      end
      config_addresses.push_back(address[11:0]);
      config_values.push_back(value);
      case (address[11:0])
        CAPTURE_WORDS: case_capture_words = int'(value[9:0]);
        SEARCH_CFG: case_block = int'(value[6:0]);
        WINDOWS: case_windows = int'(value[15:0]);
        DOPPLER_ROUNDS: case_rounds = int'(value[7:0]);
        default: ;
      endcase
    end

    // samples
    read_lines({"tests/cases/", name, "/samples.hex"}, found);
    if (!found) begin
      return;
    end
    foreach (file_lines[n]) begin
      fields = $sscanf(file_lines[n], "%h", value);
      if (fields != 1) begin
        fail($sformatf("%s samples.hex: can't read \"%s\"", name, file_lines[n]));
        return;
      end
      case_samples.push_back(value[3:0]);
    end
    if (case_samples.size() != case_capture_words * 64) begin
      fail($sformatf("%s: %0d samples for CAPTURE_WORDS %0d", name, case_samples.size(), case_capture_words));
      return;
    end

    // results
    read_lines({"tests/cases/", name, "/expected.hex"}, found);
    if (!found) begin
      return;
    end
    foreach (file_lines[n]) begin
      fields = $sscanf(file_lines[n], "%h", word);
      if (fields != 1) begin
        fail($sformatf("%s expected.hex: can't read \"%s\"", name, file_lines[n]));
        return;
      end
      expected_words.push_back(word);
    end
    if (expected_words.size() != case_windows * case_rounds * 4) begin
      fail($sformatf("%s: %0d expected results for %0d windows of %0d rounds", name, expected_words.size(),
                     case_windows, case_rounds));
      return;
    end

    $display("case %s: B = %0d, %0d windows x %0d rounds, %0d words captured", name, case_block, case_windows,
             case_rounds, case_capture_words);
    loaded = 1'b1;
  endtask

  function automatic int window_advance(input int block);
    if (block <= 48) begin
      return 512;
    end
    return 49152 / block - 512;
  endfunction

  // Every search register is set to its reset value first, because a case lists only
  // the registers that differ from it. SEARCH_CFG resets to prn 0, which a write may not
  // set for GPS, so it gets prn 1 here and every case writes its own.
  task automatic apply_case_config_step();
    reg_write(CAPTURE_WORDS, 32'd768);
    reg_write(SEARCH_CFG, SEARCH_CFG_RESET);
    reg_write(B3I_G2, 32'h0);
    reg_write(CODE_START_LO, 32'h0);
    reg_write(CODE_START_HI, 32'h0);
    reg_write(WINDOWS, 32'h1);
    reg_write(DOPPLER_FIRST, 32'h0);
    reg_write(DOPPLER_SPACING, 32'h0);
    reg_write(DOPPLER_ROUNDS, 32'h1);
    foreach (config_addresses[n]) begin
      reg_write(config_addresses[n], config_values[n]);
    end
  endtask

  // ------------------------------------------------------------------
  // capture

  // Samples are driven on the falling edge of fe_clk. With gap_every above zero, a cycle
  // without fe_valid and with random levels on fe_i and fe_q is put before every
  // gap_every-th sample.
  task automatic drive_samples(input int gap_every);
    for (int n = 0; n < case_samples.size(); n++) begin
      @(negedge fe_clk);
      if (gap_every > 0 && n > 0 && n % gap_every == 0) begin
        fe_valid = 1'b0;
        fe_i = 2'($urandom_range(3));
        fe_q = 2'($urandom_range(3));
        @(negedge fe_clk);
      end
      fe_valid = 1'b1;
      fe_i = case_samples[n][1:0];
      fe_q = case_samples[n][3:2];
    end
    @(negedge fe_clk);
    fe_valid = 1'b0;
  endtask

  task automatic drive_random_samples(input int count);
    repeat (count) begin
      @(negedge fe_clk);
      fe_valid = 1'b1;
      fe_i = 2'($urandom_range(3));
      fe_q = 2'($urandom_range(3));
    end
    @(negedge fe_clk);
    fe_valid = 1'b0;
  endtask

  task automatic capture_snapshot_step(input int gap_every);
    logic [31:0] status;
    logic [31:0] interrupts;

    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(CTRL, CAPTURE_START);
    drive_samples(gap_every);
    wait_status(32'h7, 32'h2, 10000.0, $sformatf("%s capture", case_name), status);
    reg_read(IRQ_STATUS, interrupts);
    expect_true($sformatf("%s: capture done not in IRQ_STATUS (0x%0h)", case_name, interrupts),
                interrupts[1] == 1'b1 && interrupts[2] == 1'b0);
  endtask

  // ------------------------------------------------------------------
  // search and results

  task automatic wait_for_interrupt(input real handled_rise, input real limit_ns);
    real start_ns;

    start_ns = $realtime;
    while (last_irq_rise <= handled_rise && $realtime - start_ns < limit_ns) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic read_result(output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;

    reg_read(RESULT_LO, low);
    reg_read(RESULT_HI, high);
    word = {high, low};
  endtask

  task automatic drain_ring(output int drained);
    logic [31:0] count;
    logic [63:0] word;

    drained = 0;
    reg_read(RESULT_COUNT, count);
    while (count != 0) begin
      if (count > RING_ENTRIES) begin
        fail($sformatf("RESULT_COUNT %0d", count));
        return;
      end
      repeat (count) begin
        read_result(word);
        received_words.push_back(word);
        drained++;
      end
      reg_read(RESULT_COUNT, count);
    end
  endtask

  task automatic start_search();
    received_words.delete();
    event_times.delete();
    event_first_index.delete();
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(IRQ_ENABLE, IRQ_RESULT);
    reg_write(CTRL, SEARCH_START);
  endtask

  // Results are read as they arrive. The result interrupt is cleared before the ring is
  // drained, so a result that lands during the drain is either read in it or raises the
  // interrupt again.
  task automatic collect_results(input bit record_events);
    real start_ns;
    real limit_ns;
    real handled_rise;
    logic [31:0] status;
    int first;
    int drained;
    bit finished;

    start_ns = $realtime;
    limit_ns = 40000.0 + 12000.0 * case_windows * case_rounds;
    handled_rise = last_irq_rise;
    finished = 1'b0;
    while (!finished) begin
      wait_for_interrupt(handled_rise, 2000.0);
      first = received_words.size();
      if (last_irq_rise > handled_rise) begin
        handled_rise = last_irq_rise;
        reg_write(IRQ_STATUS, IRQ_RESULT);
        drain_ring(drained);
        if (drained > 0) begin
          event_times.push_back(handled_rise);
          event_first_index.push_back(first);
        end
      end else begin
        drain_ring(drained);
        if (drained > 0 && record_events) begin
          fail($sformatf("%0d results waiting without a result interrupt", drained));
        end
      end

      reg_read(STATUS, status);
      if (!status[SEARCHING]) begin
        drain_ring(drained);
        finished = 1'b1;
      end
      if ($realtime - start_ns > limit_ns) begin
        fail($sformatf("%s: search still running after %0.0f ns", case_name, limit_ns));
        finished = 1'b1;
      end
    end
  endtask

  task automatic check_search_end();
    logic [31:0] status;
    logic [31:0] interrupts;

    wait_status(32'h38, 32'h10, 2000.0, $sformatf("%s search end", case_name), status);
    expect_read(RESULT_COUNT, 32'h0, $sformatf("%s RESULT_COUNT after the search", case_name));
    expect_read(HYPOTHESES, 32'(expected_words.size()), $sformatf("%s HYPOTHESES", case_name));
    expect_read(WINDOW_ADVANCE, 32'(window_advance(case_block)), $sformatf("%s WINDOW_ADVANCE", case_name));
    reg_read(IRQ_STATUS, interrupts);
    expect_true($sformatf("%s: search done not in IRQ_STATUS (0x%0h)", case_name, interrupts), interrupts[0]);
  endtask

  task automatic compare_results();
    int shown;
    int valid_lags;

    shown = 0;
    checks++;
    if (received_words.size() != expected_words.size()) begin
      fail($sformatf("%s: %0d results, expected %0d", case_name, received_words.size(), expected_words.size()));
    end
    foreach (received_words[n]) begin
      if (n < expected_words.size() && received_words[n] !== expected_words[n]) begin
        if (shown < 6) begin
          fail($sformatf("%s result %0d: %s, expected %s", case_name, n, describe(received_words[n]),
                         describe(expected_words[n])));
        end
        shown++;
      end
    end
    if (shown > 6) begin
      fail($sformatf("%s: %0d mismatching results in all", case_name, shown));
    end

    // lags stay below the valid count
    valid_lags = window_advance(case_block);
    foreach (received_words[n]) begin
      if (int'(received_words[n][55:47]) >= valid_lags || int'(received_words[n][46:38]) >= valid_lags) begin
        fail($sformatf("%s result %0d: lag beyond %0d valid lags (%s)", case_name, n, valid_lags,
                       describe(received_words[n])));
        break;
      end
    end
    $display("case %s: %0d results read, %0d differ from the expected words", case_name, received_words.size(),
             shown);
  endtask

  task automatic run_case_step(input string name, input bit record_events, input int gap_every);
    bit loaded;

    load_case_step(name, loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config_step();
    capture_snapshot_step(gap_every);
    start_search();
    finish_search_step(record_events);
  endtask

  task automatic finish_search_step(input bit record_events);
    collect_results(record_events);
    check_search_end();
    compare_results();
  endtask

  // ------------------------------------------------------------------
  // case steps

  // Case steps run in one process, so that their code is built once and not at every
  // call site.
  typedef enum int {STEP_RUN_CASE, STEP_LOAD, STEP_CONFIG, STEP_CAPTURE, STEP_FINISH_SEARCH} step_t;

  bit step_request;
  step_t step_kind;
  string step_case;
  bit step_record;
  int step_gap;
  bit step_loaded;

  initial begin : step_server
    step_request = 1'b0;
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_RUN_CASE: run_case_step(step_case, step_record, step_gap);
        STEP_LOAD: load_case_step(step_case, step_loaded);
        STEP_CONFIG: apply_case_config_step();
        STEP_CAPTURE: capture_snapshot_step(step_gap);
        default: finish_search_step(step_record);
      endcase
      step_request = 1'b0;
    end
  end

  task automatic run_step(input step_t kind, input string name, input bit record_events, input int gap_every);
    step_kind = kind;
    step_case = name;
    step_record = record_events;
    step_gap = gap_every;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic run_case(input string name, input bit record_events, input int gap_every);
    run_step(STEP_RUN_CASE, name, record_events, gap_every);
  endtask

  task automatic load_case(input string name, output bit loaded);
    run_step(STEP_LOAD, name, 1'b0, 0);
    loaded = step_loaded;
  endtask

  task automatic apply_case_config();
    run_step(STEP_CONFIG, "", 1'b0, 0);
  endtask

  task automatic capture_snapshot(input int gap_every);
    run_step(STEP_CAPTURE, "", 1'b0, gap_every);
  endtask

  task automatic finish_search(input bit record_events);
    run_step(STEP_FINISH_SEARCH, "", record_events, 0);
  endtask

  // ------------------------------------------------------------------
  // throughput figures

  // Each result interrupt marks the moment a round's results reach the ring. The interval
  // between two of them, in core cycles, is the interval between two completions of one
  // partition, resolved to one reg_clk period (about four core cycles).
  task automatic measure_intervals(output int hypothesis_cycles, output int window_change_cycles);
    int per_window;
    int cycles;
    bit change;

    hypothesis_cycles = -1;
    window_change_cycles = -1;
    per_window = 4 * case_rounds;
    expect_true($sformatf("%0d result interrupts for %0d rounds", event_times.size(), expected_words.size() / 4),
                event_times.size() == expected_words.size() / 4);
    for (int n = 1; n < event_times.size(); n++) begin
      if (event_first_index[n] - event_first_index[n - 1] != 4) begin
        fail($sformatf("interrupt %0d found %0d results, not one round", n - 1,
                       event_first_index[n] - event_first_index[n - 1]));
        hypothesis_cycles = -1;
        return;
      end
      cycles = int'((event_times[n] - event_times[n - 1]) / CORE_PERIOD_NS);
      change = event_first_index[n] / per_window != event_first_index[n - 1] / per_window;
      $display("round %0d to %0d: %0.1f ns, %0d core cycles%s", n - 1, n, event_times[n] - event_times[n - 1],
               cycles, change ? ", window change" : "");
      if (change && cycles > window_change_cycles) begin
        window_change_cycles = cycles;
      end
      if (!change && cycles > hypothesis_cycles) begin
        hypothesis_cycles = cycles;
      end
    end
    if (hypothesis_cycles < 0 || window_change_cycles < 0) begin
      fail($sformatf("%s gave no interval of each kind", case_name));
      return;
    end
    expect_true($sformatf("%s: %0d cycles between two results inside a window, limit %0d", case_name,
                          hypothesis_cycles, HYPOTHESIS_LIMIT),
                hypothesis_cycles <= HYPOTHESIS_LIMIT);
  endtask

  task automatic report_figures();
    int hypothesis_cycles;
    int window_change_cycles;

    measure_intervals(hypothesis_cycles, window_change_cycles);
    if (hypothesis_cycles < 0 || window_change_cycles < 0) begin
      return;
    end
    $display("FIGURE hypothesis_cycles %0d", hypothesis_cycles);
    $display("FIGURE window_change_cycles %0d", window_change_cycles);
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic run_workload();
    run_case("gps_workload", 1'b1, 0);
    report_figures();
  endtask

  // Every hypothesis reads all 768 words, and the next one's 3,072 beats must be ingested
  // while the engine works, so no interval inside a window may exceed the limit.
  task automatic run_full_snapshot();
    int hypothesis_cycles;
    int window_change_cycles;

    run_case("full_snapshot", 1'b1, 0);
    measure_intervals(hypothesis_cycles, window_change_cycles);
  endtask

  task automatic run_named_cases(input string names[$]);
    foreach (names[n]) begin
      run_case(names[n], 1'b0, 0);
    end
  endtask

  // The aborts of the sweep land before, during and after the window advance that follows
  // the first window's reference at B = 47 (about 1.8 us after search_start). The cases
  // after the sweep show that every abort left the engine clean.
  task automatic run_long_blocks();
    run_case("block_47", 1'b0, 0);
    abort_sweep(1650.0, 2025.0, 75.0);
    run_named_cases('{"block_48", "block_49", "block_64"});
  endtask

  // search_abort at a sweep of delays after search_start, on the loaded case and snapshot
  task automatic abort_sweep(input real first_ns, input real last_ns, input real step_ns);
    logic [31:0] status;
    string what;

    for (real delay = first_ns; delay <= last_ns; delay += step_ns) begin
      what = $sformatf("search_abort %0.0f ns after search_start", delay);
      start_search();
      #(delay);
      reg_write(CTRL, SEARCH_ABORT);
      collect_results(1'b0);
      wait_status(32'h28, 32'h20, 20000.0, what, status);
      expect_true($sformatf("%s left %0d results, not whole rounds of the search", what, received_words.size()),
                  received_words.size() % 4 == 0 && received_words.size() <= expected_words.size());
      foreach (received_words[n]) begin
        if (n < expected_words.size()) begin
          expect_value($sformatf("%s, result %0d", what, n), received_words[n], expected_words[n]);
        end
      end
      expect_read(HYPOTHESES, 32'(received_words.size()), $sformatf("HYPOTHESES after %s", what));
    end
  endtask

  // A slow host lets the ring fill. The search must stall at 256 unread results, and
  // every result must then arrive exactly once and in order.
  task automatic run_ring();
    bit loaded;
    logic [31:0] count;
    logic [31:0] previous;
    logic [31:0] status;
    logic [63:0] word;
    real start_ns;
    int slow_reads;

    load_case("ring_overrun", loaded);
    if (!loaded) begin
      return;
    end
    expect_true($sformatf("ring case has %0d hypotheses, not more than the ring", expected_words.size()),
                expected_words.size() > RING_ENTRIES);
    apply_case_config();
    capture_snapshot(0);
    received_words.delete();
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(CTRL, SEARCH_START);

    // fill without reading
    start_ns = $realtime;
    previous = 0;
    count = 0;
    while (count < RING_ENTRIES && $realtime - start_ns < 12000.0 * (RING_ENTRIES / 4 + 4)) begin
      #4000;
      reg_read(RESULT_COUNT, count);
      expect_true($sformatf("RESULT_COUNT went from %0d to %0d without reads", previous, count),
                  count >= previous && count <= RING_ENTRIES);
      previous = count;
    end
    expect_value("RESULT_COUNT with a full ring", 64'(count), 64'(RING_ENTRIES));

    // held full
    #20000;
    expect_read(RESULT_COUNT, RING_ENTRIES, "RESULT_COUNT held full");
    expect_read(HYPOTHESES, RING_ENTRIES, "HYPOTHESES while the ring is full");
    reg_read(STATUS, status);
    expect_true("search ended with the ring full", status[SEARCHING]);

    // slow reader, then a fast one
    slow_reads = 0;
    start_ns = $realtime;
    while (received_words.size() < expected_words.size() + 4 && $realtime - start_ns < 12000.0 * expected_words.size()) begin
      reg_read(RESULT_COUNT, count);
      if (count > RING_ENTRIES) begin
        fail($sformatf("RESULT_COUNT %0d", count));
        break;
      end
      if (count == 0) begin
        reg_read(STATUS, status);
        if (!status[SEARCHING]) begin
          break;
        end
        #1000;
        continue;
      end
      // The slow reader also holds each request three cycles past its ack, which must
      // not free a second entry.
      request_hold = slow_reads < 40 ? 3 : 0;
      read_result(word);
      request_hold = 0;
      received_words.push_back(word);
      if (slow_reads < 40) begin
        slow_reads++;
        #1600;
      end
    end
    check_search_end();
    compare_results();
  endtask

  // ------------------------------------------------------------------
  // register tasks

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      CAPTURE_WORDS: return 32'h0000_03FF;
      SEARCH_CFG: return 32'h003F_017F;
      B3I_G2: return 32'h0000_1FFF;
      CODE_START_HI: return 32'h0000_0FFF;
      WINDOWS: return 32'h0000_FFFF;
      DOPPLER_ROUNDS: return 32'h0000_00FF;
      IRQ_ENABLE: return 32'h0000_000F;
      PLL_CTRL: return 32'h0000_FFF1;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // value of a search register after apply_case_config
  function automatic logic [31:0] configured(input logic [11:0] address, input logic [31:0] reset_value);
    logic [31:0] value;

    value = reset_value;
    foreach (config_addresses[n]) begin
      if (config_addresses[n] == address) begin
        value = config_values[n];
      end
    end
    return value & field_mask(address);
  endfunction

  function automatic string small_case();
    string name;

    if ($value$plusargs("case=%s", name)) begin
      return name;
    end
    if (case_exists("block_5")) begin
      return "block_5";
    end
    return "gps_workload";
  endfunction

  // ------------------------------------------------------------------
  // resets

  // rst_n in mid-search, then an access in the first reg_clk cycle after it ends
  task automatic reset_core_during_search(input string name);
    bit loaded;
    bit acknowledged;
    logic error;
    logic [31:0] data;
    logic [31:0] status;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config();
    capture_snapshot(0);
    start_search();
    #3000;
    reg_read(STATUS, status);
    expect_true("no search running before rst_n", status[SEARCHING]);

    @(negedge reg_clk);
    rst_n = 1'b0;
    #100;
    expect_error(1'b0, STATUS, 32'h0, "STATUS read during rst_n");
    expect_error(1'b1, IRQ_ENABLE, 32'hF, "IRQ_ENABLE write during rst_n");
    expect_error(1'b0, PLL_CTRL, 32'h0, "PLL_CTRL read during rst_n");
    expect_read(ID, ID_VALUE, "ID during rst_n");
    reg_read(PLL_STATUS, data);
    expect_true("core_ready during rst_n", data[1] == 1'b0);

    @(posedge reg_clk);
    #0.5;
    rst_n = 1'b1;
    reg_access(1'b1, IRQ_ENABLE, 32'h3, data, error, acknowledged);
    expect_true("core write in the first cycle after rst_n: no reg_err", acknowledged && error === 1'b1);
    wait_core_ready(20000.0);
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write in the first cycle after rst_n");

    // search gone, registers at reset values
    expect_read(STATUS, 32'h0, "STATUS after rst_n in mid-search");
    expect_read(RESULT_COUNT, 32'h0, "RESULT_COUNT after rst_n");
    expect_read(HYPOTHESES, 32'h0, "HYPOTHESES after rst_n");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
    expect_read(CAPTURE_WORDS, 32'd768, "CAPTURE_WORDS after rst_n");
    expect_read(PLL_CTRL, PLL_DEFAULT, "PLL_CTRL after rst_n");
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // fe_rst_n in mid-capture, with a sample offered in the first fe_clk cycle after it
  task automatic reset_capture_during_capture(input string name);
    bit loaded;
    logic [31:0] status;
    logic [31:0] interrupts;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config();
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(CTRL, CAPTURE_START);
    repeat (case_samples.size() / 2) begin
      @(negedge fe_clk);
      fe_valid = 1'b1;
      fe_i = 2'($urandom_range(3));
      fe_q = 2'($urandom_range(3));
    end
    fe_rst_n = 1'b0;
    repeat (3) begin
      @(negedge fe_clk);
      fe_i = 2'($urandom_range(3));
      fe_q = 2'($urandom_range(3));
    end
    @(posedge fe_clk);
    #1;
    fe_rst_n = 1'b1;
    drive_random_samples(20);

    wait_status(32'h7, 32'h4, 5000.0, "capture ended by fe_rst_n", status);
    reg_read(IRQ_STATUS, interrupts);
    expect_true($sformatf("capture lost not in IRQ_STATUS (0x%0h)", interrupts),
                interrupts[2] == 1'b1 && interrupts[1] == 1'b0);

    // a clean capture and search after it
    capture_snapshot(0);
    start_search();
    finish_search(1'b0);
  endtask

  // capture_start while fe_rst_n is low. The core answered the clear request before the
  // capture began, so the capture must run on and hold exactly the samples offered after the
  // handshake. Samples offered during the reset must be dropped.
  task automatic start_capture_during_capture_reset(input string name);
    bit loaded;
    logic [31:0] status;
    logic [31:0] interrupts;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config();
    @(negedge fe_clk);
    fe_rst_n = 1'b0;
    drive_random_samples(40);
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(CTRL, CAPTURE_START);
    drive_random_samples(40);
    reg_read(STATUS, status);
    expect_value("STATUS after capture_start during fe_rst_n", 64'(status & 32'h7), 64'h1);

    @(posedge fe_clk);
    #1;
    fe_rst_n = 1'b1;
    repeat (20) @(negedge fe_clk);
    drive_samples(0);
    wait_status(32'h7, 32'h2, 5000.0, "capture started during fe_rst_n", status);
    reg_read(IRQ_STATUS, interrupts);
    expect_true($sformatf("capture started during fe_rst_n: IRQ_STATUS 0x%0h", interrupts),
                interrupts[1] == 1'b1 && interrupts[2] == 1'b0);
    start_search();
    finish_search(1'b0);
  endtask

  // A 40 ns rst_n pulse just after an fe_clk edge in mid-capture, shorter than one
  // fe_clk period, while samples keep coming.
  task automatic pulse_core_reset_during_capture(input string name);
    bit loaded;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config();
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(CTRL, CAPTURE_START);
    fe_period_ns = FE_PERIOD_NS;
    fork
      drive_random_samples(60);
      begin
        repeat (20) @(posedge fe_clk);
        #1;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
      end
    join
    fe_period_ns = FAST_FE_PERIOD_NS;
    wait_core_ready(20000.0);
    expect_read(STATUS, 32'h0, "STATUS after a 40 ns rst_n pulse in mid-capture");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after a 40 ns rst_n pulse");
    expect_read(CAPTURE_WORDS, 32'd768, "CAPTURE_WORDS after a 40 ns rst_n pulse");

    // no stale samples in the next capture
    apply_case_config();
    capture_snapshot(0);
    start_search();
    finish_search(1'b0);
  endtask

  // reg_rst_n in mid-access while a search runs. A request raised during the reset and
  // held must complete after it, and the search must not notice.
  task automatic reset_register_port_during_access(input string name);
    bit loaded;
    bit acknowledged;
    logic error;
    logic [31:0] data;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config();
    capture_snapshot(0);
    start_search();
    #1000;

    fork
      reg_access(1'b1, IRQ_ENABLE, 32'hF, data, error, acknowledged);
      begin
        repeat (3) @(posedge reg_clk);
        #0.5;
        reg_rst_n = 1'b0;
        access_abandon = 1'b1;
      end
    join
    access_abandon = 1'b0;

    fork
      reg_access(1'b1, IRQ_ENABLE, IRQ_RESULT | IRQ_SEARCH_DONE, data, error, acknowledged);
      begin
        repeat (4) @(posedge reg_clk);
        expect_true("reg_ack while reg_rst_n is low", reg_ack !== 1'b1);
        #0.5;
        reg_rst_n = 1'b1;
      end
    join
    expect_true("write across the end of reg_rst_n not accepted", acknowledged && !error);
    expect_read(IRQ_ENABLE, IRQ_RESULT | IRQ_SEARCH_DONE, "IRQ_ENABLE after reg_rst_n");

    finish_search(1'b0);
  endtask

  task automatic run_resets();
    string name;

    name = small_case();
    check_reset_values();
    reset_core_during_search(name);
    reset_capture_during_capture(name);
    start_capture_during_capture_reset(name);
    pulse_core_reset_during_capture(name);
    reset_register_port_during_access(name);
  endtask

  // ------------------------------------------------------------------
  // PLL control

  // A new divider must reach the PLL, which then drops lock to settle again.
  task automatic expect_relock(input string what);
    logic [31:0] pll_status;

    reg_read(PLL_STATUS, pll_status);
    expect_true($sformatf("%s: lock did not drop", what), pll_status[0] == 1'b0);
    wait_core_ready(10000.0);
  endtask

  task automatic write_pll_after_short_reset(input int edges, input logic [31:0] first, input logic [31:0] second);
    bit acknowledged;
    logic error;
    logic [31:0] data;

    fork
      reg_access(1'b1, PLL_CTRL, first, data, error, acknowledged);
      begin
        @(posedge reg_req);
        repeat (edges) @(posedge ref_clk);
        #1;
        reg_rst_n = 1'b0;
        access_abandon = 1'b1;
        #8;
        reg_rst_n = 1'b1;
      end
    join
    access_abandon = 1'b0;

    reg_access(1'b1, PLL_CTRL, second, data, error, acknowledged);
    expect_true($sformatf("write 0x%0h after an 8 ns reg_rst_n pulse: reg_err", second), acknowledged && !error);
    expect_read(PLL_CTRL, second, $sformatf("PLL_CTRL after an 8 ns reg_rst_n pulse %0d ref_clk edges into a write",
                                            edges));
    wait_core_ready(10000.0);
  endtask

  task automatic run_pll();
    logic [31:0] settings[$];
    logic [31:0] data;
    logic error;
    bit acknowledged;

    expect_read(PLL_CTRL, PLL_DEFAULT, "PLL_CTRL after reset");

    // write, read back, relock
    settings = '{32'h5021, 32'h2811, 32'h4A21, 32'h5521};
    foreach (settings[n]) begin
      reg_write(PLL_CTRL, settings[n]);
      expect_read(PLL_CTRL, settings[n], "PLL_CTRL read back");
      expect_relock($sformatf("PLL_CTRL 0x%0h", settings[n]));
    end
    reg_write(PLL_CTRL, 32'hFFFF_502F);
    expect_read(PLL_CTRL, 32'h5021, "PLL_CTRL with unmapped bits written");
    wait_core_ready(10000.0);

    // back to back
    reg_write(PLL_CTRL, 32'h2811);
    reg_write(PLL_CTRL, 32'h5A21);
    reg_write(PLL_CTRL, 32'h5521);
    expect_read(PLL_CTRL, PLL_DEFAULT, "PLL_CTRL after back-to-back writes");
    wait_core_ready(10000.0);
    reg_write(PLL_CTRL, 32'h5021);
    expect_read(PLL_CTRL, 32'h5021, "PLL_CTRL back to back, first");
    reg_write(PLL_CTRL, 32'h4A21);
    expect_read(PLL_CTRL, 32'h4A21, "PLL_CTRL back to back, second");
    wait_core_ready(10000.0);

    // writes during rst_n and in the first cycle after it
    @(negedge reg_clk);
    rst_n = 1'b0;
    #100;
    expect_error(1'b1, PLL_CTRL, 32'h5A21, "PLL_CTRL write during rst_n");
    expect_error(1'b0, PLL_CTRL, 32'h0, "PLL_CTRL read during rst_n");
    @(posedge reg_clk);
    #0.5;
    rst_n = 1'b1;
    reg_access(1'b1, PLL_CTRL, 32'h5021, data, error, acknowledged);
    expect_true("PLL_CTRL write in the first cycle after rst_n: no reg_err", acknowledged && error === 1'b1);
    wait_core_ready(20000.0);
    expect_read(PLL_CTRL, PLL_DEFAULT, "PLL_CTRL after a write in the first cycle after rst_n");

    // rst_n restores the default
    reg_write(PLL_CTRL, 32'h4A21);
    wait_core_ready(10000.0);
    #50;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    wait_core_ready(20000.0);
    expect_read(PLL_CTRL, PLL_DEFAULT, "PLL_CTRL after rst_n");

    // 8 ns reg_rst_n pulses just after a ref_clk edge, each followed at once by a write
    write_pll_after_short_reset(1, 32'h5021, 32'h4A21);
    write_pll_after_short_reset(2, 32'h5A21, 32'h5021);
    write_pll_after_short_reset(3, 32'h2811, 32'h5521);
    write_pll_after_short_reset(5, 32'h4A21, 32'h5A21);
    reg_write(PLL_CTRL, PLL_DEFAULT);
    wait_core_ready(10000.0);
    expect_read(PLL_STATUS, 32'h3, "PLL_STATUS at the end");
  endtask

  // ------------------------------------------------------------------
  // register port reset during a PLL_CTRL access

  // reg_req rises up to lead_ns before a ref_clk edge, so that the reference side takes the
  // request on that edge, and reg_rst_n falls delay_ns after it. The cut access may still
  // complete on the reference side, but only with its own fields. It is a read or a write of
  // the value already held, so PLL_CTRL and lock must not move, and the core write that follows
  // at once must change its own register alone.
  task automatic cut_pll_access(input logic write, input real lead_ns, input real delay_ns, input real width_ns,
                                input logic [11:0] address, input logic [31:0] previous, input logic [31:0] value);
    bit acknowledged;
    logic error;
    logic [31:0] data;
    logic [31:0] pll_control;
    real request_ns;
    real edge_ns;
    string kind;
    string what;

    kind = "read";
    if (write) begin
      kind = "write";
    end
    reg_write(address, previous);
    wait_core_ready(10000.0);

    // A request within about three ref_clk periods of the reference bridge's last acknowledge
    // waits for the bridge, so the cut access starts four periods on.
    repeat (4) @(posedge ref_clk);
    #(ref_period_ns - lead_ns);
    fork
      reg_access(write, PLL_CTRL, PLL_DEFAULT, data, error, acknowledged);
      begin
        @(posedge reg_req);
        request_ns = $realtime;
        @(posedge ref_clk);
        edge_ns = $realtime;
        #(delay_ns);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        access_abandon = 1'b1;
        #(width_ns);
        reg_rst_n = 1'b1;
      end
    join
    access_abandon = 1'b0;
    what = $sformatf("PLL_CTRL %s raised %0.1f ns before a ref_clk edge, reg_rst_n %0.1f ns after it for %0.1f ns",
                     kind, edge_ns - request_ns, delay_ns, width_ns);
    expect_true($sformatf("%s: reg_req not 4 to 16 ns before the edge", what),
                edge_ns - request_ns >= 4.0 && edge_ns - request_ns <= 16.0);
    expect_true($sformatf("%s: the cut access was acknowledged", what), !acknowledged);

    // first access after the reset
    reg_access(1'b1, address, value, data, error, acknowledged);
    expect_true($sformatf("%s: write of 0x%08h to 0x%03h after the reset not accepted", what, value, address),
                acknowledged && error === 1'b0);
    repeat (40) @(negedge reg_clk);

    reg_read(PLL_CTRL, pll_control);
    expect_value($sformatf("%s: PLL_CTRL", what), 64'(pll_control), 64'(PLL_DEFAULT));
    expect_read(PLL_STATUS, 32'h3, $sformatf("%s: PLL_STATUS", what));
    expect_read(address, value, $sformatf("%s: register 0x%03h", what, address));
    if (pll_control !== PLL_DEFAULT) begin
      reg_write(PLL_CTRL, PLL_DEFAULT);
    end
    wait_core_ready(10000.0);
  endtask

  // A SEARCH_CFG value whose low bits would give the PLL enable with both dividers zero comes
  // last, because the PLL model reports that setting as an error.
  task automatic run_pll_port_reset();
    real delays[$];
    real widths[$];

    delays = '{0.5, 6.0, 12.0, 18.0, 24.0};
    widths = '{8.3, 9.6, 11.0};
    expect_read(PLL_CTRL, PLL_DEFAULT, "PLL_CTRL after reset");
    for (int write = 0; write < 2; write++) begin
      foreach (delays[n]) begin
        cut_pll_access(1'(write), 10.0, delays[n], widths[n % 3], DOPPLER_FIRST, 32'h0, 32'h0000_4021);
        cut_pll_access(1'(write), 14.0, delays[n], widths[(n + 1) % 3], DOPPLER_FIRST, 32'h0, 32'h0000_4021);
      end
    end
    cut_pll_access(1'b0, 10.0, 12.0, 9.6, SEARCH_CFG, SEARCH_CFG_RESET, 32'h0019_0001);
    cut_pll_access(1'b1, 14.0, 6.0, 11.0, SEARCH_CFG, SEARCH_CFG_RESET, 32'h0019_0001);
    reg_write(SEARCH_CFG, SEARCH_CFG_RESET);
    expect_read(PLL_STATUS, 32'h3, "PLL_STATUS at the end");
  endtask

  // ------------------------------------------------------------------
  // test mode

  // With test_mode high the core runs from ref_clk and takes its reset straight from rst_n,
  // so it must stay out of reset and reachable after the PLL is disabled. Only register
  // accesses are checked, because test_mode also opens every clock gate.
  task automatic run_test_mode();
    logic [31:0] pll_status;

    expect_read(STATUS, 32'h0, "STATUS in test mode");
    reg_write(CAPTURE_WORDS, 32'd100);
    reg_write(IRQ_ENABLE, 32'h5);

    reg_write(PLL_CTRL, PLL_DEFAULT & ~32'h1);
    expect_read(PLL_CTRL, PLL_DEFAULT & ~32'h1, "PLL_CTRL with the PLL disabled");
    #2000;
    reg_read(PLL_STATUS, pll_status);
    expect_value("PLL_STATUS in test mode with the PLL disabled", 64'(pll_status), 64'h2);

    expect_read(CAPTURE_WORDS, 32'd100, "CAPTURE_WORDS after the PLL was disabled in test mode");
    expect_read(IRQ_ENABLE, 32'h5, "IRQ_ENABLE after the PLL was disabled in test mode");
    reg_write(IRQ_ENABLE, 32'hA);
    expect_read(IRQ_ENABLE, 32'hA, "IRQ_ENABLE written with the PLL disabled in test mode");
    expect_read(STATUS, 32'h0, "STATUS with the PLL disabled in test mode");
    expect_true("irq high in test mode", irq === 1'b0);
  endtask

  // ------------------------------------------------------------------
  // conflicts and address decoding

  task automatic check_register_fields();
    logic [11:0] addresses[$];
    logic [31:0] patterns[$];
    logic [31:0] data;

    addresses = '{CAPTURE_WORDS, SEARCH_CFG, SEARCH_CFG, B3I_G2, CODE_START_LO, CODE_START_HI, WINDOWS,
                  DOPPLER_FIRST, DOPPLER_SPACING, DOPPLER_ROUNDS, IRQ_ENABLE};
    patterns = '{32'h0000_0155, 32'h0025_0025, 32'h0000_0140, 32'hFFFF_F555, 32'hA5A5_5A5A, 32'hFFFF_FABC,
                 32'h0000_1234, 32'h8000_0001, 32'h7FFF_FFFE, 32'h0000_0081, 32'hFFFF_FFFA};
    foreach (addresses[n]) begin
      reg_write(addresses[n], patterns[n]);
      expect_read(addresses[n], patterns[n] & field_mask(addresses[n]),
                  $sformatf("register 0x%03h read back", addresses[n]));
    end
    reg_write(IRQ_ENABLE, 32'h0);
    config_addresses.delete();
    config_values.delete();
    apply_case_config();

    // values out of range
    addresses = '{CAPTURE_WORDS, CAPTURE_WORDS, SEARCH_CFG, SEARCH_CFG, SEARCH_CFG, SEARCH_CFG, WINDOWS,
                  DOPPLER_ROUNDS, CTRL, CTRL};
    patterns = '{32'h0, 32'd769, 32'h0001_0000, 32'h0001_0041, 32'h0000_0010, 32'h0026_0010, 32'h0, 32'h0,
                 32'h3, 32'h6};
    foreach (addresses[n]) begin
      expect_error(1'b1, addresses[n], patterns[n], $sformatf("write of 0x%0h to 0x%03h", patterns[n],
                                                              addresses[n]));
    end
    expect_read(CAPTURE_WORDS, 32'd768, "CAPTURE_WORDS after refused writes");
    expect_read(SEARCH_CFG, SEARCH_CFG_RESET, "SEARCH_CFG after refused writes");
    expect_read(WINDOWS, 32'h1, "WINDOWS after refused writes");
    expect_read(DOPPLER_ROUNDS, 32'h1, "DOPPLER_ROUNDS after refused writes");
    expect_read(STATUS, 32'h0, "STATUS after CTRL writes with two bits");
    reg_write(SEARCH_CFG, 32'h0000_0110);
    expect_read(SEARCH_CFG, 32'h0000_0110, "SEARCH_CFG for B3I with prn 0");
    reg_write(SEARCH_CFG, SEARCH_CFG_RESET);
    reg_write(CTRL, 32'h0);

    // WINDOW_ADVANCE follows the block size
    for (int block = 1; block <= 64; block++) begin
      reg_write(SEARCH_CFG, (SEARCH_CFG_RESET & ~32'h7F) | 32'(block));
      expect_read(WINDOW_ADVANCE, 32'(window_advance(block)), $sformatf("WINDOW_ADVANCE for B = %0d", block));
    end
    reg_write(SEARCH_CFG, SEARCH_CFG_RESET);

    // read-only registers
    addresses = '{ID, PLL_STATUS, STATUS, RESULT_COUNT, RESULT_LO, RESULT_HI, HYPOTHESES, WINDOW_ADVANCE};
    foreach (addresses[n]) begin
      expect_error(1'b1, addresses[n], 32'hFFFF_FFFF, $sformatf("write to read-only 0x%03h", addresses[n]));
    end
    expect_read(ID, ID_VALUE, "ID after a write");
    expect_read(STATUS, 32'h0, "STATUS after a write");
    expect_read(RESULT_COUNT, 32'h0, "RESULT_COUNT after a write");
    expect_read(HYPOTHESES, 32'h0, "HYPOTHESES after a write");
    expect_read(WINDOW_ADVANCE, 32'd512, "WINDOW_ADVANCE after a write");

    // unmapped addresses
    addresses = '{12'h00C, 12'h058, 12'h05C, 12'h100, 12'h800, 12'hFFC};
    foreach (addresses[n]) begin
      expect_error(1'b0, addresses[n], 32'h0, $sformatf("read of unmapped 0x%03h", addresses[n]));
      expect_error(1'b1, addresses[n], 32'hFFFF_FFFF, $sformatf("write to unmapped 0x%03h", addresses[n]));
    end
    expect_read(12'h003, ID_VALUE, "ID at byte address 0x003");
    expect_read(12'h01E, SEARCH_CFG_RESET, "SEARCH_CFG at byte address 0x01E");

    // empty ring and idle abort
    expect_read(RESULT_HI, 32'h0, "RESULT_HI with an empty ring");
    expect_read(RESULT_LO, 32'h0, "RESULT_LO with an empty ring");
    expect_read(RESULT_COUNT, 32'h0, "RESULT_COUNT after RESULT_HI on an empty ring");
    reg_write(CTRL, SEARCH_ABORT);
    expect_read(STATUS, 32'h0, "STATUS after search_abort when idle");
    expect_read(CTRL, 32'h0, "CTRL read");
  endtask

  // A search may start one sample below the code period but not at it. The accepted
  // starts run on whatever the snapshot holds, so they are aborted and their results dropped.
  task automatic check_code_period();
    logic [31:0] configs[$];
    logic [63:0] periods[$];
    logic [31:0] status;
    int drained;

    configs = '{SEARCH_CFG_RESET, 32'h0000_0110};
    periods = '{GPS_CODE_SAMPLES, B3I_CODE_SAMPLES};
    foreach (configs[n]) begin
      reg_write(SEARCH_CFG, configs[n]);
      reg_write(CODE_START_LO, periods[n][31:0]);
      reg_write(CODE_START_HI, periods[n][63:32]);
      expect_error(1'b1, CTRL, SEARCH_START, $sformatf("search_start with CODE_START at the code period %0d",
                                                       periods[n]));
      reg_read(STATUS, status);
      expect_true("search running after a search_start at the code period", !status[SEARCHING]);

      reg_write(CODE_START_LO, 32'(periods[n] - 1));
      reg_write(CODE_START_HI, 32'((periods[n] - 1) >> 32));
      reg_write(CTRL, SEARCH_START);
      reg_write(CTRL, SEARCH_ABORT);
      wait_status(32'h28, 32'h20, 20000.0, $sformatf("search_start one sample below the code period %0d",
                                                     periods[n]), status);
      drain_ring(drained);
    end
    received_words.delete();
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(SEARCH_CFG, SEARCH_CFG_RESET);
    reg_write(CODE_START_LO, 32'h0);
    reg_write(CODE_START_HI, 32'h0);
  endtask

  task automatic run_conflicts();
    bit loaded;
    logic [31:0] status;
    logic [31:0] interrupts;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    logic [31:0] resets[$];
    int complete;

    check_reset_values();
    check_register_fields();

    load_case("gps_workload", loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config();

    // commands during a capture
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(CTRL, CAPTURE_START);
    fork
      drive_samples(0);
      begin
        #500;
        expect_error(1'b1, CTRL, SEARCH_START, "search_start during a capture");
        expect_error(1'b1, CTRL, CAPTURE_START, "capture_start during a capture");
        expect_error(1'b1, CAPTURE_WORDS, 32'd5, "CAPTURE_WORDS write during a capture");
        reg_read(STATUS, status);
        expect_value("STATUS during a capture", 64'(status & 32'h3F), 64'h1);
      end
    join
    wait_status(32'h7, 32'h2, 10000.0, "capture with conflicting commands", status);
    expect_read(CAPTURE_WORDS, configured(CAPTURE_WORDS, 32'd768), "CAPTURE_WORDS after a refused write");

    // commands and configuration writes during a search
    start_search();
    expect_error(1'b1, CTRL, CAPTURE_START, "capture_start during a search");
    expect_error(1'b1, CTRL, SEARCH_START, "search_start during a search");
    addresses = '{SEARCH_CFG, B3I_G2, CODE_START_LO, CODE_START_HI, WINDOWS, DOPPLER_FIRST, DOPPLER_SPACING,
                  DOPPLER_ROUNDS};
    values = '{32'h0001_0125, 32'h0000_0AAA, 32'h0000_1234, 32'h0000_0001, 32'h0000_0007, 32'h0100_0000,
               32'h0010_0000, 32'h0000_0003};
    resets = '{SEARCH_CFG_RESET, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h1};
    foreach (addresses[n]) begin
      expect_error(1'b1, addresses[n], values[n], $sformatf("write to 0x%03h during a search", addresses[n]));
    end
    reg_read(STATUS, status);
    expect_value("STATUS during a search", 64'(status & 32'h09), 64'h8);
    foreach (addresses[n]) begin
      expect_read(addresses[n], configured(addresses[n], resets[n]),
                  $sformatf("0x%03h after a refused write", addresses[n]));
    end
    finish_search(1'b0);

    // write-one-to-clear and the interrupt level
    reg_write(IRQ_ENABLE, IRQ_SEARCH_DONE);
    repeat (20) @(negedge reg_clk);
    expect_true("irq low with search done enabled", irq === 1'b1);
    reg_write(IRQ_STATUS, 32'h0);
    reg_read(IRQ_STATUS, interrupts);
    expect_true("IRQ_STATUS write of zero cleared a bit", interrupts[0]);
    reg_write(IRQ_STATUS, IRQ_SEARCH_DONE);
    reg_read(IRQ_STATUS, interrupts);
    expect_true("IRQ_STATUS search done not cleared", !interrupts[0]);
    repeat (20) @(negedge reg_clk);
    expect_true("irq high after the clear", irq === 1'b0);

    // abort after the first round
    complete = expected_words.size();
    start_search();
    wait_for_interrupt(last_irq_rise, 12000.0 * 2 + 20000.0);
    reg_write(CTRL, SEARCH_ABORT);
    collect_results(1'b0);
    wait_status(32'h28, 32'h20, 20000.0, "search_abort", status);
    expect_true($sformatf("abort left %0d results, expected whole rounds and fewer than %0d", received_words.size(),
                          complete),
                received_words.size() % 4 == 0 && received_words.size() > 0 && received_words.size() < complete);
    foreach (received_words[n]) begin
      if (n < complete) begin
        expect_value($sformatf("aborted search result %0d", n), received_words[n], expected_words[n]);
      end
    end
    expect_read(HYPOTHESES, 32'(received_words.size()), "HYPOTHESES after search_abort");
    expect_read(RESULT_COUNT, 32'h0, "RESULT_COUNT after search_abort");

    // a full search after the abort
    start_search();
    finish_search(1'b0);

    abort_with_reference_waiting();
    check_code_period();
  endtask

  // An abort in mid-window, while the next window's reference is folded and waiting, must
  // drain that reference, so the next search starts from a clean fold.
  task automatic abort_with_reference_waiting();
    bit loaded;
    logic [31:0] status;
    int complete;

    load_case("ring_overrun", loaded);
    if (!loaded) begin
      return;
    end
    apply_case_config();
    capture_snapshot(0);
    complete = expected_words.size();
    start_search();
    wait_for_interrupt(last_irq_rise, 20000.0);
    #3000;
    reg_write(CTRL, SEARCH_ABORT);
    collect_results(1'b0);
    wait_status(32'h28, 32'h20, 20000.0, "search_abort in mid-window", status);
    expect_true($sformatf("abort in mid-window left %0d results, expected whole rounds of window 0",
                          received_words.size()),
                received_words.size() % 4 == 0 && received_words.size() > 0 && received_words.size() < complete / 2);
    foreach (received_words[n]) begin
      if (n < complete) begin
        expect_value($sformatf("result %0d before the abort in mid-window", n), received_words[n],
                     expected_words[n]);
      end
    end
    expect_read(HYPOTHESES, 32'(received_words.size()), "HYPOTHESES after an abort in mid-window");

    run_case("block_1", 1'b0, 0);
  endtask

  // ------------------------------------------------------------------
  // STATUS at the end of a search

  // A B3I seek jumps eight chips, 16 code samples, a cycle and is on this search's critical
  // path, so each END_CODE_STEP of CODE_START ends the search one core cycle later.
  localparam int END_CODE_FIRST = 5600;
  localparam int END_CODE_STEP = 16;
  localparam int END_POLL_CYCLES = 16;
  localparam int END_ROUNDS = 6;
  localparam logic [31:0] STATUS_SEARCHING = 32'h0A;
  localparam logic [31:0] STATUS_SEARCH_DONE = 32'h12;

  int end_searches;

  function automatic int end_code_start(input int index);
    return END_CODE_FIRST + END_CODE_STEP * index;
  endfunction

  function automatic void check_search_status(input logic [31:0] status, input string what);
    expect_true($sformatf("%s: STATUS 0x%02h, expected 0x%02h or 0x%02h", what, status, STATUS_SEARCHING,
                          STATUS_SEARCH_DONE),
                status === STATUS_SEARCHING || status === STATUS_SEARCH_DONE);
  endfunction

  // The idle time before search_start grows by one reg_clk cycle from one search to the next,
  // up to three, which moves the phase of the core clock at the start by a quarter cycle each
  // time.
  task automatic start_end_search(input int index, output real request_ns);
    reg_write(CODE_START_LO, 32'(end_code_start(index)));
    repeat (8 + end_searches % 4) @(negedge reg_clk);
    fork
      reg_write(CTRL, SEARCH_START);
      begin
        @(posedge reg_req);
        request_ns = $realtime;
      end
    join
    end_searches++;
  endtask

  // STATUS read with reg_req raised exactly cycles reg_clk periods after request_ns
  task automatic read_status_at(input real request_ns, input int cycles, input string what,
                                output logic [31:0] status);
    real due_ns;
    real raised_ns;

    due_ns = request_ns + cycles * REG_PERIOD_NS;
    if ($realtime < due_ns - REG_PERIOD_NS) begin
      #(due_ns - REG_PERIOD_NS / 4.0 - $realtime);
    end
    fork
      reg_read(STATUS, status);
      begin
        @(posedge reg_req);
        raised_ns = $realtime;
      end
    join
    expect_true($sformatf("%s: read raised %0.1f ns after search_start, not %0.1f ns", what, raised_ns - request_ns,
                          due_ns - request_ns),
                raised_ns - due_ns < 0.01 && due_ns - raised_ns < 0.01);
    check_search_status(status, what);
  endtask

  task automatic finish_end_search(input string what);
    logic [31:0] status;
    real start_ns;

    start_ns = $realtime;
    do begin
      reg_read(STATUS, status);
      check_search_status(status, what);
    end while (status !== STATUS_SEARCH_DONE && $realtime - start_ns < 20000.0);
    expect_true($sformatf("%s: no search_done within 20 us", what), status === STATUS_SEARCH_DONE);
  endtask

  // One search with one STATUS read cycles reg_clk periods after search_start. running is set
  // when that read found the search still running.
  task automatic search_with_read(input int index, input int cycles, output bit running);
    logic [31:0] status;
    real request_ns;
    string what;

    what = $sformatf("CODE_START %0d, STATUS read %0d reg_clk cycles after search_start", end_code_start(index),
                     cycles);
    start_end_search(index, request_ns);
    read_status_at(request_ns, cycles, what, status);
    running = status[SEARCHING];
    finish_end_search(what);
  endtask

  // STATUS must show searching or search_done in every core cycle after search_start, the
  // cycle in which searching falls included. A read is taken in a single core cycle, which the
  // phase of the core clock at search_start moves by up to one cycle, so the end is met in
  // three steps. Polling gives a read offset past the end, bisection over CODE_START gives the
  // code start whose end lies within a core cycle of that read, and the three code starts
  // around it are searched again END_ROUNDS times.
  task automatic run_search_end();
    logic [31:0] status;
    real request_ns;
    int cycles;
    int low;
    int high;
    int middle;
    bit running;
    bit high_seen;

    reg_write(CAPTURE_WORDS, 32'd16);
    reg_write(IRQ_STATUS, IRQ_ALL);
    reg_write(CTRL, CAPTURE_START);
    drive_random_samples(16 * 64);
    wait_status(32'h3F, 32'h2, 10000.0, "capture of 16 words", status);
    reg_write(SEARCH_CFG, 32'h001E_0101);
    reg_write(B3I_G2, 32'h0000_0E08);
    reg_write(WINDOWS, 32'h1);
    reg_write(DOPPLER_ROUNDS, 32'h1);
    reg_write(DOPPLER_FIRST, 32'h9D7F_8D31);
    reg_write(DOPPLER_SPACING, 32'hFFE2_AACD);
    end_searches = 0;

    // read offset past the end
    start_end_search(1, request_ns);
    cycles = 0;
    do begin
      cycles += END_POLL_CYCLES;
      read_status_at(request_ns, cycles, "STATUS polled during a search", status);
    end while (status[SEARCHING] && cycles < 5000);
    finish_end_search("STATUS polled during a search");

    // code start whose end meets the read
    low = 1;
    high = low + int'(END_POLL_CYCLES * REG_PERIOD_NS / CORE_PERIOD_NS) + 3;
    high_seen = 1'b0;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      search_with_read(middle, cycles, running);
      if (running) begin
        high = middle;
        high_seen = 1'b1;
      end else begin
        low = middle;
      end
    end
    if (!high_seen) begin
      search_with_read(high, cycles, running);
      expect_true($sformatf("search with CODE_START %0d ended before a read %0d reg_clk cycles after its start",
                            end_code_start(high), cycles), running);
    end

    // every phase of the end
    for (int round = 0; round < END_ROUNDS; round++) begin
      for (int index = low - 1; index <= low + 1; index++) begin
        search_with_read(index, cycles, running);
      end
    end
    $display("search_end: %0d searches, STATUS read %0d reg_clk cycles after search_start, end met at CODE_START %0d",
             end_searches, cycles, end_code_start(low));
    expect_read(RESULT_COUNT, 32'(4 * end_searches), "RESULT_COUNT after the searches");
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    failures = 0;
    checks = 0;
    run_started = 1'b0;
    run_finished = 1'b0;
    access_busy = 1'b0;
    access_abandon = 1'b0;
    request_hold = 0;
    quiet_cycles = 0;
    reset_low_cycles = 0;
    last_irq_rise = 0.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    // The reference period is fixed at 40 ns. The +period_ns argument is the first clock of the
    // level under test, which at the partition is the 0.941 ns core clock made by the PLL.
    ref_period_ns = REF_PERIOD_NS;
    fe_period_ns = FAST_FE_PERIOD_NS;
    if (test_name == "workload") begin
      fe_period_ns = FE_PERIOD_NS;
    end
    watchdog_ns = 2.0e6;
    $display("run %s: ref_clk %0.3f ns, fe_clk %0.3f ns, reg_clk %0.3f ns", test_name, ref_period_ns, fe_period_ns,
             REG_PERIOD_NS);

    fork
      run_reference_clock();
      run_frontend_clock();
      run_register_clock();
    join_none
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    power_up();
    if (!(test_name inside {"workload", "b3i", "blocks", "long_blocks", "full_snapshot", "ring", "week_end",
                            "strong", "resets", "pll", "conflicts", "test_mode"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_started = 1'b1;
    wait (run_finished);
    finish_run();
  end

  // Every run is a process of its own to keep the generated code of each one small.
  initial begin : workload_run
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : case_runs
    wait (run_started);
    if (test_name inside {"b3i", "blocks", "long_blocks", "full_snapshot", "week_end", "strong"}) begin
      case (test_name)
        "b3i": run_case("b3i", 1'b0, 7);
        "blocks": run_named_cases('{"block_1", "block_3", "block_5"});
        "long_blocks": run_long_blocks();
        "full_snapshot": run_full_snapshot();
        "week_end": run_named_cases('{"week_end", "week_start", "x1b_hold", "epoch_end", "x2_hold"});
        default: run_named_cases('{"strong_signal", "halving_bound"});
      endcase
      run_finished = 1'b1;
    end
  end

  initial begin : ring_run
    wait (run_started);
    if (test_name == "ring") begin
      run_ring();
      run_finished = 1'b1;
    end
  end

  initial begin : reset_run
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1'b1;
    end
  end

  initial begin : pll_run
    wait (run_started);
    if (test_name == "pll") begin
      run_pll();
      power_up();
      run_pll_port_reset();
      run_finished = 1'b1;
    end
  end

  initial begin : test_mode_run
    wait (run_started);
    if (test_name == "test_mode") begin
      run_test_mode();
      run_finished = 1'b1;
    end
  end

  initial begin : conflict_run
    wait (run_started);
    if (test_name == "conflicts") begin
      run_conflicts();
      power_up();
      run_search_end();
      run_finished = 1'b1;
    end
  end

endmodule
