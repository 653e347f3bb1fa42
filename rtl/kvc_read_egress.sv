// Read response: output register and a spare entry, with a registered ready back into the pipeline.
// The pipeline behind moves only when advance is high, and advance is high exactly while the
// spare entry is empty, so a beat that arrives in the cycle rd_ready falls still has a place and
// rd_ready reaches nothing but these two entries. With two parts a beat, the first part waits in a
// register of its own and the beat arrives with the second.
module kvc_read_egress
  import kvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_ready,
  input  logic                rst_core,
  input  logic                test_enable,

  // Merged part of a beat
  input  logic                merged_valid,
  input  logic                merged_beat,
  input  logic                merged_part,
  input  logic [16*LANES-1:0] merged_data,
  output logic                advance,

  // Read response
  output logic                rd_valid,
  input  logic                rd_ready,
  output logic [1023:0]       rd_data,
  output logic                rd_beat
);

  localparam int PARTS = CHANNELS / 2 / LANES;

  // Beat assembly
  logic          arrive;
  logic [1023:0] arrive_data;

  assign arrive = advance && merged_valid && (merged_part == 1'(PARTS - 1));

  if (PARTS > 1) begin : g_parts
    logic                first_clk;
    logic [16*LANES-1:0] first_data;

    kvc_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (advance && merged_valid && !merged_part),
      .test_enable (test_enable),
      .gclk        (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= merged_data;
    end

    assign arrive_data = {merged_data, first_data};
  end else begin : g_whole
    assign arrive_data = merged_data;
  end

  logic          drain;
  logic          main_load;
  logic          main_clk;
  logic          spare_valid;
  logic          spare_next;
  logic          spare_load;
  logic          spare_clk;
  logic          spare_beat;
  logic [1023:0] spare_data;

  assign drain = !rd_valid || rd_ready;
  assign main_load = drain && (spare_valid || arrive);
  assign spare_next = !drain && (spare_valid || arrive);
  assign spare_load = !drain && arrive;

  // Output entry. Its valid falls with the ready flops of the other ports, one cycle ahead of
  // the core reset, so no beat is delivered while the pipeline is being cleared.
  always_ff @(posedge clk) begin
    if (rst_ready) begin
      rd_valid <= 1'b0;
    end else if (drain) begin
      rd_valid <= spare_valid || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      rd_beat <= 1'b0;
    end else if (main_load) begin
      rd_beat <= spare_valid ? spare_beat : merged_beat;
    end
  end

  kvc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gclk        (main_clk)
  );

  always_ff @(posedge main_clk) begin
    rd_data <= spare_valid ? spare_data : arrive_data;
  end

  // Spare entry
  always_ff @(posedge clk) begin
    if (rst_core) begin
      spare_valid <= 1'b0;
      advance <= 1'b1;
    end else begin
      spare_valid <= spare_next;
      advance <= !spare_next;
    end
  end

  kvc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_enable),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_beat <= merged_beat;
    spare_data <= arrive_data;
  end

endmodule
