// Write port: ready, port register, beat pairing and protocol-error flags.
// A beat 0 is always passed on and becomes pending; a beat 1 is passed on only when it matches
// the pending beat 0 in slot and kind. The port register hands a beat on in PARTS cycles of LANES
// channels each, and wr_ready stays low while the later parts are out, so the port takes a beat
// at most every PARTS cycles.
module kvc_write_ingress
  import kvc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_ready,
  input  logic                  rst_core,
  input  logic                  test_enable,

  // Write port
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [1023:0]         wr_data,
  input  logic [6:0]            wr_slot,
  input  logic                  wr_kind,
  input  logic                  wr_beat,
  input  logic                  wr_cfg,

  // BIST holds the port
  input  logic                  hold,

  // Data beat, one part a cycle
  output logic                  beat_valid,
  output logic                  beat_kind,
  output logic                  beat_half,
  output logic                  beat_part,
  output logic [6:0]            beat_slot,
  output logic [16*LANES-1:0]   beat_data,

  // A beat 0 is accepted in this cycle
  output logic                  beat0_accept,
  output logic                  beat0_kind,

  // Configuration packet
  output logic                  cfg_valid,
  output logic                  cfg_kind,
  output logic [31:0]           cfg_data,

  // Sticky flags: configuration between beats, orphan beat 0, lone beat 1
  output logic [2:0]            protocol_errors
);

  localparam int PARTS = CHANNELS / 2 / LANES;
  localparam int PART_BITS = 16 * LANES;

  if (PARTS != 1 && PARTS != 2) begin : g_lanes_check
    $error("LANES must be 32 or 64");
  end

  // Decode of the incoming transfer
  logic transfer;
  logic data_beat;
  logic config_packet;
  logic match;
  logic accept;
  logic lone_beat1;
  logic orphan_beat0;
  logic cfg_between;

  logic       pending_valid;
  logic [6:0] pending_slot;
  logic       pending_kind;

  assign transfer = wr_valid && wr_ready;
  assign data_beat = transfer && !wr_cfg;
  assign config_packet = transfer && wr_cfg;
  assign match = pending_valid && (wr_slot == pending_slot) && (wr_kind == pending_kind);
  assign accept = data_beat && (!wr_beat || match);

  assign beat0_accept = data_beat && !wr_beat;
  assign beat0_kind = wr_kind;

  assign lone_beat1 = data_beat && wr_beat && !match;
  assign orphan_beat0 = data_beat && pending_valid && (!wr_beat || !match);
  assign cfg_between = config_packet && pending_valid;

  // Ready. With two parts a beat, every transfer closes the port for the next cycle.
  always_ff @(posedge clk) begin
    if (rst_ready) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= !hold && !((PARTS > 1) && transfer);
    end
  end

  // Pending beat 0. BIST leaves it alone, so its beat 1 is taken after the run.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      pending_valid <= 1'b0;
    end else if (transfer) begin
      pending_valid <= data_beat && !wr_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      pending_slot <= wr_slot;
      pending_kind <= wr_kind;
    end
  end

  // Port register. The first part is taken from the port and the second from the rest register,
  // which loads on a transfer and is read in the cycle after it.
  logic                 first_part;
  logic [PART_BITS-1:0] part_data;
  logic                 port_kind;
  logic                 port_beat;
  logic [6:0]           port_slot;

  if (PARTS > 1) begin : g_two_parts
    logic [PART_BITS-1:0] rest_data;

    logic rest_clk;

    always_ff @(posedge clk) begin
      first_part <= transfer;
    end

    kvc_clock_gate u_rest_gate (
      .clk         (clk),
      .enable      (transfer),
      .test_enable (test_enable),
      .gclk        (rest_clk)
    );

    always_ff @(posedge rest_clk) begin
      rest_data <= wr_data[1023 -: PART_BITS];
    end

    always_ff @(posedge clk) begin
      if (first_part) begin
        part_data <= rest_data;
      end else begin
        part_data <= wr_data[PART_BITS-1:0];
      end
    end
  end else begin : g_one_part
    assign first_part = 1'b0;

    always_ff @(posedge clk) begin
      part_data <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!first_part) begin
      port_kind <= wr_kind;
      port_beat <= wr_beat;
      port_slot <= wr_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      beat_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      beat_valid <= accept || (beat_valid && first_part);
      cfg_valid <= config_packet;
    end
  end

  assign beat_kind = port_kind;
  assign beat_half = port_beat;
  assign beat_part = (PARTS > 1) && !first_part;
  assign beat_slot = port_slot;
  assign beat_data = part_data;
  assign cfg_kind = port_kind;
  assign cfg_data = part_data[31:0];

  // Protocol errors
  always_ff @(posedge clk) begin
    if (rst_core) begin
      protocol_errors <= 3'b000;
    end else begin
      protocol_errors[0] <= protocol_errors[0] || lone_beat1;
      protocol_errors[1] <= protocol_errors[1] || orphan_beat0;
      protocol_errors[2] <= protocol_errors[2] || cfg_between;
    end
  end

endmodule
