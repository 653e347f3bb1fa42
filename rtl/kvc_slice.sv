// Mixed-precision KV-cache slice: one attention head's keys and values for 128 token slots,
// with outlier channels kept as BF16 and the rest as INT4 with a power-of-two scale per 32 channels.
// Writes and reads share the single-ported macros by a fixed phase, so both ports run at full rate at once.
// Production test: full scan (stitched after placement), memory BIST on all macros and an IEEE 1149.1 TAP.
module kvc_slice (
  // Clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tck,
  input  logic          trst_n,

  // Write port
  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [1023:0] wr_data,
  input  logic [6:0]    wr_slot,
  input  logic          wr_kind,
  input  logic          wr_beat,
  input  logic          wr_cfg,

  // Read request
  input  logic          rd_req_valid,
  output logic          rd_req_ready,
  input  logic [6:0]    rd_req_slot,
  input  logic          rd_req_kind,

  // Read response
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [1023:0] rd_data,
  output logic          rd_beat,

  // Pass-through bus
  input  logic          pt_in_valid,
  input  logic [255:0]  pt_in_data,
  output logic          pt_out_valid,
  output logic [255:0]  pt_out_data,

  // TAP
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  output logic          tdo_en,

  // Scan
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  import kvc_pkg::*;

  // Scan outputs are driven once the chains are stitched
  assign scan_out = '0;

  // Resets
  logic rst_ready;
  logic rst_core;

  kvc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_ready (rst_ready),
    .rst_core  (rst_core)
  );

  // Pass-through bus
  kvc_pass_through u_pass_through (
    .clk       (clk),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // BIST control
  logic        bist_hold;
  logic        write_busy;
  logic        read_busy;
  logic        bist_active;
  logic        bist_enable;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [1:0]  bist_background;
  logic        bist_invert;
  logic        bist_check;
  logic [10:0] bist_fail;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        result_fail;
  logic [3:0]  result_macro;
  logic [7:0]  result_addr;
  logic [1:0]  result_background;
  logic [2:0]  result_element;

  // Write ingress
  logic                beat_valid;
  logic                beat_kind;
  logic                beat_half;
  logic                beat_part;
  logic [6:0]          beat_slot;
  logic [16*LANES-1:0] beat_data;
  logic                beat0_accept;
  logic                beat0_kind;
  logic                cfg_valid;
  logic                cfg_kind;
  logic [31:0]         cfg_data;
  logic [2:0]          protocol_errors;

  kvc_write_ingress u_write_ingress (
    .clk             (clk),
    .rst_ready       (rst_ready),
    .rst_core        (rst_core),
    .test_enable     (scan_en),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_slot         (wr_slot),
    .wr_kind         (wr_kind),
    .wr_beat         (wr_beat),
    .wr_cfg          (wr_cfg),
    .hold            (bist_hold),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_half       (beat_half),
    .beat_part       (beat_part),
    .beat_slot       (beat_slot),
    .beat_data       (beat_data),
    .beat0_accept    (beat0_accept),
    .beat0_kind      (beat0_kind),
    .cfg_valid       (cfg_valid),
    .cfg_kind        (cfg_kind),
    .cfg_data        (cfg_data),
    .protocol_errors (protocol_errors)
  );

  // Configuration
  logic [1:0][14:0] decay;
  logic [1:0][3:0]  outlier_count;

  kvc_config u_config (
    .clk           (clk),
    .rst_core      (rst_core),
    .cfg_valid     (cfg_valid),
    .cfg_kind      (cfg_kind),
    .cfg_data      (cfg_data),
    .decay         (decay),
    .outlier_count (outlier_count)
  );

  // Statistics and outlier selection
  logic [5:0]            scan_step;
  logic [1:0][14:0]      scan_stat;
  logic [1:0][7:0][6:0]  mask_index;
  logic [1:0][7:0]       mask_valid;

  kvc_channel_stats u_channel_stats (
    .clk         (clk),
    .rst_core    (rst_core),
    .test_enable (scan_en),
    .beat_valid  (beat_valid),
    .beat_kind   (beat_kind),
    .beat_half   (beat_half),
    .beat_part   (beat_part),
    .beat_data   (beat_data),
    .decay       (decay),
    .scan_step   (scan_step),
    .scan_stat   (scan_stat)
  );

  kvc_outlier_select u_outlier_select (
    .clk           (clk),
    .rst_core      (rst_core),
    .test_enable   (scan_en),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_half     (beat_half),
    .beat_part     (beat_part),
    .scan_step     (scan_step),
    .scan_stat     (scan_stat),
    .outlier_count (outlier_count),
    .mask_index    (mask_index),
    .mask_valid    (mask_valid)
  );

  // Quantizer
  logic         wreq_valid;
  logic         wreq_ready;
  logic [7:0]   wreq_addr;
  logic [511:0] wreq_dense;
  logic [31:0]  wreq_scale;
  logic [127:0] wreq_value;
  logic [63:0]  wreq_index;
  logic         quantizer_busy;
  logic         store_write_busy;

  kvc_quantizer u_quantizer (
    .clk          (clk),
    .rst_core     (rst_core),
    .test_enable  (scan_en),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_half    (beat_half),
    .beat_part    (beat_part),
    .beat_slot    (beat_slot),
    .beat_data    (beat_data),
    .beat0_accept (beat0_accept),
    .beat0_kind   (beat0_kind),
    .mask_index   (mask_index),
    .mask_valid   (mask_valid),
    .wreq_valid   (wreq_valid),
    .wreq_ready   (wreq_ready),
    .wreq_addr    (wreq_addr),
    .wreq_dense   (wreq_dense),
    .wreq_scale   (wreq_scale),
    .wreq_value   (wreq_value),
    .wreq_index   (wreq_index),
    .busy         (quantizer_busy)
  );

  assign write_busy = quantizer_busy | store_write_busy;

  // Storage: phase control and the eleven macros with their collars
  logic         phase;
  logic         rlow_valid;
  logic         rhigh_valid;
  logic [7:0]   raddr;
  logic [511:0] rdata_dense;
  logic [31:0]  rdata_scale;
  logic [127:0] rdata_value;
  logic [63:0]  rdata_index;

  kvc_store u_store (
    .clk             (clk),
    .rst_core        (rst_core),
    .test_enable     (scan_en),
    .phase           (phase),
    .wreq_valid      (wreq_valid),
    .wreq_ready      (wreq_ready),
    .wreq_addr       (wreq_addr),
    .wreq_dense      (wreq_dense),
    .wreq_scale      (wreq_scale),
    .wreq_value      (wreq_value),
    .wreq_index      (wreq_index),
    .write_busy      (store_write_busy),
    .rlow_valid      (rlow_valid),
    .rhigh_valid     (rhigh_valid),
    .raddr           (raddr),
    .rdata_dense     (rdata_dense),
    .rdata_scale     (rdata_scale),
    .rdata_value     (rdata_value),
    .rdata_index     (rdata_index),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail)
  );

  // Read pipeline, merge and egress
  logic                advance;
  logic                deq_valid;
  logic                deq_beat;
  logic                deq_part;
  logic [16*LANES-1:0] deq_data;
  logic [127:0]        deq_value;
  logic [63:0]         deq_index;
  logic                merged_valid;
  logic                merged_beat;
  logic                merged_part;
  logic [16*LANES-1:0] merged_data;

  kvc_read_pipe u_read_pipe (
    .clk           (clk),
    .rst_ready     (rst_ready),
    .rst_core      (rst_core),
    .test_enable   (scan_en),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_slot   (rd_req_slot),
    .rd_req_kind   (rd_req_kind),
    .hold          (bist_hold),
    .busy          (read_busy),
    .phase         (phase),
    .rlow_valid    (rlow_valid),
    .rhigh_valid   (rhigh_valid),
    .raddr         (raddr),
    .rdata_dense   (rdata_dense),
    .rdata_scale   (rdata_scale),
    .rdata_value   (rdata_value),
    .rdata_index   (rdata_index),
    .advance       (advance),
    .deq_valid     (deq_valid),
    .deq_beat      (deq_beat),
    .deq_part      (deq_part),
    .deq_data      (deq_data),
    .deq_value     (deq_value),
    .deq_index     (deq_index)
  );

  kvc_outlier_merge u_outlier_merge (
    .clk          (clk),
    .rst_core     (rst_core),
    .test_enable  (scan_en),
    .advance      (advance),
    .deq_valid    (deq_valid),
    .deq_beat     (deq_beat),
    .deq_part     (deq_part),
    .deq_data     (deq_data),
    .deq_value    (deq_value),
    .deq_index    (deq_index),
    .merged_valid (merged_valid),
    .merged_beat  (merged_beat),
    .merged_part  (merged_part),
    .merged_data  (merged_data)
  );

  kvc_read_egress u_read_egress (
    .clk           (clk),
    .rst_ready     (rst_ready),
    .rst_core      (rst_core),
    .test_enable   (scan_en),
    .merged_valid  (merged_valid),
    .merged_beat   (merged_beat),
    .merged_part   (merged_part),
    .merged_data   (merged_data),
    .advance       (advance),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_beat       (rd_beat)
  );

  // Memory BIST controller
  kvc_mbist u_mbist (
    .clk               (clk),
    .rst_core          (rst_core),
    .start             (bist_start),
    .write_busy        (write_busy),
    .read_busy         (read_busy),
    .hold              (bist_hold),
    .active            (bist_active),
    .enable            (bist_enable),
    .write             (bist_write),
    .addr              (bist_addr),
    .background        (bist_background),
    .invert            (bist_invert),
    .check             (bist_check),
    .fail              (bist_fail),
    .busy              (bist_busy),
    .done              (bist_done),
    .result_fail       (result_fail),
    .result_macro      (result_macro),
    .result_addr       (result_addr),
    .result_background (result_background),
    .result_element    (result_element)
  );

  // TAP and its crossing into the core
  logic        user_update;
  logic        user_start;
  logic [23:0] user_capture;

  kvc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .test_mode    (test_mode),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .user_capture (user_capture),
    .user_update  (user_update),
    .user_start   (user_start)
  );

  kvc_tap_bridge u_tap_bridge (
    .tck               (tck),
    .trst_n            (trst_n),
    .test_mode         (test_mode),
    .user_update       (user_update),
    .user_start        (user_start),
    .user_capture      (user_capture),
    .clk               (clk),
    .rst_core          (rst_core),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .result_fail       (result_fail),
    .result_macro      (result_macro),
    .result_addr       (result_addr),
    .result_background (result_background),
    .result_element    (result_element),
    .protocol_errors   (protocol_errors)
  );

endmodule
