// BIST start and status between the TAP on tck and the core on clk.
// A start crosses as a level request that the core acknowledges, and the core starts BIST on the
// request's rising edge, so a reset of either side never repeats a start. Busy, done and
// the protocol-error flags cross through synchronizers. The result fields are read only while the
// synchronized done flag is high, because the core holds them still from before done rises.
module kvc_tap_bridge
  import kvc_pkg::*;
(
  // TAP side
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 test_mode,
  input  logic                 user_update,
  input  logic                 user_start,
  output logic [USER_BITS-1:0] user_capture,

  // Core side
  input  logic                 clk,
  input  logic                 rst_core,
  output logic                 bist_start,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic                 result_fail,
  input  logic [3:0]           result_macro,
  input  logic [7:0]           result_addr,
  input  logic [1:0]           result_background,
  input  logic [2:0]           result_element,
  input  logic [2:0]           protocol_errors
);

  logic tap_reset_n;

  assign tap_reset_n = trst_n || test_mode;

  // Core status in the tck domain
  logic       request;
  logic       acknowledge;
  logic       acknowledge_tck;
  logic       busy_tck;
  logic       done_tck;
  logic [2:0] errors_tck;

  kvc_sync u_sync_acknowledge (
    .clk (tck),
    .d   (acknowledge),
    .q   (acknowledge_tck)
  );

  kvc_sync u_sync_busy (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_tck)
  );

  kvc_sync u_sync_done (
    .clk (tck),
    .d   (bist_done),
    .q   (done_tck)
  );

  kvc_sync #(
    .WIDTH (3)
  ) u_sync_errors (
    .clk (tck),
    .d   (protocol_errors),
    .q   (errors_tck)
  );

  // Start request, raised only while the core is idle and the last handshake has finished. It is
  // set on the falling edge of tck in Update-DR, where IEEE 1149.1 updates a data register, so a
  // start goes out even when tck stops low after that edge.
  logic core_idle;

  assign core_idle = !acknowledge_tck && !busy_tck;

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      request <= 1'b0;
    end else if (acknowledge_tck) begin
      request <= 1'b0;
    end else if (user_update && user_start && core_idle) begin
      request <= 1'b1;
    end
  end

  // Status capture. The acknowledge is left out of running because busy rises with it, and a run
  // that a core reset cut short should read not run as soon as busy has fallen.
  logic       running;
  logic       failed;
  logic [1:0] result;

  assign running = request || busy_tck;
  assign failed = !running && done_tck && result_fail;

  always_comb begin
    if (running) begin
      result = RESULT_RUNNING;
    end else if (!done_tck) begin
      result = RESULT_NOT_RUN;
    end else if (result_fail) begin
      result = RESULT_FAIL;
    end else begin
      result = RESULT_PASS;
    end
  end

  assign user_capture[1:0] = result;
  assign user_capture[5:2] = failed ? result_macro : 4'd0;
  assign user_capture[13:6] = failed ? result_addr : 8'd0;
  assign user_capture[15:14] = failed ? result_background : 2'd0;
  assign user_capture[18:16] = failed ? result_element : 3'd0;
  assign user_capture[21:19] = errors_tck;
  assign user_capture[23:22] = 2'b00;

  // Request in the clk domain
  logic request_clk;

  kvc_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  // The acknowledge follows the request, so a start is the request's rising edge. During a core
  // reset it may fall but not rise: a request that arrives then starts BIST once the reset ends, and a
  // run that the reset cut short is not started again.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      acknowledge <= acknowledge && request_clk;
    end else begin
      acknowledge <= request_clk;
    end
  end

  assign bist_start = request_clk && !acknowledge && !rst_core;

endmodule
