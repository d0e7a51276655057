// Partition bench: commands and beats straight on the ports of acq_corr
module acq_corr_tb;

  // A hypothesis runs 5,557 cycles from its start and gives its result ten cycles later.
  // Set R is released 2,899 cycles after the start.
  localparam int HYPOTHESIS_CYCLES = 5557;
  localparam int RESULT_DELAY = 10;
  localparam int RELEASE_CYCLES = 2899;
  localparam int STATUS_LAG = 4;
  localparam int QUIET = STATUS_LAG + 2;
  localparam int MAX_COMMANDS = 32;
  localparam int MAX_WINDOWS = 8;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [3:0] ALIGNED = 4'd1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid = 1'b0;
  logic        bc_kind = 1'b0;
  logic [63:0] bc_data = '0;
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_tag = '0;
  logic        cmd_new_window = 1'b0;
  logic [6:0]  cmd_block = '0;
  logic [11:0] cmd_beats = '0;
  logic [9:0]  cmd_lags = '0;
  logic [31:0] cmd_phase = '0;
  logic [31:0] cmd_step = '0;
  logic        res_valid;
  logic [7:0]  res_tag;
  logic [31:0] res_peak0;
  logic [31:0] res_peak1;
  logic [8:0]  res_lag0;
  logic [8:0]  res_lag1;
  logic signed [7:0] res_exponent;
  logic        st_ingest_free;
  logic        st_ref_free;
  logic [3:0]  scan_out;

  acq_corr dut (
    .clk, .rst_n, .bc_valid, .bc_kind, .bc_data,
    .cmd_valid, .cmd_tag, .cmd_new_window, .cmd_block, .cmd_beats, .cmd_lags, .cmd_phase,
    .cmd_step,
    .res_valid, .res_tag, .res_peak0, .res_peak1, .res_lag0, .res_lag1, .res_exponent,
    .st_ingest_free, .st_ref_free,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'd0), .scan_out
  );

  // clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // case files
  logic [159:0] commands [MAX_COMMANDS];
  logic [111:0] expected [MAX_COMMANDS];
  logic [63:0]  beats [16384];
  logic [63:0]  references [128 * MAX_WINDOWS];
  logic [31:0]  gates [MAX_WINDOWS];
  logic [31:0]  counts [2];
  string test;
  int command_count;
  int window_count;
  int reset_cycle = 0;

  initial begin
    string directory;
    if (!$value$plusargs("test=%s", test)) test = "queue";
    void'($value$plusargs("reset=%d", reset_cycle));
    directory = (test == "queue") ? "tests/cases/partition_queue" : "tests/cases/partition_mixed";
    counts[0] = 0;
    $readmemh({directory, "/counts.hex"}, counts);
    $readmemh({directory, "/commands.hex"}, commands);
    $readmemh({directory, "/expected.hex"}, expected);
    $readmemh({directory, "/beats.hex"}, beats);
    $readmemh({directory, "/references.hex"}, references);
    $readmemh({directory, "/gates.hex"}, gates);
    command_count = int'(counts[0]);
    window_count = int'(counts[1]);
    if (command_count == 0 || command_count > MAX_COMMANDS || window_count > MAX_WINDOWS) begin
      $display("BENCH FAIL case %s not read", directory);
      $finish;
    end
  end

  int   cycle = 0;
  logic failed = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endtask

  // stimulus state
  int   epoch_start = 0;
  int   issued = 0;
  int   since_command = 1000;
  int   since_sample = 1000;
  int   since_reference = 1000;
  logic sending = 1'b0;
  int   beat_index;
  int   beats_left;
  int   idle_left = 0;
  int   idle_after;
  int   command_cycle = -1000;
  int   loaded = 0;
  logic loading = 1'b0;
  int   reference_beat = 0;
  int   reference_start = -1000;
  int   results = 0;
  int   last_beat_cycle [MAX_COMMANDS];
  int   result_cycle [MAX_COMMANDS];
  int   free_rise [MAX_WINDOWS];
  logic waited_low [MAX_WINDOWS];
  logic waiting = 1'b0;
  logic [31:0] chance;

  // result check and hold
  logic [7:0]  held_tag;
  logic [31:0] held_peak0;
  logic [31:0] held_peak1;
  logic [8:0]  held_lag0;
  logic [8:0]  held_lag1;
  logic [7:0]  held_exponent;
  logic        result_seen = 1'b0;
  logic        previous_valid = 1'b0;

  function automatic logic aligned_ready(input int index);
    int interval;
    int latency;
    int target;
    logic [159:0] command;
    command = commands[index];
    if (index < 3 || results < index - 1) return 1'b0;
    interval = result_cycle[1] - result_cycle[0];
    latency = result_cycle[0] - last_beat_cycle[0];
    target = result_cycle[index - 2] + interval + HYPOTHESIS_CYCLES - latency
             + int'($signed(command[155:148])) - int'(command[147:136]);
    return cycle >= target;
  endfunction

  always @(posedge clk) begin
    logic command_now;
    logic [159:0] command;

    cycle++;
    since_command++;
    since_sample++;
    since_reference++;
    chance = $urandom;

    // idle inputs carry noise, which the partition must ignore
    bc_valid <= 1'b0;
    bc_kind <= chance[0];
    bc_data <= {$urandom, $urandom};
    cmd_valid <= 1'b0;
    cmd_tag <= 8'($urandom);
    cmd_new_window <= chance[1];
    cmd_block <= 7'($urandom);
    cmd_beats <= 12'($urandom);
    cmd_lags <= 10'($urandom);
    cmd_phase <= $urandom;
    cmd_step <= $urandom;

    // reset at start and in mid-traffic
    if (cycle == 4 || (reset_cycle != 0 && cycle == reset_cycle + 4)) begin
      rst_n <= 1'b1;
      epoch_start = cycle + 1;
    end
    if (reset_cycle != 0 && cycle == reset_cycle) begin
      rst_n <= 1'b0;
      issued = 0;
      sending = 1'b0;
      idle_left = 0;
      loading = 1'b0;
      loaded = 0;
      reference_beat = 0;
      results = 0;
      result_seen = 1'b0;
      waiting = 1'b0;
    end

    command_now = 1'b0;
    if (rst_n && cycle > epoch_start) begin

      // status right after reset
      if (cycle == epoch_start + 1 && !(st_ingest_free && st_ref_free)) begin
        fail("status not free after reset");
      end

      // commands
      if (!sending && idle_left == 0 && issued < command_count && st_ingest_free
          && since_command >= QUIET && since_sample >= QUIET) begin
        command = commands[issued];
        if (test == "queue" && issued == 0) begin
          command_now = (loaded == 1) && !loading && since_reference >= QUIET && st_ref_free;
        end else if (command[159:156] == ALIGNED) begin
          command_now = aligned_ready(issued);
        end else begin
          command_now = 1'b1;
        end
        if (command_now) begin
          {cmd_beats, cmd_tag} <= command[147:128];
          cmd_new_window <= command[124];
          cmd_block <= command[122:116];
          cmd_lags <= command[113:104];
          cmd_phase <= command[103:72];
          cmd_step <= command[71:40];
          cmd_valid <= 1'b1;
          sending = 1'b1;
          beat_index = int'(command[39:16]);
          beats_left = int'(command[147:136]);
          idle_after = (command[122:116] == 7'd1) ? 3 : (command[122:116] <= 7'd3) ? 1 : 0;
          command_cycle = cycle;
          since_command = 0;
          issued++;
        end
      end

      // reference of the next window, once its first command is out and set R is free
      if (!loading && loaded < window_count
          && (issued > int'(gates[loaded]) || (test == "queue" && loaded == 0))
          && since_command >= QUIET && since_reference >= QUIET && !command_now) begin
        if (!waiting) begin
          waiting = 1'b1;
          waited_low[loaded] = !st_ref_free;
        end
        if (st_ref_free) begin
          waiting = 1'b0;
          free_rise[loaded] = cycle;
          loading = 1'b1;
        end
      end

      // broadcast bus: idle cycles after a short-block beat, then samples, then reference
      if (idle_left > 0) begin
        idle_left--;
      end else if (sending && !command_now && (test == "queue" || !loading || chance[3:2] != 0)) begin
        bc_valid <= 1'b1;
        bc_kind <= 1'b0;
        bc_data <= beats[beat_index];
        beat_index++;
        beats_left--;
        idle_left = idle_after;
        since_sample = 0;
        if (beats_left == 0) begin
          sending = 1'b0;
          last_beat_cycle[issued - 1] = cycle;
        end
      end else if (loading && !command_now) begin
        bc_valid <= 1'b1;
        bc_kind <= 1'b1;
        bc_data <= references[128 * loaded + reference_beat];
        if (reference_beat == 0) reference_start = cycle;
        since_reference = 0;
        reference_beat++;
        if (reference_beat == 128) begin
          loading = 1'b0;
          loaded++;
          reference_beat = 0;
        end
      end

      // status during an ingest and a reference load
      if (sending && cycle > command_cycle + STATUS_LAG && st_ingest_free) begin
        fail("st_ingest_free high during an ingest");
      end
      if (loading && reference_beat > 0 && cycle > reference_start + STATUS_LAG && st_ref_free) begin
        fail("st_ref_free high during a reference load");
      end
    end

    // results in command order, each field equal to the model
    previous_valid <= res_valid;
    if (rst_n && res_valid) begin
      logic [111:0] want;
      if (previous_valid) fail("res_valid longer than one cycle");
      if (results >= issued) fail("result without a command");
      want = expected[results];
      if ({res_tag, res_exponent, 7'd0, res_lag0, 7'd0, res_lag1, res_peak0, res_peak1} != want) begin
        $display("got  tag %0d exponent %0d lag0 %0d peak0 %0d lag1 %0d peak1 %0d", res_tag,
                 res_exponent, res_lag0, res_peak0, res_lag1, res_peak1);
        $display("want tag %0d exponent %0d lag0 %0d peak0 %0d lag1 %0d peak1 %0d", want[111:104],
                 $signed(want[103:96]), want[88:80], want[63:32], want[72:64], want[31:0]);
        fail($sformatf("result %0d differs from the model", results));
      end
      result_cycle[results] = cycle;
      results++;
      {held_tag, held_exponent, held_lag0, held_lag1, held_peak0, held_peak1}
        = {res_tag, res_exponent, res_lag0, res_lag1, res_peak0, res_peak1};
      result_seen = 1'b1;
    end else if (rst_n && result_seen
                 && {held_tag, held_exponent, held_lag0, held_lag1, held_peak0, held_peak1}
                    != {res_tag, res_exponent, res_lag0, res_lag1, res_peak0, res_peak1}) begin
      fail("result outputs changed between results");
    end

    // end of the case
    if (rst_n && results == command_count && loaded == window_count
        && cycle > result_cycle[command_count - 1] + 20) begin
      check_release();
      $display("partition %s: %0d results, %0d windows, %0d cycles", test, results, loaded, cycle);
      if (!failed) $display("BENCH PASS");
      $finish;
    end
    if (cycle > WATCHDOG_CYCLES) fail("watchdog");
  end

  // A reference that waited for set R must see st_ref_free rise at the release by the old
  // window's last hypothesis, 2,668 cycles before that hypothesis' result.
  task automatic check_release();
    for (int w = 1; w < window_count; w++) begin
      int last;
      int early;
      last = int'(gates[w]) - 1;
      early = result_cycle[last] - free_rise[w];
      $display("window %0d: st_ref_free rose %0d cycles before result %0d", w, early, last);
      if (waited_low[w] && (early > HYPOTHESIS_CYCLES + RESULT_DELAY - RELEASE_CYCLES
                            || early < HYPOTHESIS_CYCLES + RESULT_DELAY - RELEASE_CYCLES - STATUS_LAG)) begin
        fail($sformatf("st_ref_free rose %0d cycles before the old window's last result", early));
      end
      if (test == "queue" && !waited_low[w]) fail("reference did not wait for set R");
    end
  endtask

endmodule
