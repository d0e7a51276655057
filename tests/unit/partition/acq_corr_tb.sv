// Unit bench of acq_corr: issues commands and reference loads as the status allows
module acq_corr_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bc_valid;
  logic        bc_kind;
  logic [63:0] bc_data;
  logic        cmd_valid;
  logic [7:0]  cmd_tag;
  logic        cmd_new_window;
  logic [6:0]  cmd_block;
  logic [11:0] cmd_beats;
  logic [9:0]  cmd_lags;
  logic [31:0] cmd_phase;
  logic [31:0] cmd_step;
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

  always #1 clk = ~clk;

  // command: {beats, tag, new_window, block, lags, phase, step, first beat index}
  logic [135:0] commands [64];
  logic [63:0]  beats [65536];
  logic [63:0]  references [1024];
  logic [31:0]  reference_gate [8];
  int command_count;
  int reference_count;
  int seed;
  int reset_cycle;
  string directory;
  int log;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = "build/partition";
    if (!$value$plusargs("commands=%d", command_count)) command_count = 0;
    if (!$value$plusargs("references=%d", reference_count)) reference_count = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) reset_cycle = 0;
    $readmemh({directory, "/corr_commands.hex"}, commands);
    $readmemh({directory, "/corr_beats.hex"}, beats);
    $readmemh({directory, "/corr_references.hex"}, references);
    $readmemh({directory, "/corr_gates.hex"}, reference_gate);
    log = $fopen({directory, "/corr_log.txt"}, "w");
  end

  int   cycle = 0;
  int   issued = 0;
  int   since_command = 100;
  logic sending = 1'b0;
  int   beat_index;
  int   beats_left;
  int   idle_left = 0;
  int   idle_after;
  int   loaded = 0;
  logic loading = 1'b0;
  int   reference_beat = 0;
  int   results = 0;
  int   last_result = 0;
  int   command_cycle = -100;
  logic [31:0] chance;
  logic stream_over = 1'b0;
  int   reference_during_samples = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n <= (cycle >= 4) && !(reset_cycle != 0 && cycle >= reset_cycle && cycle < reset_cycle + 4);

    // a reset in mid-traffic starts the whole list again, the first command right after it
    if (reset_cycle != 0 && cycle == reset_cycle) begin
      $fwrite(log, "X %0d\n", cycle);
      issued <= 0;
      sending <= 1'b0;
      loading <= 1'b0;
      loaded <= 0;
      reference_beat <= 0;
      idle_left <= 0;
      results <= 0;
      since_command <= 100;
    end
    bc_valid <= 1'b0;
    bc_kind <= 1'b0;
    cmd_valid <= 1'b0;
    since_command <= since_command + 1;
    chance = $urandom(seed + cycle);

    if (rst_n) begin
      // commands wait for st_ingest_free once the last one has had time to show
      if (!sending && issued < command_count && st_ingest_free && since_command > 6) begin
        {cmd_beats, cmd_tag, cmd_new_window, cmd_block, cmd_lags, cmd_phase, cmd_step}
          <= commands[issued][133:32];
        cmd_valid <= 1'b1;
        sending <= 1'b1;
        beat_index <= int'(commands[issued][31:0]);
        beats_left <= int'(commands[issued][133:122]);
        idle_after <= (commands[issued][112:106] == 1) ? 3 : (commands[issued][112:106] <= 3) ? 1 : 0;
        issued <= issued + 1;
        since_command <= 0;
        command_cycle <= cycle;
      end

      // sample beats, with a rare pause that lets reference beats in
      if (idle_left > 0) begin
        idle_left <= idle_left - 1;
      end else if (sending && (chance[3:0] != 0 || !loading)) begin
        bc_valid <= 1'b1;
        bc_data <= beats[beat_index];
        beat_index <= beat_index + 1;
        beats_left <= beats_left - 1;
        idle_left <= idle_after;
        if (beats_left == 1) sending <= 1'b0;
      end else if (loading) begin
        bc_valid <= 1'b1;
        bc_kind <= 1'b1;
        bc_data <= references[128 * loaded + reference_beat];
        if (sending) reference_during_samples <= reference_during_samples + 1;
        reference_beat <= reference_beat + 1;
        if (reference_beat == 127) begin
          loading <= 1'b0;
          loaded <= loaded + 1;
          reference_beat <= 0;
        end
      end

      // a window's reference follows the commands of the windows before it
      if (!loading && loaded < reference_count && issued >= int'(reference_gate[loaded])
          && st_ref_free && since_command > 6 && cycle > 8) begin
        loading <= 1'b1;
      end

      if (cycle == command_cycle + 5 && st_ingest_free) begin
        $fwrite(log, "E st_ingest_free still high four cycles after a command\n");
      end

      // the peak unit relies on one word below lag 512 in every cycle of the stream
      if (dut.out_valid && (dut.out_index0[9] == dut.out_index2[9])) begin
        $fwrite(log, "E both stream words on the same side of lag 512\n");
      end
      // and on the stream ending no later than op_done
      if (dut.op_done) stream_over <= 1'b1;
      if (dut.op_start) stream_over <= 1'b0;
      if (dut.out_valid && stream_over) begin
        $fwrite(log, "E stream beat after op_done\n");
      end

      if (res_valid) begin
        $fwrite(log, "R %0d %0d %0d %0d %0d %0d %0d\n", cycle, res_tag, res_peak0, res_lag0,
                res_peak1, res_lag1, res_exponent);
        results <= results + 1;
        last_result <= cycle;
      end
    end

    if (results == command_count && issued == command_count && st_ref_free && cycle > last_result + 20) begin
      $fwrite(log, "I %0d %0d\n", cycle, reference_during_samples);
      $fclose(log);
      $finish;
    end
    if (cycle > 400000) begin
      $fwrite(log, "E watchdog\n");
      $fclose(log);
      $finish;
    end
  end

endmodule
