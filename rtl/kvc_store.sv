// Storage: the eleven macros behind their wrappers, shared by the writer and the reader in a fixed phase.
// In phase 0 the writer owns the low half (D0 to D3) and the side macros (S, V, I), and the reader
// owns the high half (D4 to D7). In phase 1 the roles swap. A write lands in phase 0 and keeps its
// high half for the next cycle, while a read takes the low half and side macros in phase 1 and the
// high half in the next cycle, so a read sees a vector whole or not at all.
module kvc_store
  import kvc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_core,
  input  logic               test_enable,
  output logic               phase,

  // Write request
  input  logic               wreq_valid,
  output logic               wreq_ready,
  input  logic [7:0]         wreq_addr,
  input  logic [511:0]       wreq_dense,
  input  logic [31:0]        wreq_scale,
  input  logic [127:0]       wreq_value,
  input  logic [63:0]        wreq_index,
  output logic               write_busy,

  // Read
  input  logic               rlow_valid,
  input  logic               rhigh_valid,
  input  logic [7:0]         raddr,
  output logic [511:0]       rdata_dense,
  output logic [31:0]        rdata_scale,
  output logic [127:0]       rdata_value,
  output logic [63:0]        rdata_index,

  // BIST
  input  logic               bist_active,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [7:0]         bist_addr,
  input  logic [1:0]         bist_background,
  input  logic               bist_invert,
  input  logic               bist_check,
  output logic [MACROS-1:0]  bist_fail
);

  // Phase
  always_ff @(posedge clk) begin
    if (rst_core) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign wreq_ready = !phase && !bist_active;

  // High-half hold. It has no reset, so a vector whose low half is written always gets its high
  // half in the next cycle, even across a core reset, and never leaves a mixed row.
  logic         write_low;
  logic         high_pending;
  logic [7:0]   high_addr;
  logic [255:0] high_dense;

  assign write_low = wreq_valid && wreq_ready;

  always_ff @(posedge clk) begin
    high_pending <= write_low;
  end

  logic high_clk;

  kvc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (write_low),
    .test_enable (test_enable),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_addr <= wreq_addr;
    high_dense <= wreq_dense[511:256];
  end

  assign write_busy = high_pending;

  // Low half and side macros: writer in phase 0, reader in phase 1
  logic       low_ce;
  logic [7:0] low_addr;

  assign low_ce = write_low || rlow_valid;
  assign low_addr = phase ? raddr : wreq_addr;

  // High half: the held write, else the reader
  logic       high_ce;
  logic [7:0] high_macro_addr;

  assign high_ce = high_pending || rhigh_valid;
  assign high_macro_addr = high_pending ? high_addr : raddr;

  // Dense banks D0 to D3
  kvc_sram_256x64 u_dense_0 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (low_ce),
    .we              (write_low),
    .addr            (low_addr),
    .wdata           (wreq_dense[63:0]),
    .rdata           (rdata_dense[63:0]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[0])
  );

  kvc_sram_256x64 u_dense_1 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (low_ce),
    .we              (write_low),
    .addr            (low_addr),
    .wdata           (wreq_dense[127:64]),
    .rdata           (rdata_dense[127:64]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[1])
  );

  kvc_sram_256x64 u_dense_2 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (low_ce),
    .we              (write_low),
    .addr            (low_addr),
    .wdata           (wreq_dense[191:128]),
    .rdata           (rdata_dense[191:128]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[2])
  );

  kvc_sram_256x64 u_dense_3 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (low_ce),
    .we              (write_low),
    .addr            (low_addr),
    .wdata           (wreq_dense[255:192]),
    .rdata           (rdata_dense[255:192]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[3])
  );

  // Dense banks D4 to D7
  kvc_sram_256x64 u_dense_4 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (high_ce),
    .we              (high_pending),
    .addr            (high_macro_addr),
    .wdata           (high_dense[63:0]),
    .rdata           (rdata_dense[319:256]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[4])
  );

  kvc_sram_256x64 u_dense_5 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (high_ce),
    .we              (high_pending),
    .addr            (high_macro_addr),
    .wdata           (high_dense[127:64]),
    .rdata           (rdata_dense[383:320]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[5])
  );

  kvc_sram_256x64 u_dense_6 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (high_ce),
    .we              (high_pending),
    .addr            (high_macro_addr),
    .wdata           (high_dense[191:128]),
    .rdata           (rdata_dense[447:384]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[6])
  );

  kvc_sram_256x64 u_dense_7 (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (high_ce),
    .we              (high_pending),
    .addr            (high_macro_addr),
    .wdata           (high_dense[255:192]),
    .rdata           (rdata_dense[511:448]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[7])
  );

  // Side macros
  kvc_sram_256x32 u_scale (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (low_ce),
    .we              (write_low),
    .addr            (low_addr),
    .wdata           (wreq_scale),
    .rdata           (rdata_scale),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[MACRO_SCALE])
  );

  kvc_sram_256x128 u_value (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (low_ce),
    .we              (write_low),
    .addr            (low_addr),
    .wdata           (wreq_value),
    .rdata           (rdata_value),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[MACRO_VALUE])
  );

  kvc_sram_256x64 u_index (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (test_enable),
    .ce              (low_ce),
    .we              (write_low),
    .addr            (low_addr),
    .wdata           (wreq_index),
    .rdata           (rdata_index),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail[MACRO_INDEX])
  );

endmodule
