// fakeram_256x128 with its read capture register and BIST collar
module kvc_sram_256x128 (
  input  logic         clk,
  input  logic         rst_core,
  input  logic         test_enable,

  // Functional access
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // BIST
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_background,
  input  logic         bist_invert,
  input  logic         bist_check,
  output logic         bist_fail
);

  localparam int WIDTH = 128;

  // Background word, repeating every four bits
  function automatic logic [3:0] pattern(input logic [1:0] background, input logic invert, input logic odd_address);
    logic [3:0] base;
    case (background)
      2'd0: base = 4'b0000;
      2'd1: base = 4'b1010;
      2'd2: base = 4'b1100;
      default: base = odd_address ? 4'b0101 : 4'b1010;
    endcase
    return base ^ {4{invert}};
  endfunction

  // Macro pins
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wd;
  logic [127:0] macro_rd;
  logic [3:0]   bist_word;

  assign bist_word = pattern(bist_background, bist_invert, bist_addr[0]);
  assign macro_ce = bist_active ? bist_enable : ce;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wd = bist_active ? {(WIDTH / 4){bist_word}} : wdata;

  // Scan shift holds ce_in and we_in low. The macro clock still runs there, and without this the
  // shifting flops would give the macro a random access at every shift edge.
  logic pin_ce;
  logic pin_we;

  assign pin_ce = macro_ce && !test_enable;
  assign pin_we = macro_we && !test_enable;

  // Macro clock, on only in cycles with the macro enabled. The macro does nothing without ce_in, so
  // the gate changes no access, and it removes the clock pin's energy from every idle cycle.
  logic macro_clk;

  kvc_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (test_enable),
    .gclk        (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_rd),
    .addr_in (macro_addr),
    .we_in   (pin_we),
    .wd_in   (macro_wd),
    .clk     (macro_clk),
    .ce_in   (pin_ce)
  );

  // Capture register, loaded in the cycle after a read. Nothing sits between rd_out and its D pins.
  logic read_done;
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_done <= macro_ce && !macro_we;
  end

  kvc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_rd;
  end

  // Compare, two cycles behind the read, against the background word registered on the way
  logic         check_1;
  logic         check_2;
  logic [3:0]   expected_1;
  logic [3:0]   expected_2;

  logic expected_clk;

  kvc_clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (bist_check || check_1),
    .test_enable (test_enable),
    .gclk        (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected_1 <= bist_word;
    expected_2 <= expected_1;
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_1 <= bist_check;
      check_2 <= check_1;
      bist_fail <= check_2 && (rdata != {(WIDTH / 4){expected_2}});
    end
  end

endmodule
