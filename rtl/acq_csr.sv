// Configuration and status registers of the core domain.
// An access arrives as a one-cycle bus_req from the register bridge, with address, data and
// direction held stable by the register port, and is answered one cycle later by bus_ack.
// Writes that conflict with the engine's state, or that carry a value out of range, complete
// with bus_err and change nothing. Command bits leave as one-cycle pulses.
module acq_csr (
  input  logic        clk,
  input  logic        rst_n,

  // register bridge
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [11:2] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic        bus_err,
  output logic [31:0] bus_rdata,

  // capture
  output logic        capture_start,
  output logic [9:0]  capture_words,
  input  logic        capturing,
  input  logic        captured,
  input  logic        capture_lost,
  input  logic        capture_done,
  input  logic        capture_lost_event,

  // search
  output logic        search_start,
  output logic        search_abort,
  output logic [6:0]  block,
  output logic        system,
  output logic [5:0]  prn,
  output logic [12:0] b3i_g2,
  output logic [43:0] code_start,
  output logic [15:0] windows,
  output logic [31:0] doppler_first,
  output logic [31:0] doppler_spacing,
  output logic [7:0]  rounds,
  input  logic        searching,
  input  logic        search_done,
  input  logic        search_aborted,
  input  logic [9:0]  window_advance,
  input  logic [23:0] hypotheses,

  // result ring
  input  logic [8:0]  result_count,
  input  logic [63:0] result_head,
  output logic        result_pop,

  output logic        irq_level
);

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_CAPTURE_WORDS = 10'h006;
  localparam logic [9:0] ADDR_SEARCH_CFG = 10'h007;
  localparam logic [9:0] ADDR_B3I_G2 = 10'h008;
  localparam logic [9:0] ADDR_CODE_START_LO = 10'h009;
  localparam logic [9:0] ADDR_CODE_START_HI = 10'h00A;
  localparam logic [9:0] ADDR_WINDOWS = 10'h00B;
  localparam logic [9:0] ADDR_DOPPLER_FIRST = 10'h00C;
  localparam logic [9:0] ADDR_DOPPLER_SPACING = 10'h00D;
  localparam logic [9:0] ADDR_DOPPLER_ROUNDS = 10'h00E;
  localparam logic [9:0] ADDR_RESULT_COUNT = 10'h00F;
  localparam logic [9:0] ADDR_RESULT_LO = 10'h010;
  localparam logic [9:0] ADDR_RESULT_HI = 10'h011;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h012;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h013;
  localparam logic [9:0] ADDR_HYPOTHESES = 10'h014;
  localparam logic [9:0] ADDR_WINDOW_ADVANCE = 10'h015;

  logic [9:0] word;
  logic       is_ctrl;
  logic       is_status;
  logic       is_capture_words;
  logic       is_search_cfg;
  logic       is_b3i_g2;
  logic       is_code_start_lo;
  logic       is_code_start_hi;
  logic       is_windows;
  logic       is_doppler_first;
  logic       is_doppler_spacing;
  logic       is_doppler_rounds;
  logic       is_result_count;
  logic       is_result_lo;
  logic       is_result_hi;
  logic       is_irq_enable;
  logic       is_irq_status;
  logic       is_hypotheses;
  logic       is_window_advance;
  logic       mapped;
  logic       read_only;
  logic       search_config;

  // decode
  assign word = bus_addr;
  assign is_ctrl = word == ADDR_CTRL;
  assign is_status = word == ADDR_STATUS;
  assign is_capture_words = word == ADDR_CAPTURE_WORDS;
  assign is_search_cfg = word == ADDR_SEARCH_CFG;
  assign is_b3i_g2 = word == ADDR_B3I_G2;
  assign is_code_start_lo = word == ADDR_CODE_START_LO;
  assign is_code_start_hi = word == ADDR_CODE_START_HI;
  assign is_windows = word == ADDR_WINDOWS;
  assign is_doppler_first = word == ADDR_DOPPLER_FIRST;
  assign is_doppler_spacing = word == ADDR_DOPPLER_SPACING;
  assign is_doppler_rounds = word == ADDR_DOPPLER_ROUNDS;
  assign is_result_count = word == ADDR_RESULT_COUNT;
  assign is_result_lo = word == ADDR_RESULT_LO;
  assign is_result_hi = word == ADDR_RESULT_HI;
  assign is_irq_enable = word == ADDR_IRQ_ENABLE;
  assign is_irq_status = word == ADDR_IRQ_STATUS;
  assign is_hypotheses = word == ADDR_HYPOTHESES;
  assign is_window_advance = word == ADDR_WINDOW_ADVANCE;
  assign mapped = word >= ADDR_CTRL && word <= ADDR_WINDOW_ADVANCE;
  assign read_only = is_status | is_result_count | is_result_lo | is_result_hi | is_hypotheses | is_window_advance;
  assign search_config = is_search_cfg | is_b3i_g2 | is_code_start_lo | is_code_start_hi | is_windows | is_doppler_first | is_doppler_spacing | is_doppler_rounds;

  // command and value checks
  logic       command_several;
  logic       capture_refused;
  logic       search_refused;
  logic       words_bad;
  logic       block_bad;
  logic       prn_bad;
  logic       value_bad;
  logic       write_refused;
  logic       write_ok;
  logic       busy;
  logic       code_start_bad;

  assign busy = capturing | searching;
  assign command_several = (bus_wdata[0] & bus_wdata[1]) | (bus_wdata[0] & bus_wdata[2]) | (bus_wdata[1] & bus_wdata[2]);
  assign capture_refused = bus_wdata[0] & busy;
  assign search_refused = bus_wdata[1] & (busy | code_start_bad);
  assign words_bad = bus_wdata[9:0] == 10'd0 || bus_wdata[9:0] > 10'd768;
  assign block_bad = bus_wdata[6:0] == 7'd0 || bus_wdata[6:0] > 7'd64;
  assign prn_bad = !bus_wdata[8] && (bus_wdata[21:16] == 6'd0 || bus_wdata[21:16] > 6'd37);
  assign value_bad = (is_capture_words & words_bad) | (is_search_cfg & (block_bad | prn_bad)) | (is_windows & bus_wdata[15:0] == 16'd0) | (is_doppler_rounds & bus_wdata[7:0] == 8'd0);

  // Capture length and search configuration are used while their engine runs, so they are
  // frozen for that time instead of being double-buffered. A search also reads the capture
  // length, because words past it stream as zero samples.
  assign write_refused = !mapped | read_only | value_bad | (is_ctrl & (command_several | capture_refused | search_refused)) | (is_capture_words & busy) | (search_config & searching);
  assign write_ok = bus_req & bus_we & !write_refused;

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_words <= 10'd768;
      block <= 7'd16;
      system <= 1'b0;
      prn <= 6'd1;
      b3i_g2 <= 13'd0;
      code_start <= 44'd0;
      windows <= 16'd1;
      doppler_first <= 32'd0;
      doppler_spacing <= 32'd0;
      rounds <= 8'd1;
    end else if (write_ok) begin
      if (is_capture_words) begin
        capture_words <= bus_wdata[9:0];
      end
      if (is_search_cfg) begin
        block <= bus_wdata[6:0];
        system <= bus_wdata[8];
        prn <= bus_wdata[21:16];
      end
      if (is_b3i_g2) begin
        b3i_g2 <= bus_wdata[12:0];
      end
      if (is_code_start_lo) begin
        code_start[31:0] <= bus_wdata;
      end
      if (is_code_start_hi) begin
        code_start[43:32] <= bus_wdata[11:0];
      end
      if (is_windows) begin
        windows <= bus_wdata[15:0];
      end
      if (is_doppler_first) begin
        doppler_first <= bus_wdata;
      end
      if (is_doppler_spacing) begin
        doppler_spacing <= bus_wdata;
      end
      if (is_doppler_rounds) begin
        rounds <= bus_wdata[7:0];
      end
    end
  end

  // The window start must lie inside one code period, because the scheduler never reduces
  // it. The check is registered, which is safe because accesses arrive many cycles apart.
  localparam logic [43:0] GPS_SAMPLES = 44'd12374208000000;
  localparam logic [43:0] B3I_SAMPLES = 44'd20460;

  always_ff @(posedge clk) begin
    if (system) begin
      code_start_bad <= code_start >= B3I_SAMPLES;
    end else begin
      code_start_bad <= code_start >= GPS_SAMPLES;
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_start <= 1'b0;
      search_start <= 1'b0;
      search_abort <= 1'b0;
    end else begin
      capture_start <= write_ok & is_ctrl & bus_wdata[0];
      search_start <= write_ok & is_ctrl & bus_wdata[1];
      search_abort <= write_ok & is_ctrl & bus_wdata[2] & searching;
    end
  end

  // Search done flag, cleared by the next search. The scheduler drops searching on the edge that
  // raises search_done and the flag follows one edge later, so STATUS also reads the pulse.
  logic search_done_flag;
  logic search_done_status;

  assign search_done_status = search_done_flag | search_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_done_flag <= 1'b0;
    end else if (search_done) begin
      search_done_flag <= 1'b1;
    end else if (search_start) begin
      search_done_flag <= 1'b0;
    end
  end

  // interrupts
  logic [3:0] irq_enable;
  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;
  logic       results_were_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
    end else if (write_ok & is_irq_enable) begin
      irq_enable <= bus_wdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_were_empty <= 1'b1;
    end else begin
      results_were_empty <= result_count == 9'd0;
    end
  end

  assign irq_events[0] = search_done;
  assign irq_events[1] = capture_done;
  assign irq_events[2] = capture_lost_event;
  assign irq_events[3] = results_were_empty & result_count != 9'd0;
  assign irq_clear = write_ok & is_irq_status ? bus_wdata[3:0] : 4'd0;

  // A clear and an event in the same cycle leave the bit set, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // read data
  logic        results_present;
  logic [31:0] read_value;

  assign results_present = result_count != 9'd0;

  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_STATUS: read_value[5:0] = {search_aborted, search_done_status, searching, capture_lost, captured, capturing};
      ADDR_CAPTURE_WORDS: read_value[9:0] = capture_words;
      ADDR_SEARCH_CFG: read_value[21:0] = {prn, 7'd0, system, 1'b0, block};
      ADDR_B3I_G2: read_value[12:0] = b3i_g2;
      ADDR_CODE_START_LO: read_value = code_start[31:0];
      ADDR_CODE_START_HI: read_value[11:0] = code_start[43:32];
      ADDR_WINDOWS: read_value[15:0] = windows;
      ADDR_DOPPLER_FIRST: read_value = doppler_first;
      ADDR_DOPPLER_SPACING: read_value = doppler_spacing;
      ADDR_DOPPLER_ROUNDS: read_value[7:0] = rounds;
      ADDR_RESULT_COUNT: read_value[8:0] = result_count;
      ADDR_RESULT_LO: read_value = results_present ? result_head[31:0] : 32'd0;
      ADDR_RESULT_HI: read_value = results_present ? result_head[63:32] : 32'd0;
      ADDR_IRQ_ENABLE: read_value[3:0] = irq_enable;
      ADDR_IRQ_STATUS: read_value[3:0] = irq_status;
      ADDR_HYPOTHESES: read_value[23:0] = hypotheses;
      ADDR_WINDOW_ADVANCE: read_value[9:0] = window_advance;
      default: read_value = 32'd0;
    endcase
  end

  // response
  logic read_error;
  logic access_error;

  assign read_error = !mapped;
  assign access_error = bus_we ? write_refused : read_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      result_pop <= 1'b0;
    end else begin
      bus_ack <= bus_req;
      result_pop <= bus_req & !bus_we & is_result_hi & results_present;
    end
  end

  // Response data holds until the next request, because the register port reads it across
  // the clock boundary after the acknowledge has crossed.
  always_ff @(posedge clk) begin
    if (bus_req) begin
      bus_err <= access_error;
      bus_rdata <= bus_we | access_error ? 32'd0 : read_value;
    end
  end

endmodule
