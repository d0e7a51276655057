// Register port: request and acknowledge slave in the reg_clk domain.
// ID and PLL_STATUS are answered locally. PLL_CTRL crosses into the ref_clk domain and every
// other address into the core's register file, each through a four-phase bridge whose far end
// holds the access until the near end has seen its acknowledge. An access to a domain that is in
// reset, or not yet reachable, completes with reg_err.
module acq_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  // host
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        irq,

  // status from the clocking unit, reg_clk domain
  input  logic        reg_lock,

  // PLL control, ref_clk domain
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  output logic        pll_write,
  output logic [12:0] pll_write_data,
  input  logic [12:0] pll_control,

  // register file, core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_we,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic        bus_err,
  input  logic [31:0] bus_rdata,
  input  logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h41435131;
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PLL_CTRL = 10'h001;
  localparam logic [9:0] ADDR_PLL_STATUS = 10'h002;

  typedef enum logic [1:0] {
    IDLE,
    REMOTE,
    RELEASE
  } state_t;

  state_t      state;
  logic        core_start;
  logic        ref_start;
  logic        ref_we;
  logic [12:0] ref_wdata;
  logic        core_access;
  logic        ref_access;
  logic        core_done;
  logic        core_error;
  logic        core_ready;
  logic        ref_done;
  logic        ref_error;
  logic        core_request;
  logic        core_clear;
  logic        core_acknowledge;
  logic        core_clear_acknowledge;
  logic        core_target_ready;
  logic        ref_request;
  logic        ref_clear;
  logic        ref_acknowledge;
  logic        ref_clear_acknowledge;
  logic        ref_target_ready;

  // host access decode
  logic [9:0]  word;
  logic        is_local;
  logic        is_ref;
  logic        local_error;
  logic [31:0] local_rdata;

  assign word = reg_addr;
  assign is_ref = word == ADDR_PLL_CTRL;
  assign is_local = word[9:2] == 8'd0 && !is_ref;
  assign local_error = reg_we || word == 10'h003;
  assign local_rdata = word == ADDR_ID ? ID_VALUE : word == ADDR_PLL_STATUS ? {30'd0, core_ready, reg_lock} : 32'd0;

  // Each bridge has its own copy of the fields that its far end reads, in flops without reset,
  // loaded on the edge that raises the bridge's request. The host holds the fields until the
  // acknowledge, and a bridge raises its next request only after its far end has launched or
  // refused the last one, so neither a reset of the register port nor an access to the other
  // bridge changes a value that a far end may still be reading.
  always_ff @(posedge reg_clk) begin
    if (core_start) begin
      bus_we <= reg_we;
      bus_addr <= reg_addr;
      bus_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ref_start) begin
      ref_we <= reg_we;
      ref_wdata <= {reg_wdata[15:8], reg_wdata[7:4], reg_wdata[0]};
    end
  end

  // access sequence
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      core_access <= 1'b0;
      ref_access <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            if (is_local) begin
              state <= RELEASE;
              reg_ack <= 1'b1;
              reg_err <= local_error;
              reg_rdata <= local_error ? 32'd0 : local_rdata;
            end else begin
              state <= REMOTE;
              core_access <= !is_ref;
              ref_access <= is_ref;
            end
          end
        end
        REMOTE: begin
          if (core_done | ref_done) begin
            state <= RELEASE;
            core_access <= 1'b0;
            ref_access <= 1'b0;
            reg_ack <= 1'b1;
          end
          if (core_done) begin
            reg_err <= core_error | bus_err;
            reg_rdata <= core_error | bus_err ? 32'd0 : bus_rdata;
          end
          if (ref_done) begin
            reg_err <= ref_error;
            reg_rdata <= ref_error | ref_we ? 32'd0 : {16'd0, pll_control[12:5], pll_control[4:1], 3'd0, pll_control[0]};
          end
        end
        default: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // core bridge
  acq_regport_initiator u_core_initiator (
    .clk                     (reg_clk),
    .rst_n                   (reg_rst_n),
    .access                  (core_access),
    .far_enabled             (reg_lock | test_mode),
    .acknowledge_async       (core_acknowledge),
    .clear_acknowledge_async (core_clear_acknowledge),
    .ready_async             (core_target_ready),
    .request                 (core_request),
    .start                   (core_start),
    .clear                   (core_clear),
    .done                    (core_done),
    .error                   (core_error),
    .far_ready               (core_ready)
  );

  acq_regport_target u_core_target (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .request_async     (core_request),
    .clear_async       (core_clear),
    .complete          (bus_ack),
    .launch             (bus_req),
    .acknowledge       (core_acknowledge),
    .clear_acknowledge (core_clear_acknowledge),
    .ready             (core_target_ready)
  );

  // reference bridge
  logic ref_launch;

  // PLL_STATUS has no bit for the reference domain
  /* verilator lint_off PINCONNECTEMPTY */
  acq_regport_initiator u_ref_initiator (
    .clk                     (reg_clk),
    .rst_n                   (reg_rst_n),
    .access                  (ref_access),
    .far_enabled             (1'b1),
    .acknowledge_async       (ref_acknowledge),
    .clear_acknowledge_async (ref_clear_acknowledge),
    .ready_async             (ref_target_ready),
    .request                 (ref_request),
    .start                   (ref_start),
    .clear                   (ref_clear),
    .done                    (ref_done),
    .error                   (ref_error),
    .far_ready               ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The control flops load on the falling edge inside the launch cycle, so the access is complete
  // at the next rising edge.
  acq_regport_target u_ref_target (
    .clk               (ref_clk),
    .rst_n             (ref_rst_n),
    .request_async     (ref_request),
    .clear_async       (ref_clear),
    .complete          (1'b1),
    .launch             (ref_launch),
    .acknowledge       (ref_acknowledge),
    .clear_acknowledge (ref_clear_acknowledge),
    .ready             (ref_target_ready)
  );

  assign pll_write = ref_launch & ref_we;
  assign pll_write_data = ref_wdata;

  // interrupt
  acq_sync u_irq_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (irq_level),
    .sync_out (irq)
  );

endmodule
