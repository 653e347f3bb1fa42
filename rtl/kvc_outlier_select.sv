// Top-8 outlier selection per kind, stepped by data beats.
// After every 64th completed vector of a kind, its next 64 data beats each offer two channels,
// with the statistics read in the beat's first part cycle, before its update, to a ranked list of
// eight. Both candidates are registered and inserted in the following cycle. The list becomes the
// kind's mask in the cycle that inserts step 63.
module kvc_outlier_select
  import kvc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_core,
  input  logic                 test_enable,

  // Data beat, one part a cycle
  input  logic                 beat_valid,
  input  logic                 beat_kind,
  input  logic                 beat_half,
  input  logic                 beat_part,

  // Statistics read
  output logic [5:0]           scan_step,
  input  logic [1:0][14:0]     scan_stat,

  // Configuration
  input  logic [1:0][3:0]      outlier_count,

  // Masks as they stand after this cycle
  output logic [1:0][7:0][6:0] mask_index,
  output logic [1:0][7:0]      mask_valid
);

  // The scan check below starts at the first core reset, since the flops power up at random. Its
  // flag feeds nothing else and synthesis drops it.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      checking <= 1'b1;
    end
  end

  // Each beat counts once, at its first part
  logic beat_start;

  assign beat_start = beat_valid && !beat_part;

  // Vector count and scan step per kind
  logic [1:0][5:0] completed;
  logic [1:0]      scanning;
  logic [1:0][5:0] step;

  for (genvar k = 0; k < 2; k++) begin : g_count
    logic beat_of_kind;
    logic vector_done;

    assign beat_of_kind = beat_start && (beat_kind == 1'(k));
    assign vector_done = beat_of_kind && beat_half;

    always_ff @(posedge clk) begin
      if (rst_core) begin
        completed[k] <= '0;
        scanning[k] <= 1'b0;
        step[k] <= '0;
      end else begin
        if (vector_done) begin
          completed[k] <= completed[k] + 6'd1;
        end
        if (beat_of_kind && scanning[k]) begin
          step[k] <= step[k] + 6'd1;
          if (step[k] == 6'd63) begin
            scanning[k] <= 1'b0;
          end
        end else if (vector_done && (completed[k] == 6'd63)) begin
          scanning[k] <= 1'b1;
        end
      end
    end

    // A scan takes 64 beats and the next one is due 64 vectors later, so they never overlap.
    always_ff @(posedge clk) begin
      if (checking && !rst_core && vector_done && (completed[k] == 6'd63)) begin
        assert (!scanning[k]);
      end
    end
  end

  assign scan_step = step[beat_kind];

  // Candidate register
  logic                 candidate_valid;
  logic                 candidate_kind;
  logic [5:0]           candidate_step;
  logic [1:0][14:0]     candidate_stat;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= beat_start && scanning[beat_kind];
    end
  end

  always_ff @(posedge clk) begin
    candidate_kind <= beat_kind;
    candidate_step <= scan_step;
    candidate_stat <= scan_stat;
  end

  // Ranked lists
  logic [1:0][7:0][14:0] list_stat;
  logic [1:0][7:0][6:0]  list_channel;
  logic [1:0][7:0]       list_valid;

  logic [7:0][14:0] old_stat;
  logic [7:0][6:0]  old_channel;
  logic [7:0]       old_valid;
  logic             first;
  logic             last;

  assign first = candidate_step == 6'd0;
  assign last = candidate_step == 6'd63;
  assign old_stat = list_stat[candidate_kind];
  assign old_channel = list_channel[candidate_kind];
  assign old_valid = first ? 8'h00 : list_valid[candidate_kind];

  // Insertion of both candidates. Every entry and both candidates get their new rank from
  // parallel compares: an entry stays ahead of a candidate on a tie, and candidate 0 stays ahead
  // of candidate 1 on a tie. Entry i moves down by the number of candidates ahead of it.
  logic [6:0] channel_even;
  logic [6:0] channel_odd;
  logic [7:0] ahead_of_even;
  logic [7:0] ahead_of_odd;
  logic       odd_first;

  assign channel_even = {candidate_step, 1'b0};
  assign channel_odd = {candidate_step, 1'b1};
  assign odd_first = candidate_stat[1] > candidate_stat[0];

  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign ahead_of_even[i] = old_valid[i] && (old_stat[i] >= candidate_stat[0]);
    assign ahead_of_odd[i] = old_valid[i] && (old_stat[i] >= candidate_stat[1]);
  end

  // ahead_of_even and ahead_of_odd are thermometer codes, so the rank of each candidate among
  // the old entries is the position of the last one.
  logic [7:0] even_rank;
  logic [7:0] odd_rank;

  for (genvar r = 0; r < 8; r++) begin : g_rank
    if (r == 0) begin : g_top
      assign even_rank[r] = !ahead_of_even[0];
      assign odd_rank[r] = !ahead_of_odd[0];
    end else begin : g_middle
      assign even_rank[r] = ahead_of_even[r-1] && !ahead_of_even[r];
      assign odd_rank[r] = ahead_of_odd[r-1] && !ahead_of_odd[r];
    end
  end

  logic [7:0][14:0] new_stat;
  logic [7:0][6:0]  new_channel;
  logic [7:0]       new_valid;

  for (genvar q = 0; q < 8; q++) begin : g_entry
    logic stay;
    logic down_one;
    logic down_two;
    logic take_even;
    logic take_odd;

    assign stay = ahead_of_even[q] && ahead_of_odd[q];
    if (q >= 1) begin : g_one
      assign down_one = ahead_of_even[q-1] ^ ahead_of_odd[q-1];
    end else begin : g_no_one
      assign down_one = 1'b0;
    end
    if (q >= 2) begin : g_two
      assign down_two = !ahead_of_even[q-2] && !ahead_of_odd[q-2];
    end else begin : g_no_two
      assign down_two = 1'b0;
    end
    if (q >= 1) begin : g_after
      assign take_even = odd_first ? even_rank[q-1] : even_rank[q];
      assign take_odd = odd_first ? odd_rank[q] : odd_rank[q-1];
    end else begin : g_head
      assign take_even = !odd_first && even_rank[0];
      assign take_odd = odd_first && odd_rank[0];
    end

    always_comb begin
      new_stat[q] = '0;
      new_channel[q] = '0;
      new_valid[q] = 1'b0;
      if (stay) begin
        new_stat[q] = old_stat[q];
        new_channel[q] = old_channel[q];
        new_valid[q] = old_valid[q];
      end
      if (down_one) begin
        new_stat[q] = new_stat[q] | old_stat[(q+7)%8];
        new_channel[q] = new_channel[q] | old_channel[(q+7)%8];
        new_valid[q] = new_valid[q] | old_valid[(q+7)%8];
      end
      if (down_two) begin
        new_stat[q] = new_stat[q] | old_stat[(q+6)%8];
        new_channel[q] = new_channel[q] | old_channel[(q+6)%8];
        new_valid[q] = new_valid[q] | old_valid[(q+6)%8];
      end
      if (take_even) begin
        new_stat[q] = new_stat[q] | candidate_stat[0];
        new_channel[q] = new_channel[q] | channel_even;
        new_valid[q] = 1'b1;
      end
      if (take_odd) begin
        new_stat[q] = new_stat[q] | candidate_stat[1];
        new_channel[q] = new_channel[q] | channel_odd;
        new_valid[q] = 1'b1;
      end
    end
  end

  // List and mask write-back
  for (genvar k = 0; k < 2; k++) begin : g_list
    logic insert;
    logic install;
    logic installed;

    assign insert = candidate_valid && (candidate_kind == 1'(k));
    assign install = insert && last;

    logic list_clk;
    logic mask_clk;

    kvc_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (insert),
      .test_enable (test_enable),
      .gclk        (list_clk)
    );

    always_ff @(posedge list_clk) begin
      list_stat[k] <= new_stat;
      list_channel[k] <= new_channel;
      list_valid[k] <= new_valid;
    end

    kvc_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (install),
      .test_enable (test_enable),
      .gclk        (mask_clk)
    );

    logic [7:0][6:0] mask_channel;

    always_ff @(posedge mask_clk) begin
      mask_channel <= new_channel;
    end

    always_ff @(posedge clk) begin
      if (rst_core) begin
        installed <= 1'b0;
      end else if (install) begin
        installed <= 1'b1;
      end
    end

    // The quantizer takes its snapshot in the cycle before it needs it, so a mask installed at the
    // end of this cycle is passed on at once.
    assign mask_index[k] = install ? new_channel : mask_channel;

    for (genvar j = 0; j < OUTLIERS; j++) begin : g_valid
      assign mask_valid[k][j] = (installed || install) && (outlier_count[k] > 4'(j));
    end
  end

endmodule
