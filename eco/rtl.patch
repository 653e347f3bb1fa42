--- a/rtl/kvc_pkg.sv
+++ b/rtl/kvc_pkg.sv
@@ -32,7 +32,8 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_USER_BIST = 4'b1000;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14B5_6001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24B5_6001;
   localparam int USER_BITS = 24;
+  localparam logic [3:0] START_CODE = 4'b1011;
 
 endpackage
--- a/rtl/kvc_sram_256x128.sv
+++ b/rtl/kvc_sram_256x128.sv
@@ -50,6 +50,14 @@
   assign macro_addr = bist_active ? bist_addr : addr;
   assign macro_wd = bist_active ? {(WIDTH / 4){bist_word}} : wdata;
 
+  // Scan shift holds ce_in and we_in low. The macro clock still runs there, and without this the
+  // shifting flops would give the macro a random access at every shift edge.
+  logic pin_ce;
+  logic pin_we;
+
+  assign pin_ce = macro_ce && !test_enable;
+  assign pin_we = macro_we && !test_enable;
+
   // Macro clock, on only in cycles with the macro enabled. The macro does nothing without ce_in, so
   // the gate changes no access, and it removes the clock pin's energy from every idle cycle.
   logic macro_clk;
@@ -64,10 +72,10 @@
   fakeram_256x128 u_macro (
     .rd_out  (macro_rd),
     .addr_in (macro_addr),
-    .we_in   (macro_we),
+    .we_in   (pin_we),
     .wd_in   (macro_wd),
     .clk     (macro_clk),
-    .ce_in   (macro_ce)
+    .ce_in   (pin_ce)
   );
 
   // Capture register, loaded in the cycle after a read. Nothing sits between rd_out and its D pins.
--- a/rtl/kvc_sram_256x32.sv
+++ b/rtl/kvc_sram_256x32.sv
@@ -50,6 +50,14 @@
   assign macro_addr = bist_active ? bist_addr : addr;
   assign macro_wd = bist_active ? {(WIDTH / 4){bist_word}} : wdata;
 
+  // Scan shift holds ce_in and we_in low. The macro clock still runs there, and without this the
+  // shifting flops would give the macro a random access at every shift edge.
+  logic pin_ce;
+  logic pin_we;
+
+  assign pin_ce = macro_ce && !test_enable;
+  assign pin_we = macro_we && !test_enable;
+
   // Macro clock, on only in cycles with the macro enabled. The macro does nothing without ce_in, so
   // the gate changes no access, and it removes the clock pin's energy from every idle cycle.
   logic macro_clk;
@@ -64,10 +72,10 @@
   fakeram7_256x32 u_macro (
     .rd_out  (macro_rd),
     .addr_in (macro_addr),
-    .we_in   (macro_we),
+    .we_in   (pin_we),
     .wd_in   (macro_wd),
     .clk     (macro_clk),
-    .ce_in   (macro_ce)
+    .ce_in   (pin_ce)
   );
 
   // Capture register, loaded in the cycle after a read. Nothing sits between rd_out and its D pins.
--- a/rtl/kvc_sram_256x64.sv
+++ b/rtl/kvc_sram_256x64.sv
@@ -50,6 +50,14 @@
   assign macro_addr = bist_active ? bist_addr : addr;
   assign macro_wd = bist_active ? {(WIDTH / 4){bist_word}} : wdata;
 
+  // Scan shift holds ce_in and we_in low. The macro clock still runs there, and without this the
+  // shifting flops would give the macro a random access at every shift edge.
+  logic pin_ce;
+  logic pin_we;
+
+  assign pin_ce = macro_ce && !test_enable;
+  assign pin_we = macro_we && !test_enable;
+
   // Macro clock, on only in cycles with the macro enabled. The macro does nothing without ce_in, so
   // the gate changes no access, and it removes the clock pin's energy from every idle cycle.
   logic macro_clk;
@@ -64,10 +72,10 @@
   fakeram_256x64 u_macro (
     .rd_out  (macro_rd),
     .addr_in (macro_addr),
-    .we_in   (macro_we),
+    .we_in   (pin_we),
     .wd_in   (macro_wd),
     .clk     (macro_clk),
-    .ce_in   (macro_ce)
+    .ce_in   (pin_ce)
   );
 
   // Capture register, loaded in the cycle after a read. Nothing sits between rd_out and its D pins.
--- a/rtl/kvc_tap.sv
+++ b/rtl/kvc_tap.sv
@@ -147,9 +147,11 @@
 
   // Update of USER_BIST
   assign user_update = (state == UPDATE_DR) && select_user;
-  // Start from bit 23, the last bit shifted in. It captures 0, so a scan of zeros of any length only
-  // reads the status.
-  assign user_start = data_shift[USER_BITS-1];
+  // Start code in bits 23 to 20, the last four bits shifted in. It holds both values, so a constant
+  // fill of any length (an undriven tdi reads 1) never starts BIST. Bits 23 and 22 capture 0, and
+  // a scan of one to three bits leaves one of them in bit 21 or 20, where the code has 1s, so no
+  // scan shorter than four bits forms the code from the captured status either.
+  assign user_start = (data_shift[USER_BITS-1 -: 4] == START_CODE);
 
   // TDO on the falling edge
   logic tdo_next;
