--- a/tb/kvc_fault_pkg.sv
+++ b/tb/kvc_fault_pkg.sv
@@ -1,4 +1,5 @@
-// One stuck-at fault in one macro model, placed by a testbench before or during a run
+// One stuck-at fault in one macro model, placed by a testbench before or during a run, and the
+// scan shift check of the macro pins
 package kvc_fault_pkg;
 
   // The fault is in every macro model whose instance path contains fault_instance
@@ -18,9 +19,22 @@
     return 1'b0;
   endfunction
 
-  // The placed fault hits this read
+  // The placed fault hits this read. The path is matched last, and only at the fault's address,
+  // because matching it on every read of every macro slows a BIST run by about 15%.
   function automatic bit fault_hits(string path, int unsigned addr, int unsigned width);
-    return fault_enable && (addr == fault_addr) && (fault_bit < width) && (fault_instance.len() > 0) && contains(path, fault_instance);
+    if (!fault_enable || addr != fault_addr || fault_bit >= width || fault_instance.len() == 0)
+      return 1'b0;
+    return contains(path, fault_instance);
+  endfunction
+
+  // Set by a testbench while it holds scan_en high. A macro clock edge with ce_in or we_in not low is
+  // then an error, and is counted.
+  bit          shift_check = 1'b0;
+  int unsigned shift_accesses = 0;
+
+  function automatic void shift_access(string path, logic ce, logic we);
+    shift_accesses++;
+    $error("%s: clock edge in scan shift with ce_in %b and we_in %b", path, ce, we);
   endfunction
 
 endpackage
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -13,8 +13,11 @@
   localparam logic [3:0]  IR_USER_BIST = 4'b1000;
   localparam logic [3:0]  IR_BYPASS = 4'b1111;
   localparam logic [3:0]  IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14B5_6001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24B5_6001;
   localparam int          USER_BITS = 24;
+  localparam logic [3:0]  START_CODE = 4'b1011;
+  localparam logic [23:0] START_WORD = 24'hB0_0000;
+  localparam logic [23:0] START_ANY_RELEASE = 24'hB0_0001;
   localparam int          PAUSED_READ = -1;
 
   localparam int BIST_LIMIT = 11999;
@@ -225,15 +228,22 @@
   int         trst_events;
   int         exit1_dr_count;
   logic [1:0] expected_result;
+  int         start_base;
+
+  // Clock stop and scan shift
+  bit clk_stopped;
+  bit scan_window;
 
   // Clocks
 
+  // A stopped clk stays low and restarts on its own grid, so its edges still miss every tck edge
   initial begin
     clk = 1'b0;
     wait (period_ns > 0.0);
     forever begin
       #(period_ns / 2.0);
-      clk = ~clk;
+      if (clk || !clk_stopped)
+        clk = ~clk;
     end
   end
 
@@ -263,6 +273,25 @@
 
     next = cycle + 1;
 
+    // Random transfers keep the macros busy in the RTL while scan_en is high. Nothing is recorded,
+    // and the pass-through check starts again after the window.
+    if (scan_window) begin
+      wr_valid = chance(60);
+      wr_data = stim.random_beat();
+      wr_slot = 7'($urandom());
+      wr_kind = 1'($urandom());
+      wr_beat = 1'($urandom());
+      wr_cfg = 1'b0;
+      rd_req_valid = chance(60);
+      rd_req_slot = 7'($urandom());
+      rd_req_kind = 1'($urandom());
+      rd_ready = 1'b1;
+      pt_in_valid = chance(pt_percent);
+      pt_in_data = stim.random_bus();
+      pt_driven = 0;
+      return;
+    end
+
     if (!wr_valid || write_taken) begin
       if (stim.write_queue.size() > 0 && stim.write_queue[0].not_before <= next
           && next > last_write_cycle + stim.write_queue[0].gap) begin
@@ -363,6 +392,8 @@
     bist_runs++;
     bist_request_high = 0;
     score.forget_all();
+    assert (bist_runs - start_base <= 1)
+      else $error("kvc_tb: BIST run %0d from one start scan", bist_runs - start_base);
   endfunction
 
   // Around a core reset the readies are low from the 4th clk edge after rst_n falls and high again
@@ -420,6 +451,12 @@
         end else begin
           fail($sformatf("wr_ready %b and rd_req_ready %b after clk edge %0d from the rise of rst_n",
                          wr_ready, rd_req_ready, READY_RISE_EDGE));
+
+          // Both readies held is a run all the same, and counts against its start
+          if (wr_ready === 1'b0 && rd_req_ready === 1'b0) begin
+            bist_expected = 1;
+            bist_hold_started();
+          end
         end
       end
     end else begin
@@ -614,39 +651,78 @@
       fail($sformatf("IR captured %b, expected %b", captured[3:0], IR_CAPTURE));
   endtask
 
-  task automatic user_write(input logic [23:0] data, output logic [23:0] status);
+  // One process makes every USER_BIST scan, as it walks every TMS sequence, so that the scan is
+  // compiled once rather than into each of its many callers. A start code is taken when the status
+  // before it isn't running, and may then run BIST once. The run can begin before the scan ends, so
+  // the count starts again before the scan and goes back to the earlier start if the capture shows
+  // that this one was ignored.
+  logic [23:0] user_data;
+  logic [23:0] user_status;
+  bit          user_go;
+
+  initial begin : user_agent
     logic [63:0] captured;
+    int earlier_base;
 
-    if (tap_ir != IR_USER_BIST || tap_state != RTI)
-      tap_instruction(IR_USER_BIST);
-    tap_scan_dr({40'd0, data}, USER_BITS, captured);
-    status = captured[23:0];
-    report(stim.user_problem(status));
+    user_go = 0;
+    forever begin
+      wait (user_go);
+      if (tap_ir != IR_USER_BIST || tap_state != RTI)
+        tap_instruction(IR_USER_BIST);
+      earlier_base = start_base;
+      if (user_data[23:20] == START_CODE)
+        start_base = bist_runs;
+      tap_scan_dr({40'd0, user_data}, USER_BITS, captured);
+      user_status = captured[23:0];
+      if (user_data[23:20] == START_CODE && user_status[1:0] === RESULT_RUNNING)
+        start_base = earlier_base;
+      report(stim.user_problem(user_status));
+      assert (user_status[1:0] === RESULT_FAIL || user_status[18:2] === '0)
+        else $error("kvc_tb: USER_BIST reads result %0d with failure fields %h", user_status[1:0], user_status[18:2]);
+      user_go = 0;
+    end
+  end
+
+  task automatic user_write(input logic [23:0] data, output logic [23:0] status);
+    user_data = data;
+    user_go = 1;
+    wait (!user_go);
+    status = user_status;
   endtask
 
-  // Update-DR takes the start from bit 23, the last bit shifted in
+  // A status read of 24 zeros, or the start word
   task automatic user_scan(input bit start, output logic [23:0] status);
-    user_write({start, 23'd0}, status);
+    user_write(start ? START_WORD : 24'd0, status);
   endtask
 
-  // A USER_BIST scan that shifts in the given number of zeros. A length of 0 goes from Capture-DR
-  // through Exit1-DR to Update-DR, and PAUSED_READ takes the same path by way of Pause-DR.
-  task automatic user_read(input int length, output logic [63:0] captured);
+  // A USER_BIST scan that shifts in the given number of zeros or ones, with tdi at that value
+  // throughout, as an undriven pin gives ones. A length of 0 goes from Capture-DR through Exit1-DR
+  // to Update-DR, and PAUSED_READ takes the same path by way of Pause-DR.
+  task automatic user_read(input int length, input bit fill, output logic [127:0] captured);
+    int lead;
+
     if (tap_ir != IR_USER_BIST || tap_state != RTI)
       tap_instruction(IR_USER_BIST);
     captured = '0;
-    if (length == PAUSED_READ)
-      tap_walk(128'b0110_0101, '0, 8);
-    else
-      tap_scan_dr(64'd0, length, captured);
+    if (length == PAUSED_READ) begin
+      tap_walk(128'b0110_0101, {128{fill}}, 8);
+    end else begin
+      tap_to_idle();
+      lead = stim.scan_lead(1'b0);
+      tap_walk(stim.scan_modes(1'b0, length), {128{fill}}, lead + length + 2);
+      for (int i = 0; i < length; i++)
+        captured[i] = walk_seen[lead + i];
+    end
   endtask
 
-  function automatic string read_name(int length);
+  function automatic string read_name(int length, bit fill);
     if (length == PAUSED_READ)
       return "a read through Pause-DR";
     if (length == 0)
       return "Capture-DR to Exit1-DR and Update-DR";
-    return $sformatf("a read of %0d zero bits", length);
+    if (fill)
+      return $sformatf("a read of %0d ones", length);
+    return $sformatf("a read of %0d zeros", length);
   endfunction
 
   function automatic void check_status(logic [23:0] status, logic [1:0] result, logic [2:0] flags, string where);
@@ -683,18 +759,26 @@
   // Resets
 
   // rst_n low for the given number of clk periods, asserted away from the clock edges
-  task automatic pulse_core_reset(int periods);
+  task automatic hold_core_reset();
     reset_window = 1;
     reset_acted = 0;
     reset_released = 0;
     reset_assert_cycle = cycle;
     rst_n = 1'b0;
-    #(period_ns * periods);
+  endtask
+
+  task automatic release_core_reset();
     rst_n = 1'b1;
     reset_release_cycle = cycle;
     reset_released = 1;
   endtask
 
+  task automatic pulse_core_reset(int periods);
+    hold_core_reset();
+    #(period_ns * periods);
+    release_core_reset();
+  endtask
+
   task automatic core_reset(int periods);
     @(negedge clk);
     #(period_ns * (0.05 + 0.4 * $urandom_range(100, 0) / 100.0));
@@ -718,6 +802,26 @@
     trst_n = 1'b1;
   endtask
 
+  // Readies low up to the 5th clk edge after rst_n rises from a reset that the bench does not
+  // follow cycle by cycle (power-up and scan), and high from it
+  task automatic check_first_release(string where);
+    while (cycle < reset_release_cycle + READY_RISE_EDGE - 1)
+      @(negedge clk);
+    if (wr_ready !== 1'b0 || rd_req_ready !== 1'b0)
+      fail($sformatf("wr_ready %b and rd_req_ready %b before clk edge %0d from %s",
+                     wr_ready, rd_req_ready, READY_RISE_EDGE, where));
+    @(negedge clk);
+    if (wr_ready !== 1'b1 || rd_req_ready !== 1'b1) begin
+      fail($sformatf("wr_ready %b and rd_req_ready %b after clk edge %0d from %s",
+                     wr_ready, rd_req_ready, READY_RISE_EDGE, where));
+      repeat (40)
+        if (wr_ready !== 1'b1 || rd_req_ready !== 1'b1)
+          @(negedge clk);
+      if (wr_ready !== 1'b1 || rd_req_ready !== 1'b1)
+        finish_bench();
+    end
+  endtask
+
   // Traffic helpers
 
   function automatic vector_t activation(logic [127:0] hot, int spread);
@@ -795,7 +899,7 @@
 
   // BIST run through the TAP, polled until the result leaves "running"
   task automatic run_bist(output logic [23:0] status, output int cycles, input bit restart = 0,
-                          input logic [23:0] start = 24'h80_0000);
+                          input logic [23:0] start = START_WORD);
     logic [23:0] earlier;
     int reads;
     int running;
@@ -1568,12 +1672,14 @@
     end
   endtask
 
-  // Whether a walk from Run-Test/Idle under the given instruction would start BIST. The last TMS
-  // and TDI stay on the pins after a walk, so the TAP is followed for eight cycles more.
+  // Whether a walk from Run-Test/Idle under the given instruction would start BIST. Capture-DR
+  // loads 0 into bits 23 and 22, and the protocol flags in bits 21 and 20 drop out of the start
+  // field before they could complete the code, so the field is modelled as starting from 0. The
+  // last TMS and TDI stay on the pins after a walk, so the TAP is followed for eight cycles more.
   function automatic bit walk_starts_bist(logic [127:0] modes, logic [127:0] data, int steps, logic [3:0] code);
     int state;
     logic [3:0] instruction;
-    bit start;
+    logic [3:0] field;
     bit mode;
     bit value;
     int last;
@@ -1582,7 +1688,7 @@
       return 0;
     state = RTI;
     instruction = IR_CAPTURE;
-    start = 0;
+    field = '0;
     for (int i = 0; i < steps + 8; i++) begin
       last = i < steps ? i : steps - 1;
       mode = modes[last];
@@ -1592,9 +1698,9 @@
         CAPTURE_IR: instruction = IR_CAPTURE;
         SHIFT_IR:   instruction = {value, instruction[3:1]};
         UPDATE_IR:  code = instruction;
-        CAPTURE_DR: start = 0;
-        SHIFT_DR:   start = value;
-        UPDATE_DR:  if (code == IR_USER_BIST && start) return 1;
+        CAPTURE_DR: field = '0;
+        SHIFT_DR:   field = {value, field[3:1]};
+        UPDATE_DR:  if (code == IR_USER_BIST && field == START_CODE) return 1;
         default: ;
       endcase
       state = tap_next(state, mode);
@@ -1603,8 +1709,7 @@
   endfunction
 
   // A random TAP walk that ends anywhere, then a random wait. A walk that would start BIST is drawn
-  // again, because any walk that leaves a 1 as the last bit shifted into USER_BIST now starts a run,
-  // and the tests that use these walks expect none.
+  // again, because the tests that use these walks expect no run.
   task automatic random_tap_state();
     logic [127:0] modes;
     logic [127:0] data;
@@ -2167,32 +2272,82 @@
   endtask
 
   // A status read that must start nothing. Its captured bits must match the status, and the bits
-  // beyond 24 must be the first zeros shifted in.
-  task automatic quiet_read(int length, logic [23:0] status, string where);
-    logic [63:0] captured;
+  // beyond 24 must be the first fill bits shifted in.
+  task automatic quiet_read(int length, bit fill, logic [23:0] status, string where);
+    logic [127:0] captured;
     int runs;
 
     runs = bist_runs;
-    user_read(length, captured);
+    user_read(length, fill, captured);
     for (int i = 0; i < length; i++)
-      if (captured[i] !== (i < USER_BITS ? status[i] : 1'b0)) begin
-        fail($sformatf("%s: %s shifted out %b at bit %0d of status %h", where, read_name(length), captured[i], i,
+      if (captured[i] !== (i < USER_BITS ? status[i] : fill)) begin
+        fail($sformatf("%s: %s shifted out %b at bit %0d of status %h", where, read_name(length, fill), captured[i], i,
                        status));
         break;
       end
-    expect_no_start(runs, read_name(length), where);
-    expect_status(status, read_name(length), where);
+    expect_no_start(runs, read_name(length, fill), where);
+  endtask
+
+  // Reads of every length with zeros and, if asked, with ones. Each read's capture shows that the
+  // one before it left the status alone, and a full read ends the series.
+  task automatic quiet_reads(int lengths [$], logic [23:0] status, bit ones, string where);
+    foreach (lengths[i])
+      quiet_read(lengths[i], 1'b0, status, where);
+    if (ones)
+      foreach (lengths[i])
+        if (lengths[i] > 0)
+          quiet_read(lengths[i], 1'b1, status, where);
+    expect_status(status, "the reads", where);
   endtask
 
-  // Status reads of every length after a fail, during a run and after a pass, with scans under the
-  // other instructions and with bit 0 set. Only a 1 shifted last into USER_BIST may start a run.
+  // 24-bit words that must only read the status: the start words of earlier releases and the start
+  // code with one bit changed
+  task automatic quiet_words(logic [23:0] status, string where);
+    logic [23:0] words [$];
+    logic [23:0] captured;
+    int runs;
+
+    words = '{24'h80_0000, 24'h00_0001, 24'h80_0001, 24'h30_0000, 24'hF0_0000, 24'h90_0000, 24'hA0_0000, 24'h7F_FFFF};
+    foreach (words[i]) begin
+      runs = bist_runs;
+      user_write(words[i], captured);
+      if (captured !== status)
+        fail($sformatf("%s: the scan of %h captured %h for %h", where, words[i], captured, status));
+      expect_no_start(runs, $sformatf("a scan of %h", words[i]), where);
+    end
+    expect_status(status, "the scans", where);
+  endtask
+
+  // Every pattern of one to three bits. Bits 23 and 22 capture 0, and such a scan leaves one of
+  // them in bit 21 or 20, so none may form the start code.
+  task automatic short_patterns(logic [23:0] status, string where);
+    logic [63:0] captured;
+    int runs;
+
+    for (int length = 1; length <= 3; length++)
+      for (int pattern = 0; pattern < (1 << length); pattern++) begin
+        runs = bist_runs;
+        if (tap_ir != IR_USER_BIST || tap_state != RTI)
+          tap_instruction(IR_USER_BIST);
+        tap_scan_dr(64'(pattern), length, captured);
+        expect_no_start(runs, $sformatf("a %0d-bit scan of %b", length, pattern[2:0]), where);
+      end
+    expect_status(status, "the short scans", where);
+  endtask
+
+  // Status reads of every length with zeros and ones before BIST, after a fail, during a run and
+  // after a pass, with scans under the other instructions and the start words of earlier releases.
+  // Only the start code in bits 23 to 20 may start a run.
   task automatic test_bist_read();
     logic [23:0] status;
     logic [23:0] failed;
     logic [23:0] running;
-    logic [63:0] captured;
+    logic [127:0] captured;
+    logic [63:0] scanned;
     logic [4:0] expected;
+    logic [23:0] words [$];
     int lengths [$];
+    int run_lengths [$];
     int cycles;
     int runs;
     int macro;
@@ -2203,14 +2358,15 @@
 
     ready_percent = 100;
     pt_percent = 30;
-    lengths = '{0, 1, 23, 24, 25, 40, PAUSED_READ};
+    lengths = '{0, 1, 2, 3, 4, 23, 24, 25, 40, 100, PAUSED_READ};
 
     // Before any run
-    foreach (lengths[i])
-      quiet_read(lengths[i], 24'd0, "before BIST");
+    quiet_reads(lengths, 24'd0, 1'b1, "before BIST");
+    quiet_words(24'd0, "before BIST");
+    short_patterns(24'd0, "before BIST");
 
-    // A failing run, with the fault taken away afterwards so that any new run would pass. Bit 0 of
-    // the start scan is set as well, so that release 1.0 also fails and the reads below show why.
+    // A failing run, with the fault taken away afterwards so that any new run would pass. The start
+    // word sets bit 0 as well, which started release 1.0, and bit 23, which started 1.1 to 1.3.
     macro = $urandom_range(10, 0);
     address = 8'($urandom());
     bit_index = $urandom_range(macro_width(macro) - 1, 0);
@@ -2220,7 +2376,7 @@
     kvc_fault_pkg::fault_bit = bit_index;
     kvc_fault_pkg::fault_value = value;
     kvc_fault_pkg::fault_enable = 1'b1;
-    run_bist(failed, cycles, 1'b0, 24'h80_0001);
+    run_bist(failed, cycles, 1'b0, START_ANY_RELEASE);
     kvc_fault_pkg::fault_enable = 1'b0;
     expected = stim.first_failure(bit_index, address, value);
     $display("fault in macro %0d address %0d bit %0d stuck at %0d: status %h", macro, address, bit_index, value, failed);
@@ -2230,40 +2386,34 @@
       fail($sformatf("BIST names macro %0d address %0d background %0d element %0d for a fault in macro %0d at %0d",
                      failed[5:2], failed[13:6], failed[15:14], failed[18:16], macro, address));
 
-    // Every read length twice after the fail
-    for (int round = 0; round < 2; round++)
-      foreach (lengths[i])
-        quiet_read(lengths[i], failed, "after a fail");
-
-    // Bit 0 set and bit 23 clear, which started BIST in release 1.0
-    runs = bist_runs;
-    user_write(24'h7F_FFFF, status);
-    if (status !== failed)
-      fail($sformatf("a scan with bit 0 set captured %h for %h", status, failed));
-    expect_no_start(runs, "a scan with bit 0 set and bit 23 clear", "after a fail");
-    expect_status(failed, "a scan with bit 0 set", "after a fail");
+    // Every read length twice after the fail, and the old start words
+    quiet_reads(lengths, failed, 1'b1, "after a fail");
+    quiet_reads(lengths, failed, 1'b0, "after a fail");
+    quiet_words(failed, "after a fail");
+    short_patterns(failed, "after a fail");
 
     // Update-DR under IDCODE and BYPASS with ones in the shift register, then a USER_BIST capture
-    // straight to Update-DR, which must clear the 1 that IDCODE left in bit 23
+    // straight to Update-DR, which must replace the ones that IDCODE left in bits 23 to 20
     runs = bist_runs;
     tap_instruction(IR_IDCODE);
-    tap_scan_dr('1, 32, captured);
-    if (captured[31:0] !== IDCODE_VALUE)
-      fail($sformatf("IDCODE read %h after a fail", captured[31:0]));
-    tap_scan_dr('1, 0, captured);
+    tap_scan_dr('1, 32, scanned);
+    if (scanned[31:0] !== IDCODE_VALUE)
+      fail($sformatf("IDCODE read %h after a fail", scanned[31:0]));
+    tap_scan_dr('1, 0, scanned);
     expect_no_start(runs, "Update-DR under IDCODE", "after a fail");
     runs = bist_runs;
     tap_instruction(IR_BYPASS);
-    tap_scan_dr('1, 40, captured);
-    if (captured[39:0] !== {39'h7F_FFFF_FFFF, 1'b0})
-      fail($sformatf("BYPASS shifted %h for ones", captured[39:0]));
+    tap_scan_dr('1, 40, scanned);
+    if (scanned[39:0] !== {39'h7F_FFFF_FFFF, 1'b0})
+      fail($sformatf("BYPASS shifted %h for ones", scanned[39:0]));
     expect_no_start(runs, "Update-DR under BYPASS", "after a fail");
     tap_instruction(IR_IDCODE);
-    tap_scan_dr('1, 0, captured);
+    tap_scan_dr('1, 0, scanned);
     tap_instruction(IR_USER_BIST);
-    quiet_read(0, failed, "after IDCODE");
+    quiet_read(0, 1'b1, failed, "after IDCODE");
+    expect_status(failed, read_name(0, 1'b1), "after IDCODE");
 
-    // Reads during a run that a 24-bit scan with bit 23 set starts
+    // Reads, old start words and start words during a run that the start word started
     runs = bist_runs;
     bist_expected = 1;
     user_scan(1'b1, status);
@@ -2276,17 +2426,32 @@
     running = {22'd0, RESULT_RUNNING};
     if (status !== running)
       fail($sformatf("status %h after a start from a fail, not running", status));
-    foreach (lengths[i]) begin
-      user_read(lengths[i], captured);
-      for (int b = 0; b < lengths[i]; b++)
-        if (captured[b] !== (b < USER_BITS ? running[b] : 1'b0)) begin
-          fail($sformatf("%s during a run shifted out %b at bit %0d", read_name(lengths[i]), captured[b], b));
-          break;
-        end
+
+    // Every read has to fit into the run, which lasts 9.8 us at the faster grade, so the fills of
+    // ones are fewer and none is long
+    for (int fill = 0; fill < 2; fill++) begin
+      if (fill)
+        run_lengths = '{1, 2, 3, 4, 24};
+      else
+        run_lengths = '{0, 1, 2, 3, 4, 23, 24, 25, 40, PAUSED_READ};
+      foreach (run_lengths[i]) begin
+        user_read(run_lengths[i], 1'(fill), captured);
+        for (int b = 0; b < run_lengths[i]; b++)
+          if (captured[b] !== (b < USER_BITS ? running[b] : 1'(fill))) begin
+            fail($sformatf("%s during a run shifted out %b at bit %0d", read_name(run_lengths[i], 1'(fill)), captured[b], b));
+            break;
+          end
+      end
+    end
+    words = '{24'h80_0000, START_ANY_RELEASE};
+    foreach (words[i]) begin
+      user_write(words[i], status);
+      if (status !== running)
+        fail($sformatf("the scan of %h during a run captured %h, not running", words[i], status));
     end
     user_scan(1'b0, status);
     if (status !== running)
-      fail($sformatf("status %h after the reads during a run, not running", status));
+      fail($sformatf("status %h after the reads and starts during a run, not running", status));
     stop = cycle + 20000;
     while (status[1:0] === RESULT_RUNNING && cycle < stop)
       user_scan(1'b0, status);
@@ -2298,13 +2463,14 @@
       fail("the readies are still low after BIST reported its result");
     expected_result = RESULT_PASS;
 
-    // Every read length after the pass
-    foreach (lengths[i])
-      quiet_read(lengths[i], status, "after a pass");
+    // Every read length and the old start words after the pass
+    quiet_reads(lengths, status, 1'b1, "after a pass");
+    quiet_words(status, "after a pass");
+    short_patterns(status, "after a pass");
 
-    // A 24-bit scan with bit 23 set starts exactly one run
+    // The start word starts exactly one run
     run_bist(status, cycles);
-    check_status(status, RESULT_PASS, 3'b000, "BIST started by bit 23");
+    check_status(status, RESULT_PASS, 3'b000, "BIST started by the start code");
     wait_cycles(300);
     if (bist_runs != runs + 2)
       fail($sformatf("%0d BIST runs from the last two starts", bist_runs - runs));
@@ -2449,6 +2615,302 @@
     wait_idle(1000);
   endtask
 
+  // One stuck-at bit, and the status that a run over it must end with
+  function automatic void place_fault(int macro, logic [7:0] address, int bit_index, bit value);
+    kvc_fault_pkg::fault_instance = fault_site(macro);
+    kvc_fault_pkg::fault_addr = address;
+    kvc_fault_pkg::fault_bit = bit_index;
+    kvc_fault_pkg::fault_value = value;
+    kvc_fault_pkg::fault_enable = 1'b1;
+  endfunction
+
+  function automatic logic [23:0] failure_status(int macro, logic [7:0] address, int bit_index, bit value);
+    logic [4:0] first;
+
+    first = stim.first_failure(bit_index, address, value);
+    return {2'b00, model.flags(), first[2:0], first[4:3], address, 4'(macro), RESULT_FAIL};
+  endfunction
+
+  // Test-Logic-Reset by TMS from any state, held for a few cycles, then Run-Test/Idle
+  task automatic tms_reset();
+    tap_walk(128'b0_1111_1111, '0, 9);
+    tap_ir = IR_IDCODE;
+  endtask
+
+  task automatic stop_clk();
+    clk_stopped = 1;
+    if (clk === 1'b1)
+      @(negedge clk);
+    #(period_ns);
+  endtask
+
+  task automatic wait_bist_result(output logic [23:0] status);
+    longint stop;
+
+    stop = cycle + 20000;
+    do
+      user_scan(1'b0, status);
+    while (status[1:0] === RESULT_RUNNING && cycle < stop);
+    wait_cycles(4);
+  endtask
+
+  // A start taken while rst_n holds the core in reset, then Test-Logic-Reset by TMS. The start must
+  // run once the reset ends. With cut set, a second core reset meets the run as it starts, and
+  // nothing may start again afterwards.
+  task automatic pending_in_reset(bit cut);
+    logic [23:0] status;
+    string where;
+    int runs;
+
+    where = cut ? "start pending in a core reset, run cut by another" : "start pending in a core reset";
+    wait_idle(1000);
+    runs = bist_runs;
+    @(negedge clk);
+    #(period_ns * 0.3);
+    hold_core_reset();
+    wait_cycles(20);
+    bist_expected = 1;
+    user_scan(1'b1, status);
+    check_status(status, RESULT_NOT_RUN, 3'b000, {where, ", start scan"});
+    user_scan(1'b0, status);
+    check_status(status, RESULT_RUNNING, 3'b000, {where, ", before Test-Logic-Reset"});
+    tms_reset();
+    check_idcode({where, ", after Test-Logic-Reset"});
+    user_scan(1'b0, status);
+    check_status(status, RESULT_RUNNING, 3'b000, {where, ", after Test-Logic-Reset"});
+
+    @(negedge clk);
+    #(period_ns * 0.3);
+    release_core_reset();
+    wait_reset_done();
+    if (!bist_active)
+      fail($sformatf("%s: no run when the reset ended", where));
+    if (cut) begin
+      core_reset(4);
+      wait_cycles(300);
+      user_scan(1'b0, status);
+      check_status(status, RESULT_NOT_RUN, 3'b000, {where, ", after the second reset"});
+    end else begin
+      wait_bist_result(status);
+      check_status(status, RESULT_PASS, 3'b000, where);
+      wait_cycles(300);
+    end
+    if (bist_runs != runs + 1)
+      fail($sformatf("%s: %0d BIST runs for one start", where, bist_runs - runs));
+    $display("%s: %0d run, result %0d", where, bist_runs - runs, status[1:0]);
+    expected_result = status[1:0];
+  endtask
+
+  // Test-Logic-Reset by TMS with a start pending, which the core can take only with clk running and
+  // rst_n high. A start is taken once or dropped, never run twice, and every capture shows not run,
+  // running or a whole result. This release keeps the start across Test-Logic-Reset, so it must run
+  // in the first three cases, while trst_n may drop it.
+  task automatic test_start_pending();
+    logic [23:0] status;
+    logic [23:0] failed;
+    logic [23:0] expected;
+    int cycles;
+    int runs;
+    int macro;
+    int other;
+    logic [7:0] address;
+    int bit_index;
+    bit value;
+
+    ready_percent = 100;
+    pt_percent = 30;
+
+    pending_in_reset(1'b0);
+    pending_in_reset(1'b1);
+
+    // A failing run, then a start left pending with clk stopped. The run it starts fails on another
+    // macro and address, so a status mixed from the two runs shows.
+    macro = $urandom_range(10, 0);
+    address = 8'($urandom());
+    bit_index = $urandom_range(macro_width(macro) - 1, 0);
+    value = 1'($urandom());
+    place_fault(macro, address, bit_index, value);
+    expected = failure_status(macro, address, bit_index, value);
+    run_bist(failed, cycles);
+    if (failed !== expected)
+      fail($sformatf("BIST reads %h for a fault in macro %0d address %0d, not %h", failed, macro, address, expected));
+
+    other = (macro + $urandom_range(10, 1)) % 11;
+    address = address ^ 8'($urandom_range(255, 1));
+    bit_index = $urandom_range(macro_width(other) - 1, 0);
+    value = 1'($urandom());
+    place_fault(other, address, bit_index, value);
+    expected = failure_status(other, address, bit_index, value);
+    wait_idle(1000);
+    runs = bist_runs;
+    stop_clk();
+    bist_expected = 1;
+    user_scan(1'b1, status);
+    if (status !== failed)
+      fail($sformatf("clk stopped: the start scan captured %h for %h", status, failed));
+    user_scan(1'b0, status);
+    check_status(status, RESULT_RUNNING, 3'b000, "start pending with clk stopped");
+    user_scan(1'b1, status);
+    check_status(status, RESULT_RUNNING, 3'b000, "second start pending with clk stopped");
+    tms_reset();
+    check_idcode("clk stopped, after Test-Logic-Reset");
+    user_scan(1'b0, status);
+    check_status(status, RESULT_RUNNING, 3'b000, "start pending with clk stopped, after Test-Logic-Reset");
+    clk_stopped = 0;
+    wait_bist_result(status);
+    if (status !== expected)
+      fail($sformatf("clk stopped: the pending start ends with %h, not %h", status, expected));
+    wait_cycles(300);
+    if (bist_runs != runs + 1)
+      fail($sformatf("clk stopped: %0d BIST runs for one start", bist_runs - runs));
+    $display("start pending with clk stopped: %0d run, status %h after %h", bist_runs - runs, status, failed);
+    kvc_fault_pkg::fault_enable = 1'b0;
+    expected_result = status[1:0];
+
+    // trst_n after Test-Logic-Reset, with the start pending in a core reset
+    wait_idle(1000);
+    runs = bist_runs;
+    @(negedge clk);
+    #(period_ns * 0.3);
+    hold_core_reset();
+    wait_cycles(20);
+    bist_expected = 1;
+    user_scan(1'b1, status);
+    check_status(status, RESULT_NOT_RUN, 3'b000, "start before trst_n");
+    tms_reset();
+    pulse_tap_reset();
+    user_scan(1'b0, status);
+    if (status[1:0] !== RESULT_NOT_RUN && status[1:0] !== RESULT_RUNNING)
+      fail($sformatf("start pending at trst_n: result %0d", status[1:0]));
+    @(negedge clk);
+    #(period_ns * 0.3);
+    release_core_reset();
+    wait_reset_done();
+    wait_cycles(300);
+    if (bist_active) begin
+      wait_bist_result(status);
+      check_status(status, RESULT_PASS, 3'b000, "start kept through trst_n");
+    end else begin
+      user_scan(1'b0, status);
+      check_status(status, RESULT_NOT_RUN, 3'b000, "start dropped by trst_n");
+    end
+    bist_expected = 0;
+    if (bist_runs > runs + 1)
+      fail($sformatf("trst_n: %0d BIST runs for one start", bist_runs - runs));
+    $display("start pending at trst_n: %s", bist_runs == runs ? "dropped" : "taken");
+    expected_result = status[1:0];
+
+    // A later start runs as usual
+    run_bist(status, cycles);
+    check_status(status, RESULT_PASS, 3'b000, "start after the pending ones");
+  endtask
+
+  // Shift entered and left as in production test, but with rst_n high through it, so that the RTL
+  // keeps its macros busy. A netlist shifts its chains here, so nothing is judged until both resets
+  // have acted. The macro models fail any clock edge with ce_in or we_in high or unknown while
+  // shift_check is on.
+  task automatic scan_burst(int cycles, string where);
+    traffic_id++;
+    checking = 0;
+    tap_checking = 0;
+    scan_window = 1;
+    @(negedge clk);
+    #(period_ns * 0.1);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    kvc_fault_pkg::shift_check = 1'b1;
+    #(period_ns * 0.1);
+    trst_n = 1'b0;
+    wait_cycles(cycles);
+
+    // Out of shift, then the TAP reset by test_mode falling while trst_n is low, and a core reset
+    @(negedge clk);
+    #(period_ns * 0.1);
+    scan_en = 1'b0;
+    kvc_fault_pkg::shift_check = 1'b0;
+    #(period_ns * 0.1);
+    test_mode = 1'b0;
+    rst_n = 1'b0;
+    repeat (8)
+      @(posedge clk);
+    trst_n = 1'b1;
+    @(negedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    reset_release_cycle = cycle;
+
+    // Ports idle and the bench as after power-up
+    scan_window = 0;
+    wr_valid = 1'b0;
+    rd_req_valid = 1'b0;
+    write_taken = 0;
+    request_taken = 0;
+    stim.write_queue.delete();
+    stim.read_queue.delete();
+    stim.response_log.delete();
+    model.reset();
+    score.forget_all();
+    score.drop_owed();
+    bist_active = 0;
+    bist_expected = 0;
+    low_run = 0;
+    previous_low_run = 0;
+    previous_write_fire = 0;
+    previous_rd_valid = 0;
+    check_first_release({"the release of rst_n after scan with ", where});
+    expected_result = RESULT_NOT_RUN;
+    checking = 1;
+    tap_checking = 1;
+  endtask
+
+  // Normal operation after scan: status, IDCODE, rows written and read back, no protocol error
+  task automatic after_scan(string where);
+    logic [23:0] status;
+    logic [127:0] hot;
+
+    check_idcode(where);
+    user_scan(1'b0, status);
+    check_status(status, RESULT_NOT_RUN, 3'b000, where);
+    hot = random_hot(8);
+    for (int v = 0; v < 24; v++)
+      send_vector({1'(v % 2), 7'(v)}, activation(hot, 30), 0, 0);
+    wait_idle(1000);
+    wait_cycles(RAW_LIMIT);
+    for (int v = 0; v < 24; v++)
+      send_read({1'(v % 2), 7'(v)}, 0);
+    expect_flags(3'b000, where);
+  endtask
+
+  // Scan shift with the macros busy, first with traffic at both ports and then with a BIST run
+  task automatic test_scan_quiet();
+    logic [23:0] status;
+    int cycles;
+    longint stop;
+
+    ready_percent = 100;
+    pt_percent = 50;
+    prefill(32);
+
+    start_traffic();
+    wait_cycles(200);
+    scan_burst(300, "traffic");
+    after_scan("after scan with traffic");
+
+    bist_expected = 1;
+    user_scan(1'b1, status);
+    stop = cycle + 200;
+    while (!bist_active && cycle < stop)
+      @(posedge clk);
+    if (!bist_active)
+      fail("BIST did not start before scan");
+    wait_cycles(2000);
+    scan_burst(300, "BIST");
+    after_scan("after scan during BIST");
+
+    run_bist(status, cycles);
+    check_status(status, RESULT_PASS, 3'b000, "BIST after scan");
+  endtask
+
   // Each later test of a list starts from idle ports, the bench's defaults and both resets. The
   // resets are needed because tests expect the state after power-up (special, for example, needs
   // kind 0 without a mask for its worked values).
@@ -2554,6 +3016,9 @@
     trst_events = 0;
     exit1_dr_count = 0;
     expected_result = RESULT_NOT_RUN;
+    start_base = 0;
+    clk_stopped = 0;
+    scan_window = 0;
     traffic_id = 0;
     model = new();
     // No shorter time is promised in which a core reset can still drop a vector after its beat 1,
@@ -2582,7 +3047,9 @@
         "workload":    watchdog_ns += 60000.0;
         "bist":        watchdog_ns += 120000.0;
         "bist_fault":  watchdog_ns += 450000.0;
-        "bist_read":   watchdog_ns += 150000.0;
+        "bist_read":   watchdog_ns += 250000.0;
+        "start_pending": watchdog_ns += 200000.0;
+        "scan_quiet":  watchdog_ns += 100000.0;
         "core_reset":  watchdog_ns += 150000.0;
         "tap_reset":   watchdog_ns += 300000.0;
         default:       watchdog_ns += 80000.0;
@@ -2596,23 +3063,7 @@
     #(period_ns * 0.3);
     rst_n = 1'b1;
     reset_release_cycle = cycle;
-
-    // Readies low up to the 5th clk edge after the release and high from it
-    while (cycle < reset_release_cycle + READY_RISE_EDGE - 1)
-      @(negedge clk);
-    if (wr_ready !== 1'b0 || rd_req_ready !== 1'b0)
-      fail($sformatf("wr_ready %b and rd_req_ready %b before clk edge %0d from the first release of rst_n",
-                     wr_ready, rd_req_ready, READY_RISE_EDGE));
-    @(negedge clk);
-    if (wr_ready !== 1'b1 || rd_req_ready !== 1'b1) begin
-      fail($sformatf("wr_ready %b and rd_req_ready %b after clk edge %0d from the first release of rst_n",
-                     wr_ready, rd_req_ready, READY_RISE_EDGE));
-      repeat (40)
-        if (wr_ready !== 1'b1 || rd_req_ready !== 1'b1)
-          @(negedge clk);
-      if (wr_ready !== 1'b1 || rd_req_ready !== 1'b1)
-        finish_bench();
-    end
+    check_first_release("the first release of rst_n");
     reset_window = 0;
     checking = 1;
     tap_checking = 1;
@@ -2635,6 +3086,8 @@
         "bist_fault": test_bist_fault();
         "bist_read":  test_bist_read();
         "special":    test_special();
+        "start_pending": test_start_pending();
+        "scan_quiet": test_scan_quiet();
         default:      fail($sformatf("unknown test %s", tests[i]));
       endcase
     end
@@ -2643,6 +3096,8 @@
     wait_cycles(20);
     if (pt_checked == 0)
       fail("the pass-through bus was never checked");
+    if (kvc_fault_pkg::shift_accesses != 0)
+      fail($sformatf("%0d macro clock edges with ce_in or we_in set in scan shift", kvc_fault_pkg::shift_accesses));
     $display("%0d cycles, %0d vectors written, %0d read back (%0d compared, %0d of undefined rows), %0d BIST runs",
              cycle, vectors_done, responses_done, score.compared, score.unknown, bist_runs);
     finish_bench();
--- a/tb/models/fakeram7_256x32.sv
+++ b/tb/models/fakeram7_256x32.sv
@@ -33,6 +33,8 @@
   // An unknown enable or address may have written anywhere, so the whole array becomes unknown.
   // A read with ce_in low returns unknown data.
   always @(posedge clk) begin
+    if (shift_check && (ce_in !== 1'b0 || we_in !== 1'b0))
+      shift_access(path, ce_in, we_in);
     if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
       if (we_in !== 1'b0) begin
         for (int w = 0; w < WORDS; w++) begin
--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -33,6 +33,8 @@
   // An unknown enable or address may have written anywhere, so the whole array becomes unknown.
   // A read with ce_in low returns unknown data.
   always @(posedge clk) begin
+    if (shift_check && (ce_in !== 1'b0 || we_in !== 1'b0))
+      shift_access(path, ce_in, we_in);
     if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
       if (we_in !== 1'b0) begin
         for (int w = 0; w < WORDS; w++) begin
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -33,6 +33,8 @@
   // An unknown enable or address may have written anywhere, so the whole array becomes unknown.
   // A read with ce_in low returns unknown data.
   always @(posedge clk) begin
+    if (shift_check && (ce_in !== 1'b0 || we_in !== 1'b0))
+      shift_access(path, ce_in, we_in);
     if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
       if (we_in !== 1'b0) begin
         for (int w = 0; w < WORDS; w++) begin
