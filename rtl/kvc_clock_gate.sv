// Clock gate on the kit's integrated clock-gating cell
module kvc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The kit's cell stands in every view. Simulators take its model from the kit, and a latch written
  // here would reach the netlist as a plain latch and gate that the clock tree does not treat as a clock gate.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
