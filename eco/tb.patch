--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench of kvc_slice, one run for each +test=NAME
+// Self-checking testbench of kvc_slice, one run for each +test=NAME or +test=NAME,NAME,...
 module kvc_tb;
 
   timeunit 1ns;
@@ -15,6 +15,7 @@
   localparam logic [3:0]  IR_CAPTURE = 4'b0101;
   localparam logic [31:0] IDCODE_VALUE = 32'h14B5_6001;
   localparam int          USER_BITS = 24;
+  localparam int          PAUSED_READ = -1;
 
   localparam int BIST_LIMIT = 11999;
   localparam int RAW_LIMIT = 12;
@@ -613,16 +614,41 @@
       fail($sformatf("IR captured %b, expected %b", captured[3:0], IR_CAPTURE));
   endtask
 
-  task automatic user_scan(input bit start, output logic [23:0] status);
+  task automatic user_write(input logic [23:0] data, output logic [23:0] status);
     logic [63:0] captured;
 
     if (tap_ir != IR_USER_BIST || tap_state != RTI)
       tap_instruction(IR_USER_BIST);
-    tap_scan_dr({63'd0, start}, USER_BITS, captured);
+    tap_scan_dr({40'd0, data}, USER_BITS, captured);
     status = captured[23:0];
     report(stim.user_problem(status));
   endtask
 
+  // Update-DR takes the start from bit 23, the last bit shifted in
+  task automatic user_scan(input bit start, output logic [23:0] status);
+    user_write({start, 23'd0}, status);
+  endtask
+
+  // A USER_BIST scan that shifts in the given number of zeros. A length of 0 goes from Capture-DR
+  // through Exit1-DR to Update-DR, and PAUSED_READ takes the same path by way of Pause-DR.
+  task automatic user_read(input int length, output logic [63:0] captured);
+    if (tap_ir != IR_USER_BIST || tap_state != RTI)
+      tap_instruction(IR_USER_BIST);
+    captured = '0;
+    if (length == PAUSED_READ)
+      tap_walk(128'b0110_0101, '0, 8);
+    else
+      tap_scan_dr(64'd0, length, captured);
+  endtask
+
+  function automatic string read_name(int length);
+    if (length == PAUSED_READ)
+      return "a read through Pause-DR";
+    if (length == 0)
+      return "Capture-DR to Exit1-DR and Update-DR";
+    return $sformatf("a read of %0d zero bits", length);
+  endfunction
+
   function automatic void check_status(logic [23:0] status, logic [1:0] result, logic [2:0] flags, string where);
     report(stim.status_problem(status, result, flags, where));
   endfunction
@@ -768,7 +794,8 @@
   endtask
 
   // BIST run through the TAP, polled until the result leaves "running"
-  task automatic run_bist(output logic [23:0] status, output int cycles, input bit restart = 0);
+  task automatic run_bist(output logic [23:0] status, output int cycles, input bit restart = 0,
+                          input logic [23:0] start = 24'h80_0000);
     logic [23:0] earlier;
     int reads;
     int running;
@@ -777,7 +804,7 @@
 
     runs = bist_runs;
     bist_expected = 1;
-    user_scan(1'b1, earlier);
+    user_write(start, earlier);
     if (earlier[1:0] === RESULT_RUNNING)
       fail("BIST read running before it was started");
 
@@ -1541,11 +1568,55 @@
     end
   endtask
 
-  // A random TAP walk that ends anywhere, then a random wait
+  // Whether a walk from Run-Test/Idle under the given instruction would start BIST. The last TMS
+  // and TDI stay on the pins after a walk, so the TAP is followed for eight cycles more.
+  function automatic bit walk_starts_bist(logic [127:0] modes, logic [127:0] data, int steps, logic [3:0] code);
+    int state;
+    logic [3:0] instruction;
+    bit start;
+    bit mode;
+    bit value;
+    int last;
+
+    if (steps == 0)
+      return 0;
+    state = RTI;
+    instruction = IR_CAPTURE;
+    start = 0;
+    for (int i = 0; i < steps + 8; i++) begin
+      last = i < steps ? i : steps - 1;
+      mode = modes[last];
+      value = data[last];
+      case (state)
+        TLR:        code = IR_IDCODE;
+        CAPTURE_IR: instruction = IR_CAPTURE;
+        SHIFT_IR:   instruction = {value, instruction[3:1]};
+        UPDATE_IR:  code = instruction;
+        CAPTURE_DR: start = 0;
+        SHIFT_DR:   start = value;
+        UPDATE_DR:  if (code == IR_USER_BIST && start) return 1;
+        default: ;
+      endcase
+      state = tap_next(state, mode);
+    end
+    return 0;
+  endfunction
+
+  // A random TAP walk that ends anywhere, then a random wait. A walk that would start BIST is drawn
+  // again, because any walk that leaves a 1 as the last bit shifted into USER_BIST now starts a run,
+  // and the tests that use these walks expect none.
   task automatic random_tap_state();
+    logic [127:0] modes;
+    logic [127:0] data;
+    int steps;
+
     tap_to_idle();
-    tap_walk({$urandom(), $urandom(), $urandom(), $urandom()}, {$urandom(), $urandom(), $urandom(), $urandom()},
-             $urandom_range(30, 0));
+    do begin
+      modes = {$urandom(), $urandom(), $urandom(), $urandom()};
+      data = {$urandom(), $urandom(), $urandom(), $urandom()};
+      steps = $urandom_range(30, 0);
+    end while (walk_starts_bist(modes, data, steps, tap_ir));
+    tap_walk(modes, data, steps);
     random_delay(40);
   endtask
 
@@ -2077,6 +2148,169 @@
       send_read(8'(v * 16), 0);
   endtask
 
+  // No BIST run may start in the 40 cycles after a scan, and none may be running
+  task automatic expect_no_start(int runs, string what, string where);
+    wait_cycles(40);
+    if (bist_runs != runs)
+      fail($sformatf("%s: %s started BIST", where, what));
+    else if (bist_active)
+      fail($sformatf("%s: BIST is still running after %s", where, what));
+  endtask
+
+  // A full read must still give the status from before
+  task automatic expect_status(logic [23:0] status, string what, string where);
+    logic [23:0] again;
+
+    user_scan(1'b0, again);
+    if (again !== status)
+      fail($sformatf("%s: status %h after %s, %h before it", where, again, what, status));
+  endtask
+
+  // A status read that must start nothing. Its captured bits must match the status, and the bits
+  // beyond 24 must be the first zeros shifted in.
+  task automatic quiet_read(int length, logic [23:0] status, string where);
+    logic [63:0] captured;
+    int runs;
+
+    runs = bist_runs;
+    user_read(length, captured);
+    for (int i = 0; i < length; i++)
+      if (captured[i] !== (i < USER_BITS ? status[i] : 1'b0)) begin
+        fail($sformatf("%s: %s shifted out %b at bit %0d of status %h", where, read_name(length), captured[i], i,
+                       status));
+        break;
+      end
+    expect_no_start(runs, read_name(length), where);
+    expect_status(status, read_name(length), where);
+  endtask
+
+  // Status reads of every length after a fail, during a run and after a pass, with scans under the
+  // other instructions and with bit 0 set. Only a 1 shifted last into USER_BIST may start a run.
+  task automatic test_bist_read();
+    logic [23:0] status;
+    logic [23:0] failed;
+    logic [23:0] running;
+    logic [63:0] captured;
+    logic [4:0] expected;
+    int lengths [$];
+    int cycles;
+    int runs;
+    int macro;
+    int bit_index;
+    logic [7:0] address;
+    bit value;
+    longint stop;
+
+    ready_percent = 100;
+    pt_percent = 30;
+    lengths = '{0, 1, 23, 24, 25, 40, PAUSED_READ};
+
+    // Before any run
+    foreach (lengths[i])
+      quiet_read(lengths[i], 24'd0, "before BIST");
+
+    // A failing run, with the fault taken away afterwards so that any new run would pass. Bit 0 of
+    // the start scan is set as well, so that release 1.0 also fails and the reads below show why.
+    macro = $urandom_range(10, 0);
+    address = 8'($urandom());
+    bit_index = $urandom_range(macro_width(macro) - 1, 0);
+    value = 1'($urandom());
+    kvc_fault_pkg::fault_instance = fault_site(macro);
+    kvc_fault_pkg::fault_addr = address;
+    kvc_fault_pkg::fault_bit = bit_index;
+    kvc_fault_pkg::fault_value = value;
+    kvc_fault_pkg::fault_enable = 1'b1;
+    run_bist(failed, cycles, 1'b0, 24'h80_0001);
+    kvc_fault_pkg::fault_enable = 1'b0;
+    expected = stim.first_failure(bit_index, address, value);
+    $display("fault in macro %0d address %0d bit %0d stuck at %0d: status %h", macro, address, bit_index, value, failed);
+    check_status(failed, RESULT_FAIL, 3'b000, "BIST with a stuck-at bit");
+    if (failed[5:2] !== 4'(macro) || failed[13:6] !== address || failed[15:14] !== expected[4:3]
+        || failed[18:16] !== expected[2:0])
+      fail($sformatf("BIST names macro %0d address %0d background %0d element %0d for a fault in macro %0d at %0d",
+                     failed[5:2], failed[13:6], failed[15:14], failed[18:16], macro, address));
+
+    // Every read length twice after the fail
+    for (int round = 0; round < 2; round++)
+      foreach (lengths[i])
+        quiet_read(lengths[i], failed, "after a fail");
+
+    // Bit 0 set and bit 23 clear, which started BIST in release 1.0
+    runs = bist_runs;
+    user_write(24'h7F_FFFF, status);
+    if (status !== failed)
+      fail($sformatf("a scan with bit 0 set captured %h for %h", status, failed));
+    expect_no_start(runs, "a scan with bit 0 set and bit 23 clear", "after a fail");
+    expect_status(failed, "a scan with bit 0 set", "after a fail");
+
+    // Update-DR under IDCODE and BYPASS with ones in the shift register, then a USER_BIST capture
+    // straight to Update-DR, which must clear the 1 that IDCODE left in bit 23
+    runs = bist_runs;
+    tap_instruction(IR_IDCODE);
+    tap_scan_dr('1, 32, captured);
+    if (captured[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE read %h after a fail", captured[31:0]));
+    tap_scan_dr('1, 0, captured);
+    expect_no_start(runs, "Update-DR under IDCODE", "after a fail");
+    runs = bist_runs;
+    tap_instruction(IR_BYPASS);
+    tap_scan_dr('1, 40, captured);
+    if (captured[39:0] !== {39'h7F_FFFF_FFFF, 1'b0})
+      fail($sformatf("BYPASS shifted %h for ones", captured[39:0]));
+    expect_no_start(runs, "Update-DR under BYPASS", "after a fail");
+    tap_instruction(IR_IDCODE);
+    tap_scan_dr('1, 0, captured);
+    tap_instruction(IR_USER_BIST);
+    quiet_read(0, failed, "after IDCODE");
+
+    // Reads during a run that a 24-bit scan with bit 23 set starts
+    runs = bist_runs;
+    bist_expected = 1;
+    user_scan(1'b1, status);
+    if (status !== failed)
+      fail($sformatf("the start scan captured %h for %h", status, failed));
+    stop = cycle + 2000;
+    do
+      user_scan(1'b0, status);
+    while (status[1:0] !== RESULT_RUNNING && cycle < stop);
+    running = {22'd0, RESULT_RUNNING};
+    if (status !== running)
+      fail($sformatf("status %h after a start from a fail, not running", status));
+    foreach (lengths[i]) begin
+      user_read(lengths[i], captured);
+      for (int b = 0; b < lengths[i]; b++)
+        if (captured[b] !== (b < USER_BITS ? running[b] : 1'b0)) begin
+          fail($sformatf("%s during a run shifted out %b at bit %0d", read_name(lengths[i]), captured[b], b));
+          break;
+        end
+    end
+    user_scan(1'b0, status);
+    if (status !== running)
+      fail($sformatf("status %h after the reads during a run, not running", status));
+    stop = cycle + 20000;
+    while (status[1:0] === RESULT_RUNNING && cycle < stop)
+      user_scan(1'b0, status);
+    wait_cycles(4);
+    check_status(status, RESULT_PASS, 3'b000, "run with reads during it");
+    if (bist_runs != runs + 1)
+      fail($sformatf("%0d BIST runs seen for one start with reads during the run", bist_runs - runs));
+    if (bist_active)
+      fail("the readies are still low after BIST reported its result");
+    expected_result = RESULT_PASS;
+
+    // Every read length after the pass
+    foreach (lengths[i])
+      quiet_read(lengths[i], status, "after a pass");
+
+    // A 24-bit scan with bit 23 set starts exactly one run
+    run_bist(status, cycles);
+    check_status(status, RESULT_PASS, 3'b000, "BIST started by bit 23");
+    wait_cycles(300);
+    if (bist_runs != runs + 2)
+      fail($sformatf("%0d BIST runs from the last two starts", bist_runs - runs));
+    expect_status(status, "the last run", "after the last run");
+  endtask
+
   // BF16 values of every class, in groups whose scales reach both clamps
   task automatic test_special();
     vector_t vector;
@@ -2215,10 +2449,29 @@
     wait_idle(1000);
   endtask
 
+  // Each later test of a list starts from idle ports, the bench's defaults and both resets. The
+  // resets are needed because tests expect the state after power-up (special, for example, needs
+  // kind 0 without a mask for its worked values).
+  task automatic next_test(string name);
+    wait_idle(5000);
+    wait_cycles(20);
+    ready_percent = 100;
+    pt_percent = 50;
+    log_responses = 0;
+    auto_read_percent = 0;
+    auto_read_delay = 0;
+    stim.response_log.delete();
+    pulse_tap_reset();
+    core_reset(4);
+    $display("test %s", name);
+  endtask
+
   // Start-up and dispatch
 
   initial begin
     real value;
+    string tests [$];
+    int first;
 
     errors = 0;
     finished = 0;
@@ -2316,14 +2569,24 @@
     else
       period_ns = 1.0;
 
-    case (test_name)
-      "workload":    watchdog_ns = 60000.0;
-      "bist":        watchdog_ns = 120000.0;
-      "bist_fault":  watchdog_ns = 450000.0;
-      "core_reset":  watchdog_ns = 150000.0;
-      "tap_reset":   watchdog_ns = 300000.0;
-      default:       watchdog_ns = 80000.0;
-    endcase
+    // A list of tests runs them in turn, and the watchdog allows for each
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        tests.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    watchdog_ns = 0.0;
+    foreach (tests[i])
+      case (tests[i])
+        "workload":    watchdog_ns += 60000.0;
+        "bist":        watchdog_ns += 120000.0;
+        "bist_fault":  watchdog_ns += 450000.0;
+        "bist_read":   watchdog_ns += 150000.0;
+        "core_reset":  watchdog_ns += 150000.0;
+        "tap_reset":   watchdog_ns += 300000.0;
+        default:       watchdog_ns += 80000.0;
+      endcase
 
     // Both resets from time 0, each beyond its minimum length
     #(3.0 * TCK_HALF);
@@ -2355,21 +2618,26 @@
     tap_checking = 1;
     $display("test %s, clk period %0.3f ns", test_name, period_ns);
 
-    case (test_name)
-      "workload":   test_workload();
-      "random":     test_random();
-      "golden":     test_golden();
-      "config":     test_config();
-      "raw":        test_raw();
-      "protocol":   test_protocol();
-      "core_reset": test_core_reset();
-      "tap_reset":  test_tap_reset();
-      "tap":        test_tap();
-      "bist":       test_bist();
-      "bist_fault": test_bist_fault();
-      "special":    test_special();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0)
+        next_test(tests[i]);
+      case (tests[i])
+        "workload":   test_workload();
+        "random":     test_random();
+        "golden":     test_golden();
+        "config":     test_config();
+        "raw":        test_raw();
+        "protocol":   test_protocol();
+        "core_reset": test_core_reset();
+        "tap_reset":  test_tap_reset();
+        "tap":        test_tap();
+        "bist":       test_bist();
+        "bist_fault": test_bist_fault();
+        "bist_read":  test_bist_read();
+        "special":    test_special();
+        default:      fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
 
     wait_idle(5000);
     wait_cycles(20);
