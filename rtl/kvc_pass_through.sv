// Pass-through bus of the neighbouring collective engine: two flop stages, no reset
module kvc_pass_through (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  // West stage
  logic         west_valid;
  logic [255:0] west_data;

  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    west_data <= in_data;
  end

  // East stage
  always_ff @(posedge clk) begin
    out_valid <= west_valid;
    out_data <= west_data;
  end

endmodule
