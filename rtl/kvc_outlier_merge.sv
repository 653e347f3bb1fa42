// Outlier merge: the exact BF16 value of each valid outlier goes back into its lane.
// The first stage decodes the eight indices into one-hot lane selects for the channels of the
// current part and registers the values once per group of 16 lanes, which keeps the fan-out of
// each value flop low. The second stage replaces the dequantized value of every selected lane.
module kvc_outlier_merge
  import kvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core,
  input  logic                test_enable,
  input  logic                advance,

  // Dequantized part of a beat
  input  logic                deq_valid,
  input  logic                deq_beat,
  input  logic                deq_part,
  input  logic [16*LANES-1:0] deq_data,
  input  logic [127:0]        deq_value,
  input  logic [63:0]         deq_index,

  // Merged part of a beat
  output logic                merged_valid,
  output logic                merged_beat,
  output logic                merged_part,
  output logic [16*LANES-1:0] merged_data
);

  localparam int VALUE_COPIES = LANES / 16;

  // Index decode. Lane l of the part holds channel first_channel + l.
  logic [6:0]                     first_channel;
  logic [LANES-1:0][OUTLIERS-1:0] lane_select;

  assign first_channel = {deq_beat, deq_part, 5'd0};

  for (genvar j = 0; j < OUTLIERS; j++) begin : g_entry
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_select[l][j] = deq_index[56 + j] && (deq_index[7*j +: 7] == (first_channel | 7'(l)));
    end
  end

  // Decode register
  logic                                        decode_valid;
  logic                                        decode_clk;
  logic                                        decode_beat;
  logic                                        decode_part;
  logic [16*LANES-1:0]                         decode_data;
  logic [LANES-1:0][OUTLIERS-1:0]              decode_select;
  logic [VALUE_COPIES-1:0][OUTLIERS-1:0][15:0] decode_value;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      decode_valid <= 1'b0;
    end else if (advance) begin
      decode_valid <= deq_valid;
    end
  end

  kvc_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (advance && deq_valid),
    .test_enable (test_enable),
    .gclk        (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_beat <= deq_beat;
    decode_part <= deq_part;
    decode_data <= deq_data;
    decode_select <= lane_select;
  end

  // Equal copies of the values, one for each group of 16 lanes
  for (genvar q = 0; q < VALUE_COPIES; q++) begin : g_copy
    always_ff @(posedge decode_clk) begin
      decode_value[q] <= deq_value;
    end
  end

  // Merge
  logic [16*LANES-1:0] lane_merged;

  for (genvar l = 0; l < LANES; l++) begin : g_merge
    logic [15:0] outlier;

    always_comb begin
      outlier = 16'h0000;
      for (int j = 0; j < OUTLIERS; j++) begin
        outlier = outlier | (decode_value[l / 16][j] & {16{decode_select[l][j]}});
      end
    end

    assign lane_merged[16*l +: 16] = (decode_select[l] != '0) ? outlier : decode_data[16*l +: 16];
  end

  // Merged beat register
  logic merged_clk;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      merged_valid <= 1'b0;
    end else if (advance) begin
      merged_valid <= decode_valid;
    end
  end

  kvc_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (advance && decode_valid),
    .test_enable (test_enable),
    .gclk        (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_beat <= decode_beat;
    merged_part <= decode_part;
    merged_data <= lane_merged;
  end

endmodule
