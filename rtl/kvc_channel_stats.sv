// Decaying absolute maximum of every channel, per kind, held in flops.
// A beat reaches us as PARTS parts of LANES channels, one a cycle. Each lane reads the statistic of
// its channel from the bank of the part's kind, half and part, applies
// stat = max(mag, max(stat - decay, 0)) and writes the result back in the same cycle, through one
// clock gate per bank. The outlier scan reads two statistics in the first part cycle of a beat,
// before either part is written back.
module kvc_channel_stats
  import kvc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core,
  input  logic                  test_enable,

  // Data beat, one part a cycle
  input  logic                  beat_valid,
  input  logic                  beat_kind,
  input  logic                  beat_half,
  input  logic                  beat_part,
  input  logic [16*LANES-1:0]   beat_data,

  // Configuration
  input  logic [1:0][14:0]      decay,

  // Outlier scan
  input  logic [5:0]            scan_step,
  output logic [1:0][14:0]      scan_stat
);

  localparam int PARTS = CHANNELS / 2 / LANES;
  localparam int BANKS = CHANNELS / LANES;
  localparam logic [14:0] LARGEST_FINITE = 15'h7F7F;

  // Banks by kind, then by half and part
  logic [1:0][BANKS-1:0][LANES-1:0][STAT_BITS-1:0] stat;
  logic [LANES-1:0][STAT_BITS-1:0] updated;
  logic [STAT_BITS-1:0] beat_decay;
  logic [$clog2(BANKS)-1:0] bank;

  if (PARTS > 1) begin : g_bank_two
    assign bank = {beat_half, beat_part};
  end else begin : g_bank_one
    assign bank = beat_half;
  end

  assign beat_decay = decay[beat_kind];

  // Both reads are written as AND-OR over one-hot selects, which synthesis builds in fewer cells
  // than the equivalent mux trees.
  logic [1:0][BANKS-1:0]      bank_select;
  logic [1:0][CHANNELS/2-1:0] pair_select;

  for (genvar k = 0; k < 2; k++) begin : g_select
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_select[k][b] = (beat_kind == 1'(k)) && (bank == b);
    end
    for (genvar p = 0; p < CHANNELS / 2; p++) begin : g_pair
      assign pair_select[k][p] = (beat_kind == 1'(k)) && (scan_step == 6'(p));
    end
  end

  // Update lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0]  exponent;
    logic [14:0] magnitude;
    logic [14:0] current;
    logic [14:0] decayed;
    logic [16:0] operand_stat;
    logic [16:0] operand_decay;
    logic [16:0] operand_magnitude;
    logic [16:0] sum_bits;
    logic [15:0] carry_bits;
    logic [16:0] excess;
    logic        keep;

    assign exponent = beat_data[16*l+14 -: 8];

    always_comb begin
      current = '0;
      for (int k = 0; k < 2; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          current = current | (stat[k][b][l] & {STAT_BITS{bank_select[k][b]}});
        end
      end
    end

    always_comb begin
      if (exponent == 8'h00) begin
        magnitude = '0;
      end else if (exponent == 8'hFF) begin
        magnitude = LARGEST_FINITE;
      end else begin
        magnitude = beat_data[16*l+14 -: 15];
      end
    end

    assign decayed = current - beat_decay;

    // The decayed value is kept when current - decay - magnitude - 1 is not negative. We form that
    // sum with a carry-save step beside the subtraction instead of after it, to keep the loop short.
    // A negative current - decay is never kept, so no separate clamp at zero is needed.
    assign operand_stat = {2'b00, current};
    assign operand_decay = {2'b11, ~beat_decay};
    assign operand_magnitude = {2'b11, ~magnitude};
    assign sum_bits = operand_stat ^ operand_decay ^ operand_magnitude;
    assign carry_bits = (operand_stat[15:0] & operand_decay[15:0]) | (operand_stat[15:0] & operand_magnitude[15:0]) | (operand_decay[15:0] & operand_magnitude[15:0]);
    assign excess = sum_bits + {carry_bits, 1'b1};
    assign keep = !excess[16];

    assign updated[l] = keep ? decayed : magnitude;
  end

  // Write back through one clock gate per bank
  for (genvar k = 0; k < 2; k++) begin : g_kind
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic enable;
      logic gated_clk;
      logic [LANES-1:0][STAT_BITS-1:0] bank_stat;

      assign enable = rst_core || (beat_valid && (beat_kind == 1'(k)) && (bank == b));

      kvc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst_core) begin
          bank_stat <= '0;
        end else begin
          bank_stat <= updated;
        end
      end

      assign stat[k][b] = bank_stat;
    end
  end

  // Scan read: channels 2s and 2s+1 of the beat's kind
  logic [1:0][CHANNELS/2-1:0][1:0][STAT_BITS-1:0] pairs;

  assign pairs = stat;

  always_comb begin
    scan_stat = '0;
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < CHANNELS / 2; p++) begin
        scan_stat = scan_stat | (pairs[k][p] & {2*STAT_BITS{pair_select[k][p]}});
      end
    end
  end

endmodule
