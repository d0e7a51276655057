// Sequencing of the partition's working sets, engine operations, reference windows and results.
// Accepted hypotheses wait in a queue of three in order of arrival, each with its working set.
// The head runs as soon as it is ingested, the engine is free and the reference of its window
// has been transformed, and a loaded reference runs when the head cannot. Commands count
// windows by cmd_new_window, so set R is free once no hypothesis of its window still reads it.
module corr_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  input  logic [7:0]        cmd_tag,
  input  logic              cmd_new_window,
  input  logic [9:0]        cmd_lags,
  input  logic              reference_beat,

  output logic [1:0]        ingest_set,
  input  logic              ingest_done,
  input  logic [4:0]        point_shift,
  input  logic              reference_loaded,
  input  logic [4:0]        reference_shift,

  output logic              op_start,
  output logic              op_reference,
  output logic [1:0]        op_set,
  output logic [1:0]        op_scratch,
  output logic [4:0]        op_shift,
  input  logic              op_done,
  input  logic              op_reference_released,
  input  logic signed [7:0] op_exponent,

  output logic              peak_clear,
  output logic [9:0]        peak_lags,
  input  logic [31:0]       peak0,
  input  logic [8:0]        lag0,
  input  logic [31:0]       peak1,
  input  logic [8:0]        lag1,

  output logic              res_valid,
  output logic [7:0]        res_tag,
  output logic [31:0]       res_peak0,
  output logic [8:0]        res_lag0,
  output logic [31:0]       res_peak1,
  output logic [8:0]        res_lag1,
  output logic signed [7:0] res_exponent,

  output logic              st_ingest_free,
  output logic              st_ref_free
);

  localparam int DEPTH = 3;

  // The last inverse point comes with op_done and reaches the held peaks eight cycles later.
  // The result is taken one cycle after that as a margin.
  localparam logic [3:0] PEAK_DRAIN = 4'd9;

  localparam logic [1:0] REFERENCE_IDLE = 2'd0;
  localparam logic [1:0] REFERENCE_LOADING = 2'd1;
  localparam logic [1:0] REFERENCE_LOADED = 2'd2;
  localparam logic [1:0] REFERENCE_TRANSFORM = 2'd3;

  // hypothesis queue, entry 0 the oldest
  logic [1:0]       entry_set [DEPTH];
  logic [7:0]       entry_tag [DEPTH];
  logic [9:0]       entry_lags [DEPTH];
  logic [1:0]       entry_window [DEPTH];
  logic [4:0]       entry_shift [DEPTH];
  logic [DEPTH-1:0] entry_ingested;
  logic [DEPTH-1:0] entry_released;
  logic [1:0]       queued;
  logic [2:0]  set_busy;
  logic [1:0]  scratch_set;
  logic        engine_running;
  logic        engine_reference;
  logic [1:0]  command_window;
  logic [1:0]  reference_window;
  logic [1:0]  reference_state;
  logic [3:0]  drain;
  logic [7:0]  result_tag;
  logic signed [7:0] result_exponent;

  // set choice

  logic [2:0] free_sets;
  logic [2:0] ingest_onehot;
  logic [2:0] scratch_candidates;
  logic [1:0] scratch_choice;
  logic [1:0] free_count;

  // set 2 when neither 0 nor 1 is offered
  function automatic logic [1:0] first_set(input logic [1:0] sets);
    if (sets[0]) begin
      return 2'd0;
    end else if (sets[1]) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  assign free_sets = ~set_busy;
  assign ingest_set = first_set(free_sets[1:0]);
  assign ingest_onehot = cmd_valid ? 3'(1 << ingest_set) : 3'd0;
  assign scratch_candidates = free_sets & ~ingest_onehot;
  assign scratch_choice = first_set(scratch_candidates[1:0]);
  assign free_count = 2'(free_sets[0]) + 2'(free_sets[1]) + 2'(free_sets[2]);

  // operation choice

  logic ingesting;
  logic head_ready;
  logic reference_ready;
  logic start_now;
  logic finish_hypothesis;
  logic finish_reference;
  logic result_now;

  assign ingesting = (queued != 2'd0) & ~entry_ingested[queued - 2'd1];
  assign head_ready = (queued != 2'd0) & entry_ingested[0] & (entry_window[0] == reference_window);
  assign reference_ready = reference_state == REFERENCE_LOADED;
  assign start_now = ~engine_running & (head_ready | reference_ready)
                     & (scratch_candidates != 3'd0);
  assign finish_hypothesis = op_done & ~engine_reference;
  assign finish_reference = op_done & engine_reference;
  assign result_now = drain == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_start <= 1'b0;
    end else begin
      op_start <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      op_reference <= ~head_ready;
      op_set <= entry_set[0];
      op_scratch <= scratch_choice;
      op_shift <= head_ready ? entry_shift[0] : reference_shift;
    end
  end

  // engine and set bookkeeping

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_busy <= 3'd0;
      engine_running <= 1'b0;
      engine_reference <= 1'b0;
    end else begin
      if (start_now) begin
        engine_running <= 1'b1;
        engine_reference <= ~head_ready;
        scratch_set <= scratch_choice;
      end else if (op_done) begin
        engine_running <= 1'b0;
      end
      set_busy <= (set_busy | ingest_onehot | (start_now ? 3'(1 << scratch_choice) : 3'd0))
                  & ~(finish_hypothesis ? 3'(1 << entry_set[0]) : 3'd0)
                  & ~(op_done ? 3'(1 << scratch_set) : 3'd0);
    end
  end

  // hypothesis queue, popped when the head's operation ends

  logic [1:0] remaining;
  logic [1:0] tail;
  logic [1:0] next_window;

  assign next_window = command_window + 2'(cmd_new_window);
  assign tail = queued - 2'd1;
  assign remaining = finish_hypothesis ? tail : queued;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (cmd_valid && (2'(e) == remaining)) begin
        entry_set[e] <= ingest_set;
        entry_tag[e] <= cmd_tag;
        entry_lags[e] <= cmd_lags;
        entry_window[e] <= next_window;
        entry_ingested[e] <= 1'b0;
        entry_released[e] <= 1'b0;
      end else if (finish_hypothesis && (e < DEPTH - 1)) begin
        entry_set[e] <= entry_set[e + 1];
        entry_tag[e] <= entry_tag[e + 1];
        entry_lags[e] <= entry_lags[e + 1];
        entry_window[e] <= entry_window[e + 1];
        entry_shift[e] <= entry_shift[e + 1];
        entry_ingested[e] <= entry_ingested[e + 1] | (ingest_done & (2'(e + 1) == tail));
        entry_released[e] <= entry_released[e + 1];
        if (ingest_done && (2'(e + 1) == tail)) begin
          entry_shift[e] <= point_shift;
        end
      end else if (!finish_hypothesis) begin
        entry_ingested[e] <= entry_ingested[e] | (ingest_done & (2'(e) == tail));
        entry_released[e] <= entry_released[e] | (op_reference_released & (e == 0));
        if (ingest_done && (2'(e) == tail)) begin
          entry_shift[e] <= point_shift;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
      command_window <= 2'd0;
    end else begin
      queued <= remaining + 2'(cmd_valid);
      if (cmd_valid) begin
        command_window <= next_window;
      end
    end
  end

  // reference set R

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_state <= REFERENCE_IDLE;
      reference_window <= 2'd0;
    end else begin
      case (reference_state)
        REFERENCE_IDLE: begin
          if (reference_beat) begin
            reference_state <= REFERENCE_LOADING;
          end
        end
        REFERENCE_LOADING: begin
          if (reference_loaded) begin
            reference_state <= REFERENCE_LOADED;
          end
        end
        REFERENCE_LOADED: begin
          if (start_now & ~head_ready) begin
            reference_state <= REFERENCE_TRANSFORM;
          end
        end
        default: begin
          if (finish_reference) begin
            reference_state <= REFERENCE_IDLE;
            reference_window <= reference_window + 2'd1;
          end
        end
      endcase
    end
  end

  // results

  assign peak_clear = result_now | ~rst_n;
  assign peak_lags = entry_lags[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 4'd0;
      res_valid <= 1'b0;
    end else begin
      if (finish_hypothesis) begin
        drain <= PEAK_DRAIN;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      res_valid <= result_now;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_hypothesis) begin
      result_tag <= entry_tag[0];
      result_exponent <= op_exponent;
    end
    if (result_now) begin
      res_tag <= result_tag;
      res_exponent <= result_exponent;
      res_peak0 <= peak0;
      res_lag0 <= lag0;
      res_peak1 <= peak1;
      res_lag1 <= lag1;
    end
  end

  // status

  logic reference_in_use;

  always_comb begin
    reference_in_use = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if ((2'(e) < queued) & (entry_window[e] == reference_window) & ~entry_released[e]) begin
        reference_in_use = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_ingest_free <= 1'b1;
      st_ref_free <= 1'b1;
    end else begin
      st_ingest_free <= ~ingesting & ~cmd_valid & (free_count != 2'd0)
                        & (engine_running | (free_count >= 2'd2));
      st_ref_free <= (reference_state == REFERENCE_IDLE) & ~reference_beat & ~reference_in_use;
    end
  end

endmodule
