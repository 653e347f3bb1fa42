// Core reset: rst_n synchronized to clk, then separate resets for the ready flops and the datapath.
// The ready reset asserts one cycle before the datapath reset and releases one cycle after it, so no
// port completes a transfer while the logic behind it is being reset.
module kvc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_ready,
  output logic rst_core
);

  // Synchronizer on plain flops, because the kit has no scan flop with an asynchronous reset
  logic rst_n_clk;
  logic requested;

  kvc_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_clk)
  );

  assign requested = !rst_n_clk;

  // Ready reset leads and trails the core reset
  always_ff @(posedge clk) begin
    rst_ready <= requested || rst_core;
    rst_core <= requested && rst_ready;
  end

endmodule
