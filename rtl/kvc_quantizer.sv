// Write quantizer: outlier flags, group scales, INT4 rounding, outlier extraction and packing.
// A beat 0 takes the mask of its kind one cycle after the port register and holds it for its
// beat 1. The group maxima are split over two stages, the codes are rounded in the third, and
// beat 0's packed half waits in a hold register until beat 1 completes the write request.
module kvc_quantizer
  import kvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_core,
  input  logic                 test_enable,

  // Data beat
  input  logic                 beat_valid,
  input  logic                 beat_kind,
  input  logic                 beat_half,
  input  logic [6:0]           beat_slot,
  input  logic [1023:0]        beat_data,

  // Masks
  input  logic [1:0][7:0][6:0] mask_index,
  input  logic [1:0][7:0]      mask_valid,

  // Write request
  output logic                 wreq_valid,
  input  logic                 wreq_ready,
  output logic [7:0]           wreq_addr,
  output logic [511:0]         wreq_dense,
  output logic [31:0]          wreq_scale,
  output logic [127:0]         wreq_value,
  output logic [63:0]          wreq_index,

  // A beat 1 is in flight
  output logic                 busy
);

  localparam int GROUP = 32;
  localparam int GROUPS = LANES / GROUP;

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // Zero and subnormal give 0, Inf and NaN give 254
  function automatic logic [7:0] effective_exponent(input logic [7:0] biased);
    return {biased[7:1], biased[0] && (biased != 8'hFF)};
  endfunction

  // Stage 1: beat register
  logic          s1_valid;
  logic          s1_kind;
  logic          s1_half;
  logic [6:0]    s1_slot;
  logic [1023:0] s1_data;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= beat_kind;
    s1_half <= beat_half;
    s1_slot <= beat_slot;
    s1_data <= beat_data;
  end

  // Mask snapshot: a beat 0 takes its kind's mask and a beat 1 uses the one held for it
  logic [7:0][6:0] held_index;
  logic [7:0]      held_valid;
  logic [7:0][6:0] s1_index;
  logic [7:0]      s1_entry_valid;

  assign s1_index = s1_half ? held_index : mask_index[s1_kind];
  assign s1_entry_valid = s1_half ? held_valid : mask_valid[s1_kind];

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_half) begin
      held_index <= s1_index;
      held_valid <= s1_entry_valid;
    end
  end

  // Outlier flags of the beat's 64 channels
  logic [LANES-1:0]      s1_outlier;
  logic [LANES-1:0][7:0] s1_exponent;

  for (genvar l = 0; l < LANES; l++) begin : g_flag
    logic [7:0] hit;

    for (genvar j = 0; j < OUTLIERS; j++) begin : g_entry
      assign hit[j] = s1_entry_valid[j] && (s1_index[j] == {s1_half, 6'(l)});
    end

    assign s1_outlier[l] = |hit;
    assign s1_exponent[l] = s1_outlier[l] ? 8'h00 : effective_exponent(s1_data[16*l+7 +: 8]);
  end

  // Group maxima, first two levels
  logic [GROUPS-1:0][15:0][7:0] s1_level1;
  logic [GROUPS-1:0][7:0][7:0]  s1_level2;

  for (genvar g = 0; g < GROUPS; g++) begin : g_level1
    for (genvar i = 0; i < 16; i++) begin : g_pair
      assign s1_level1[g][i] = larger(s1_exponent[GROUP*g+2*i], s1_exponent[GROUP*g+2*i+1]);
    end
    for (genvar i = 0; i < 8; i++) begin : g_quad
      assign s1_level2[g][i] = larger(s1_level1[g][2*i], s1_level1[g][2*i+1]);
    end
  end

  // Stage 2
  logic                        s2_valid;
  logic                        s2_kind;
  logic                        s2_half;
  logic [6:0]                  s2_slot;
  logic [1023:0]               s2_data;
  logic [LANES-1:0]            s2_outlier;
  logic [7:0][6:0]             s2_index;
  logic [7:0]                  s2_entry_valid;
  logic [GROUPS-1:0][7:0][7:0] s2_partial;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_half <= s1_half;
    s2_slot <= s1_slot;
    s2_data <= s1_data;
    s2_outlier <= s1_outlier;
    s2_index <= s1_index;
    s2_entry_valid <= s1_entry_valid;
    s2_partial <= s1_level2;
  end

  // Group maxima, last three levels. The result is clamped to at least 3, which is the scale
  // plus 2, so the rounding stage can take the shift of each channel by a single subtraction.
  logic [GROUPS-1:0][7:0] s2_top;

  for (genvar g = 0; g < GROUPS; g++) begin : g_level3
    logic [3:0][7:0] level3;
    logic [1:0][7:0] level4;
    logic [7:0]      level5;

    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign level3[i] = larger(s2_partial[g][2*i], s2_partial[g][2*i+1]);
    end
    for (genvar i = 0; i < 2; i++) begin : g_quad
      assign level4[i] = larger(level3[2*i], level3[2*i+1]);
    end
    assign level5 = larger(level4[0], level4[1]);
    assign s2_top[g] = larger(level5, 8'd3);
  end

  // Stage 3
  logic                   s3_valid;
  logic                   s3_kind;
  logic                   s3_half;
  logic [6:0]             s3_slot;
  logic [1023:0]          s3_data;
  logic [LANES-1:0]       s3_outlier;
  logic [7:0][6:0]        s3_index;
  logic [7:0]             s3_entry_valid;
  logic [GROUPS-1:0][7:0] s3_top;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_half <= s2_half;
    s3_slot <= s2_slot;
    s3_data <= s2_data;
    s3_outlier <= s2_outlier;
    s3_index <= s2_index;
    s3_entry_valid <= s2_entry_valid;
    s3_top <= s2_top;
  end

  // Rounding to INT4. The shift below the group's top exponent is at most 3 for a nonzero code.
  logic [LANES-1:0][3:0] s3_code;

  for (genvar l = 0; l < LANES; l++) begin : g_round
    logic [15:0] value;
    logic [7:0]  exponent;
    logic [7:0]  mantissa;
    logic [7:0]  shift;
    logic [10:0] aligned;
    logic        round_bit;
    logic        sticky;
    logic [3:0]  rounded;
    logic [2:0]  magnitude;
    logic        zero;

    assign value = s3_data[16*l +: 16];
    assign exponent = effective_exponent(value[14:7]);
    assign mantissa = {1'b1, value[6:0] | {7{value[14:7] == 8'hFF}}};
    assign shift = s3_top[l/GROUP] - exponent;
    assign aligned = {mantissa, 3'b000} >> shift[1:0];
    assign round_bit = aligned[7];
    assign sticky = |aligned[6:0];
    assign rounded = {1'b0, aligned[10:8]} + 4'(round_bit && (sticky || aligned[8]));
    assign zero = s3_outlier[l] || (exponent == 8'h00) || (shift[7:2] != 6'd0);
    assign magnitude = rounded[3] ? 3'd7 : rounded[2:0];
    assign s3_code[l] = zero ? 4'h0 : (value[15] ? -{1'b0, magnitude} : {1'b0, magnitude});
  end

  // Scales and outlier values
  logic [GROUPS-1:0][7:0] s3_scale;
  logic [7:0][15:0]       s3_value;

  for (genvar g = 0; g < GROUPS; g++) begin : g_scale
    assign s3_scale[g] = s3_top[g] - 8'd2;
  end

  for (genvar j = 0; j < OUTLIERS; j++) begin : g_value
    assign s3_value[j] = s3_data[16*s3_index[j][5:0] +: 16];
  end

  // Beat 0 hold
  logic                   hold_enable;
  logic                   hold_clk;
  logic [255:0]           hold_dense;
  logic [GROUPS-1:0][7:0] hold_scale;
  logic [7:0][15:0]       hold_value;

  assign hold_enable = s3_valid && !s3_half;

  kvc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (test_enable),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_dense <= s3_code;
    hold_scale <= s3_scale;
    hold_value <= s3_value;
  end

  // Write request
  logic             request_load;
  logic             request_clk;
  logic [7:0][15:0] request_value;
  logic [7:0][6:0]  request_index;

  assign request_load = s3_valid && s3_half;

  for (genvar j = 0; j < OUTLIERS; j++) begin : g_request
    always_comb begin
      if (!s3_entry_valid[j]) begin
        request_value[j] = 16'h0000;
      end else if (s3_index[j][6]) begin
        request_value[j] = s3_value[j];
      end else begin
        request_value[j] = hold_value[j];
      end
    end

    assign request_index[j] = s3_entry_valid[j] ? s3_index[j] : 7'd0;
  end

  kvc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    wreq_addr <= {s3_kind, s3_slot};
    wreq_dense <= {s3_code, hold_dense};
    wreq_scale <= {s3_scale, hold_scale};
    wreq_value <= request_value;
    wreq_index <= {s3_entry_valid, request_index};
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      wreq_valid <= 1'b0;
    end else begin
      wreq_valid <= request_load || (wreq_valid && !wreq_ready);
    end
  end

  // Vectors come at most every two cycles and the store waits at most one, so a request is
  // always taken before the next one is loaded. The check starts at the first core reset, since
  // the flops power up at random. Its flag feeds nothing else and synthesis drops it.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !rst_core && request_load) begin
      assert (!wreq_valid || wreq_ready);
    end
  end

  assign busy = (beat_valid && beat_half) || (s1_valid && s1_half) || (s2_valid && s2_half) || (s3_valid && s3_half) || wreq_valid;

endmodule
