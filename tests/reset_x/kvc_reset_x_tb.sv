// Reset check in four states, from an all-unknown start, which requires every control output of kvc_slice to be 0 or 1 after the resets
module kvc_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Minimum reset lengths, and the cycles rst_n needs to take effect
  localparam int RESET_CYCLES = 4;
  localparam int RESET_EFFECT = 4;
  localparam int PASS_THROUGH_DELAY = 2;

  localparam int TAIL_CYCLES = 200;

  localparam logic [3:0]  IR_USER_BIST = 4'b1000;
  localparam int          USER_BITS = 24;
  localparam int          IDCODE_SHIFTS = 8;

  // Clocks. tck is offset so that its edges meet neither a clk edge nor a sample.
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.3;
    forever #10 tck = !tck;
  end

  // Ports
  logic          rst_n;
  logic          trst_n;
  logic          wr_valid;
  logic          wr_ready;
  logic [1023:0] wr_data;
  logic [6:0]    wr_slot;
  logic          wr_kind;
  logic          wr_beat;
  logic          wr_cfg;
  logic          rd_req_valid;
  logic          rd_req_ready;
  logic [6:0]    rd_req_slot;
  logic          rd_req_kind;
  logic          rd_valid;
  logic          rd_ready;
  logic [1023:0] rd_data;
  logic          rd_beat;
  logic          pt_in_valid;
  logic [255:0]  pt_in_data;
  logic          pt_out_valid;
  logic [255:0]  pt_out_data;
  logic          tms;
  logic          tdi;
  logic          tdo;
  logic          tdo_en;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  kvc_slice dut (.*);

  // Stimulus. Valids, resets, TAP pins and test pins are driven from time 0. The payloads
  // (write beat, read request, pass-through data, scan_in) are left unknown: they are only
  // looked at together with a valid or with scan enabled, so no control output may depend on them here.
  // rd_ready is held low, so that rd_valid must be cleared by the reset and not by a drain.
  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    wr_valid = 1'b0;
    rd_req_valid = 1'b0;
    rd_ready = 1'b0;
    pt_in_valid = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
  end

  // Core reset for exactly its minimum length
  realtime core_release = -1.0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release = $realtime;
  end

  // TAP reset for one tck cycle, then scans that turn tdo_en on: part of IDCODE, the instruction
  // register, and the whole USER_BIST register. USER_BIST shifts in zeros so that BIST is not started.
  realtime tap_release = -1.0;
  bit      walk_done = 1'b0;

  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic tap_scan(input bit instruction, input logic [31:0] bits, input int length);
    tap_step(1'b1, 1'b0);
    if (instruction) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, bits[i]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  initial begin
    @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_release = $realtime;

    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_scan(1'b0, '0, IDCODE_SHIFTS);
    tap_scan(1'b1, 32'(IR_USER_BIST), 4);
    tap_scan(1'b0, '0, USER_BITS);
    walk_done = 1'b1;
  end

  // Checks, once a cycle just before the rising edge of clk
  typedef enum int {
    WR_READY,
    RD_REQ_READY,
    RD_VALID,
    RD_BEAT,
    PT_OUT_VALID,
    TDO_EN,
    TDO,
    SCAN_OUT,
    OUTPUTS
  } output_t;

  string   output_name [OUTPUTS] = '{"wr_ready", "rd_req_ready", "rd_valid", "rd_beat", "pt_out_valid",
                                     "tdo_en", "tdo", "scan_out"};
  int      misses [OUTPUTS];
  realtime first_miss [OUTPUTS];
  int      checked [OUTPUTS];

  function automatic void check(output_t which, logic [15:0] value);
    checked[which]++;
    if ($isunknown(value)) begin
      if (misses[which] == 0) begin
        first_miss[which] = $realtime;
        $display("%0.1f ns: %s is unknown (%b)", $realtime, output_name[which], value);
      end
      misses[which]++;
    end
  endfunction

  int  edges = 0;
  int  core_start = -1;
  bit  core_on = 1'b0;
  bit  tap_on = 1'b0;

  always @(posedge clk) begin
    edges++;
  end

  // An unknown pass-through output before the first edge shows that registers start unknown.
  // A run that had set them to values would prove nothing.
  bit four_state = 1'b0;

  initial begin
    #0.2;
    four_state = $isunknown(pt_out_valid) && $isunknown(wr_data[0]);
  end

  initial begin
    forever begin
      @(negedge clk);
      #0.4;

      if (core_release >= 0.0 && core_start < 0) begin
        core_start = edges + RESET_EFFECT;
      end
      core_on = core_start >= 0 && edges >= core_start;
      tap_on = tap_release >= 0.0;

      if (edges >= PASS_THROUGH_DELAY) begin
        check(PT_OUT_VALID, 16'(pt_out_valid));
      end
      if (core_on) begin
        check(WR_READY, 16'(wr_ready));
        check(RD_REQ_READY, 16'(rd_req_ready));
        check(RD_VALID, 16'(rd_valid));
        check(RD_BEAT, 16'(rd_beat));
      end
      if (tap_on) begin
        check(TDO_EN, 16'(tdo_en));
        if (tdo_en !== 1'b0) begin
          check(TDO, 16'(tdo));
        end
      end
      if (core_on && tap_on && test_mode == 1'b0) begin
        check(SCAN_OUT, scan_out);
      end
    end
  end

  // Verdict
  initial begin
    int total;
    int samples;

    wait (walk_done);
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.45;

    total = 0;
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      total += misses[i];
      samples += checked[i];
      $display("  %s: %0d samples, %0d unknown%s", output_name[i], checked[i], misses[i],
               misses[i] > 0 ? $sformatf(", the first at %0.1f ns", first_miss[i]) : "");
    end

    if (!four_state) begin
      $fatal(1, "reset X check: FAIL, registers did not start unknown, so the run proves nothing");
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (checked[i] == 0) begin
        $fatal(1, "reset X check: FAIL, %s was never checked", output_name[i]);
      end
    end
    if (total > 0) begin
      $fatal(1, "reset X check: FAIL, %0d unknown samples of control outputs after reset", total);
    end
    $display("reset X check: PASS, %0d samples over %0d clk cycles, core reset released at %0.1f ns, TAP reset at %0.1f ns",
             samples, edges, core_release, tap_release);
    $finish;
  end

endmodule
