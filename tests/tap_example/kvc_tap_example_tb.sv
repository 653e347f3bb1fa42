// Replays the TAP examples of doc/test.rst with their own strings
module kvc_tap_example_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Example strings, first TCK cycle on the left
  localparam string RESET_TMS = "111110";
  localparam string RESET_TDI = "------";
  localparam string RESET_TDO = "------";

  localparam string IR_TMS = "1100000110";
  localparam string IR_TDI = "----0001--";
  localparam string IR_TDO = "----1010--";

  localparam string START_TMS = "10000000000000000000000000110";
  localparam string START_TDI = "---000000000000000000001101--";
  localparam string START_TDO = "---000000000000000000000000--";

  localparam int    WAIT_CYCLES = 600;

  localparam string READ_TMS = "10000000000000000000000000110";
  localparam string READ_TDI = "---000000000000000000000000--";
  localparam string READ_PASS_TDO = "---010000000000000000000000--";
  localparam string READ_FAIL_TDO = "---111010110010010001000000--";

  localparam string IDCODE_TMS = "1000000000000000000000000000000000110";
  localparam string IDCODE_TDO = "---10000000000001101010110100100100--";

  // Stuck-at bit of the macro 5 example
  localparam string       FAULT_INSTANCE = "u_dense_5";
  localparam int unsigned FAULT_ADDR = 'h93;
  localparam int unsigned FAULT_BIT = 17;

  localparam int READY_EDGES = 5;
  localparam real WATCHDOG_NS = 100000.0;

  // Clocks. We offset tck so that its edges never meet a clk edge.
  localparam real TCK_HALF = 10.0;
  localparam real TCK_OFFSET = 3.25;
  localparam real STROBE_LEAD = 1.0;

  logic clk = 1'b0;
  logic tck = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #(TCK_OFFSET);
    forever #(TCK_HALF) tck = !tck;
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

  // Failures
  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string what);
    $display("%0.3f ns: %s", $realtime, what);
    if (failures == 0)
      first_failure = what;
    failures++;
  endfunction

  function automatic string fill(byte symbol, int count);
    string text = "";
    for (int i = 0; i < count; i++)
      text = {text, string'(symbol)};
    return text;
  endfunction

  function automatic bit legal(string text);
    for (int i = 0; i < text.len(); i++)
      if (!(text[i] inside {"0", "1", "-"}))
        return 1'b0;
    return 1'b1;
  endfunction

  // One TAP step. A '-' on TDI is driven as 0. TDO is compared where the string holds 0 or 1,
  // and there tdo_en must be high too.
  task automatic play(string name, string tms_bits, string tdi_bits, string tdo_bits);
    string seen;
    bit    compared;
    bit    mismatch;

    if (tms_bits.len() != tdi_bits.len() || tms_bits.len() != tdo_bits.len() ||
        !legal(tms_bits) || !legal(tdi_bits) || !legal(tdo_bits)) begin
      fail($sformatf("%s: malformed strings, TMS %s, TDI %s, TDO %s", name, tms_bits, tdi_bits, tdo_bits));
      return;
    end

    seen = fill("-", tdo_bits.len());
    compared = 1'b0;
    mismatch = 1'b0;
    for (int i = 0; i < tms_bits.len(); i++) begin
      @(negedge tck);
      tms = tms_bits[i] == "1";
      tdi = tdi_bits[i] == "1";

      #(TCK_HALF - STROBE_LEAD);
      if (tdo_en === 1'b1)
        seen[i] = $sformatf("%b", tdo).getc(0);
      else if (tdo_en !== 1'b0)
        seen[i] = "?";
      if (tdo_bits[i] != "-") begin
        compared = 1'b1;
        if (seen[i] != tdo_bits[i])
          mismatch = 1'b1;
      end

      @(posedge tck);
    end

    if (compared)
      $display("%s: TDO %s", name, seen);
    if (mismatch)
      fail($sformatf("%s: TDO %s, expected %s", name, seen, tdo_bits));
  endtask

  // Resets, trst_n released first
  task automatic release_resets();
    #(3.0 * TCK_HALF);
    trst_n = 1'b1;
    repeat (8)
      @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    repeat (READY_EDGES)
      @(posedge clk);
    #0.3;
    if (wr_ready !== 1'b1 || rd_req_ready !== 1'b1)
      fail($sformatf("wr_ready %b and rd_req_ready %b after the core reset", wr_ready, rd_req_ready));
  endtask

  // Both resets asserted away from the tck edges
  task automatic reset_again();
    @(negedge tck);
    #(TCK_HALF / 2.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    release_resets();
  endtask

  // Start, wait and read
  task automatic bist_example(string name, string start_tdi, string read_tdo);
    play({name, ", reset"}, RESET_TMS, RESET_TDI, RESET_TDO);
    play({name, ", IR = USER_BIST"}, IR_TMS, IR_TDI, IR_TDO);
    play({name, ", start"}, START_TMS, start_tdi, START_TDO);
    play({name, ", wait"}, fill("0", WAIT_CYCLES), fill("-", WAIT_CYCLES), fill("-", WAIT_CYCLES));
    play({name, ", read"}, READ_TMS, READ_TDI, read_tdo);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("tap example: FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1, "tap example: watchdog");
  end

  initial begin
    string start_tdi;

    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_slot = '0;
    wr_kind = 1'b0;
    wr_beat = 1'b0;
    wr_cfg = 1'b0;
    rd_req_valid = 1'b0;
    rd_req_slot = '0;
    rd_req_kind = 1'b0;
    rd_ready = 1'b0;
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    kvc_fault_pkg::fault_enable = 1'b0;

    // Another release's start string can be given instead
    if (!$value$plusargs("start_tdi=%s", start_tdi))
      start_tdi = START_TDI;
    $display("start scan TDI %s", start_tdi);

    release_resets();

    // IDCODE
    play("idcode, reset", RESET_TMS, RESET_TDI, RESET_TDO);
    play("idcode, read", IDCODE_TMS, fill("-", IDCODE_TMS.len()), IDCODE_TDO);

    // Start, wait and read
    bist_example("pass example", start_tdi, READ_PASS_TDO);

    // Failure in macro 5
    reset_again();
    kvc_fault_pkg::fault_instance = FAULT_INSTANCE;
    kvc_fault_pkg::fault_addr = FAULT_ADDR;
    kvc_fault_pkg::fault_bit = FAULT_BIT;
    kvc_fault_pkg::fault_value = 1'b0;
    kvc_fault_pkg::fault_enable = 1'b1;
    bist_example("macro 5 example", start_tdi, READ_FAIL_TDO);
    kvc_fault_pkg::fault_enable = 1'b0;

    // Verdict
    if (failures > 0) begin
      $display("tap example: FAIL %0d step(s), the first %s", failures, first_failure);
      $fatal(1, "tap example: %0d failing step(s)", failures);
    end
    $display("tap example: PASS");
    $finish;
  end

endmodule
