// Register port end of a register bridge.
// An access raises the request level and completes when the synchronized acknowledge rises, or
// with an error when the far domain is not ready. start is high in the cycle whose edge raises
// the request, so that the register port copies the access's fields for this far end exactly
// then. After a reset of the register port the bridge
// first runs a clear handshake, so no request leaves before the far end has confirmed that it
// saw the reset and is idle.
module acq_regport_initiator (
  input  logic clk,
  input  logic rst_n,
  input  logic access,
  input  logic far_enabled,
  input  logic acknowledge_async,
  input  logic clear_acknowledge_async,
  input  logic ready_async,
  output logic request,
  output logic start,
  output logic clear,
  output logic done,
  output logic error,
  output logic far_ready
);

  logic acknowledge_seen;
  logic clear_acknowledge_seen;
  logic ready_seen;
  logic releasing;
  logic returning;
  logic link_idle;

  // The synchronizers are not reset, so the far side's state is known in the first cycle after
  // a reset of the register port.
  acq_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in ({ready_async, clear_acknowledge_async, acknowledge_async}),
    .sync_out ({ready_seen, clear_acknowledge_seen, acknowledge_seen})
  );

  assign far_ready = ready_seen & far_enabled;
  assign link_idle = !clear & !releasing & !returning & !acknowledge_seen;
  assign start = rst_n & !request & access & !done & far_ready & link_idle;

  // clear handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
      releasing <= 1'b0;
    end else begin
      if (clear & clear_acknowledge_seen) begin
        clear <= 1'b0;
        releasing <= 1'b1;
      end
      if (releasing & !clear_acknowledge_seen) begin
        releasing <= 1'b0;
      end
    end
  end

  // access handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      returning <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= 1'b0;
      if (returning & !acknowledge_seen) begin
        returning <= 1'b0;
      end
      if (request) begin
        if (acknowledge_seen | !far_ready) begin
          request <= 1'b0;
          returning <= 1'b1;
          done <= 1'b1;
          error <= !acknowledge_seen;
        end
      end else if (start) begin
        request <= 1'b1;
      end else if (access & !done & !far_ready) begin
        done <= 1'b1;
        error <= 1'b1;
      end
    end
  end

endmodule
