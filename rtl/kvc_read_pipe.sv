// Read pipeline: request queue, macro reads in phase, four-row buffer and dequantizer.
// A request reads the low half and side macros in the first phase-1 cycle after it is queued
// and the high half in the next cycle. The captured row waits in the buffer, and the dequantizer
// turns it into BF16 one part of LANES channels at a time (two or four parts a row) whenever the
// egress lets the pipeline advance. A request is only admitted while a buffer row is free for it,
// because the macro reads can't be stalled.
module kvc_read_pipe
  import kvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_ready,
  input  logic                rst_core,
  input  logic                test_enable,

  // Read request
  input  logic                rd_req_valid,
  output logic                rd_req_ready,
  input  logic [6:0]          rd_req_slot,
  input  logic                rd_req_kind,

  // BIST holds the port and waits for issued reads
  input  logic                hold,
  output logic                busy,

  // Store
  input  logic                phase,
  output logic                rlow_valid,
  output logic                rhigh_valid,
  output logic [7:0]          raddr,
  input  logic [511:0]        rdata_dense,
  input  logic [31:0]         rdata_scale,
  input  logic [127:0]        rdata_value,
  input  logic [63:0]         rdata_index,

  // Dequantized part of a beat
  input  logic                advance,
  output logic                deq_valid,
  output logic                deq_beat,
  output logic                deq_part,
  output logic [16*LANES-1:0] deq_data,
  output logic [127:0]        deq_value,
  output logic [63:0]         deq_index
);

  localparam int ROWS = 4;
  localparam int PARTS = CHANNELS / 2 / LANES;
  localparam int STEPS = 2 * PARTS;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int PART_GROUPS = LANES / 32;

  // Request queue, one entry per buffer row. Every taken request already holds a row, so the
  // queue can't overflow. The oldest request reads the low half in the first phase-1 cycle after
  // it is queued.
  logic                  accept;
  logic [1:0]            queue_tail;
  logic [1:0]            queue_head;
  logic [ROWS-1:0]       queued;
  logic [ROWS-1:0][7:0]  queue_addr;
  logic [7:0]            request_addr;

  assign accept = rd_req_valid && rd_req_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      queue_tail <= 2'd0;
      queue_head <= 2'd0;
    end else begin
      queue_tail <= queue_tail + 2'(accept);
      queue_head <= queue_head + 2'(rlow_valid);
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_queue
    always_ff @(posedge clk) begin
      if (rst_core) begin
        queued[r] <= 1'b0;
      end else if (accept && (queue_tail == r)) begin
        queued[r] <= 1'b1;
      end else if (rlow_valid && (queue_head == r)) begin
        queued[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && (queue_tail == r)) begin
        queue_addr[r] <= {rd_req_kind, rd_req_slot};
      end
    end
  end

  assign request_addr = queue_addr[queue_head];

  // Macro reads
  logic       high_valid;
  logic [7:0] high_addr;

  assign rlow_valid = queued[queue_head] && phase;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= rlow_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rlow_valid) begin
      high_addr <= request_addr;
    end
  end

  assign rhigh_valid = high_valid;
  assign raddr = phase ? request_addr : high_addr;
  assign busy = (queued != '0) || high_valid;

  // Read data reach the capture registers two cycles after the read
  logic low_arrive;
  logic high_arrive;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      low_arrive <= 1'b0;
      high_arrive <= 1'b0;
    end else begin
      low_arrive <= high_valid;
      high_arrive <= low_arrive;
    end
  end

  // Row buffer pointers. A row is readable once its low half is in, because the high half is
  // never needed before the cycle after the first part, when it has arrived too.
  logic [1:0]           write_row;
  logic [1:0]           read_row;
  logic [1:0]           read_row_next;
  logic [ROWS-1:0]      row_valid;
  logic [STEP_BITS-1:0] read_step;
  logic [STEP_BITS-1:0] read_step_next;
  logic                 head_valid;
  logic                 take;
  logic                 release_row;

  assign head_valid = row_valid[read_row];
  assign take = advance && head_valid;
  assign release_row = take && (read_step == STEP_BITS'(STEPS - 1));
  assign read_row_next = read_row + 2'(release_row);
  assign read_step_next = read_step + STEP_BITS'(take);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      write_row <= 2'd0;
      read_row <= 2'd0;
      read_step <= '0;
    end else begin
      write_row <= write_row + 2'(high_arrive);
      read_row <= read_row_next;
      read_step <= read_step_next;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row_valid
    always_ff @(posedge clk) begin
      if (rst_core) begin
        row_valid[r] <= 1'b0;
      end else if (low_arrive && (write_row == r)) begin
        row_valid[r] <= 1'b1;
      end else if (release_row && (read_row == r)) begin
        row_valid[r] <= 1'b0;
      end
    end
  end

  // One-hot copies of the head pointer and step drive the wide output muxes, one for the codes,
  // one for the scales and one for the side words. This keeps the decode and most of the select
  // fan-out off the dequantizer path.
  logic [ROWS*STEPS-1:0] select_codes;
  logic [ROWS*STEPS-1:0] select_scales;
  logic [ROWS-1:0]       select_side;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      select_codes <= (ROWS*STEPS)'(1);
      select_scales <= (ROWS*STEPS)'(1);
      select_side <= ROWS'(1);
    end else begin
      select_codes <= (ROWS*STEPS)'(1) << {read_row_next, read_step_next};
      select_scales <= (ROWS*STEPS)'(1) << {read_row_next, read_step_next};
      select_side <= ROWS'(1) << read_row_next;
    end
  end

  // Credits, one per buffer row. A request takes one, and beat 1 leaving its row gives it back.
  logic [2:0] rows_claimed;
  logic [2:0] rows_claimed_next;
  logic       room;

  assign rows_claimed_next = rows_claimed + {2'd0, accept} - {2'd0, release_row};
  assign room = rows_claimed_next < 3'(ROWS);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      rows_claimed <= 3'd0;
    end else begin
      rows_claimed <= rows_claimed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      rd_req_ready <= 1'b0;
    end else begin
      rd_req_ready <= !hold && room;
    end
  end

  // Row buffer, written straight from the capture registers on gated clocks
  logic [ROWS-1:0]        low_clk;
  logic [ROWS-1:0]        high_clk;
  logic [ROWS-1:0][255:0] row_dense_low;
  logic [ROWS-1:0][255:0] row_dense_high;
  logic [ROWS-1:0][31:0]  row_scale;
  logic [ROWS-1:0][127:0] row_value;
  logic [ROWS-1:0][63:0]  row_index;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    kvc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_arrive && (write_row == r)),
      .test_enable (test_enable),
      .gclk        (low_clk[r])
    );

    kvc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_arrive && (write_row == r)),
      .test_enable (test_enable),
      .gclk        (high_clk[r])
    );

    logic [255:0] dense_low;
    logic [255:0] dense_high;
    logic [31:0]  scale;
    logic [127:0] value;
    logic [63:0]  index;

    always_ff @(posedge low_clk[r]) begin
      dense_low <= rdata_dense[255:0];
      scale <= rdata_scale;
      value <= rdata_value;
      index <= rdata_index;
    end

    always_ff @(posedge high_clk[r]) begin
      dense_high <= rdata_dense[511:256];
    end

    assign row_dense_low[r] = dense_low;
    assign row_dense_high[r] = dense_high;
    assign row_scale[r] = scale;
    assign row_value[r] = value;
    assign row_index[r] = index;
  end

  // Head row, one part at a time. Step s is part s mod PARTS of beat s / PARTS.
  logic [4*LANES-1:0]       head_codes;
  logic [8*PART_GROUPS-1:0] head_scales;
  logic [127:0]             head_value;
  logic [63:0]              head_index;

  always_comb begin
    head_codes = '0;
    head_scales = '0;
    head_value = '0;
    head_index = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int p = 0; p < PARTS; p++) begin
        head_codes = head_codes | (row_dense_low[r][4*LANES*p +: 4*LANES] & {(4*LANES){select_codes[STEPS*r + p]}});
        head_codes = head_codes | (row_dense_high[r][4*LANES*p +: 4*LANES] & {(4*LANES){select_codes[STEPS*r + PARTS + p]}});
      end
      for (int s = 0; s < STEPS; s++) begin
        head_scales = head_scales | (row_scale[r][8*PART_GROUPS*s +: 8*PART_GROUPS] & {(8*PART_GROUPS){select_scales[STEPS*r + s]}});
      end
      head_value = head_value | (row_value[r] & {128{select_side[r]}});
      head_index = head_index | (row_index[r] & {64{select_side[r]}});
    end
  end

  // Dequantizer. The product q * 2^(scale - 127) is exact in BF16. Its exponent is the scale
  // raised by the position of the leading one of |q| (0 to 3), and the two bits below that one
  // form the fraction. The table gives that position one-hot for each code (all zero for q = 0)
  // and the fraction.
  localparam logic [5:0] SHAPE [16] = '{
    6'b0000_00, 6'b0001_00, 6'b0010_00, 6'b0010_10,
    6'b0100_00, 6'b0100_01, 6'b0100_10, 6'b0100_11,
    6'b1000_00, 6'b0100_11, 6'b0100_10, 6'b0100_01,
    6'b0100_00, 6'b0010_10, 6'b0010_00, 6'b0001_00
  };

  function automatic logic [15:0] dequantize(input logic [3:0] code, input logic [3:0][7:0] exponent);
    logic [5:0] shape;
    logic [7:0] raised;
    shape = SHAPE[code];
    raised = '0;
    for (int k = 0; k < 4; k++) begin
      raised = raised | (exponent[k] & {8{shape[2 + k]}});
    end
    return {code[3], raised, shape[1:0], 5'd0};
  endfunction

  logic [PART_GROUPS-1:0][3:0][7:0] group_exponent;
  logic [16*LANES-1:0]              lane_value;

  for (genvar g = 0; g < PART_GROUPS; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_step
      assign group_exponent[g][k] = head_scales[8*g +: 8] + 8'(k);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_value[16*l +: 16] = dequantize(head_codes[4*l +: 4], group_exponent[l / 32]);
  end

  // Dequantized part register
  logic deq_clk;

  kvc_clock_gate u_deq_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (deq_clk)
  );

  always_ff @(posedge deq_clk) begin
    deq_beat <= read_step[STEP_BITS-1];
    deq_part <= (PARTS > 1) && read_step[0];
    deq_data <= lane_value;
    deq_value <= head_value;
    deq_index <= head_index;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      deq_valid <= 1'b0;
    end else if (advance) begin
      deq_valid <= head_valid;
    end
  end

endmodule
