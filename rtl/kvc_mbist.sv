// March C memory BIST controller for all eleven macros at once.
// A start holds both ports, waits for the macro accesses already issued, and then walks the seven March C
// elements over addresses 0 to 255 for each of the four backgrounds, one operation a cycle. The collars
// compare each read three cycles after it is issued, and we keep the first failure, which is copied to the
// result registers when the last compare is in. The results stay still while done is high.
module kvc_mbist
  import kvc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_core,

  // Run control
  input  logic                start,
  input  logic                write_busy,
  input  logic                read_busy,
  output logic                hold,

  // Collars
  output logic                active,
  output logic                enable,
  output logic                write,
  output logic [ROW_BITS-1:0] addr,
  output logic [1:0]          background,
  output logic                invert,
  output logic                check,
  input  logic [MACROS-1:0]   fail,

  // Status and first failure
  output logic                busy,
  output logic                done,
  output logic                result_fail,
  output logic [3:0]          result_macro,
  output logic [ROW_BITS-1:0] result_addr,
  output logic [1:0]          result_background,
  output logic [2:0]          result_element
);

  localparam int COMPARE_LATENCY = 3;
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;
  localparam logic [1:0] DRAIN_CYCLES = 2'(COMPARE_LATENCY);
  localparam logic [ROW_BITS-1:0] LOWEST = '0;
  localparam logic [ROW_BITS-1:0] HIGHEST = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd6;
  localparam logic [1:0] LAST_BACKGROUND = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    RUN,
    DRAIN,
    LOAD,
    REPORT,
    RELEASE
  } bist_state_t;

  bist_state_t state;
  bist_state_t state_next;

  logic       launch;
  logic       running;
  logic       settled;
  logic       drained;
  logic       run_end;
  logic [1:0] wait_count;

  assign launch = (state == IDLE) && start;
  assign running = (state == RUN);
  assign settled = (wait_count >= SETTLE_CYCLES) && !write_busy && !read_busy;
  assign drained = (wait_count == DRAIN_CYCLES);

  // Run sequence
  always_comb begin
    case (state)
      IDLE:    state_next = start ? SETTLE : IDLE;
      SETTLE:  state_next = settled ? RUN : SETTLE;
      RUN:     state_next = run_end ? DRAIN : RUN;
      DRAIN:   state_next = drained ? LOAD : DRAIN;
      LOAD:    state_next = REPORT;
      REPORT:  state_next = RELEASE;
      RELEASE: state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Cycles of hold before the run, and of compare latency after it
  always_ff @(posedge clk) begin
    if (launch || run_end) begin
      wait_count <= '0;
    end else if (wait_count != 2'b11) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst_core) begin
      busy <= 1'b0;
      done <= 1'b0;
      hold <= 1'b0;
      active <= 1'b0;
    end else begin
      busy <= (state_next != IDLE);
      done <= (state == REPORT) || (done && !launch);
      hold <= (state_next == SETTLE) || (state_next == RUN) || (state_next == DRAIN);
      active <= (state_next == RUN) || (state_next == DRAIN);
    end
  end

  // Operation sequencer: background, element, address and the second operation of an element
  logic [1:0]          step_background;
  logic [2:0]          step_element;
  logic [ROW_BITS-1:0] step_addr;
  logic                step_second;
  logic                two_operations;
  logic                descending;
  logic                descending_next;
  logic                word_end;
  logic                element_end;
  logic                pass_end;
  logic                operation_write;
  logic                operation_invert;

  // Elements 0, 3 and 6 have one operation, the others a read followed by a write
  assign two_operations = (step_element != 3'd0) && (step_element != 3'd3) && (step_element != LAST_ELEMENT);
  assign descending = (step_element == 3'd4) || (step_element == 3'd5);
  assign descending_next = (step_element == 3'd3) || (step_element == 3'd4);
  assign word_end = !two_operations || step_second;
  assign element_end = word_end && (step_addr == (descending ? LOWEST : HIGHEST));
  assign pass_end = element_end && (step_element == LAST_ELEMENT);
  assign run_end = running && pass_end && (step_background == LAST_BACKGROUND);

  // w0 opens the pass, r1 leads elements 2 and 5, w1 ends elements 1 and 4
  assign operation_write = (step_element == 3'd0) || (two_operations && step_second);
  assign operation_invert = two_operations && (step_second ^ (step_element == 3'd2 || step_element == 3'd5));

  always_ff @(posedge clk) begin
    if (!running) begin
      step_second <= 1'b0;
    end else begin
      step_second <= two_operations && !step_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      step_addr <= LOWEST;
    end else if (element_end) begin
      step_addr <= descending_next ? HIGHEST : LOWEST;
    end else if (word_end && descending) begin
      step_addr <= step_addr - 1'b1;
    end else if (word_end) begin
      step_addr <= step_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      step_element <= '0;
    end else if (pass_end) begin
      step_element <= '0;
    end else if (element_end) begin
      step_element <= step_element + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      step_background <= '0;
    end else if (pass_end) begin
      step_background <= step_background + 2'd1;
    end
  end

  // Collar controls, registered
  logic [2:0] element;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      enable <= 1'b0;
      write <= 1'b0;
      check <= 1'b0;
    end else begin
      enable <= running;
      write <= running && operation_write;
      check <= running && !operation_write;
    end
  end

  always_ff @(posedge clk) begin
    addr <= step_addr;
    background <= step_background;
    invert <= operation_invert;
    element <= step_element;
  end

  // Each read's address, background and element, delayed to meet its compare
  logic [COMPARE_LATENCY-1:0][ROW_BITS-1:0] trail_addr;
  logic [COMPARE_LATENCY-1:0][1:0]          trail_background;
  logic [COMPARE_LATENCY-1:0][2:0]          trail_element;

  always_ff @(posedge clk) begin
    trail_addr <= {trail_addr[COMPARE_LATENCY-2:0], addr};
    trail_background <= {trail_background[COMPARE_LATENCY-2:0], background};
    trail_element <= {trail_element[COMPARE_LATENCY-2:0], element};
  end

  // First failure: the earliest failing read, and the lowest macro on it
  logic                failing;
  logic [3:0]          failing_macro;
  logic                first_seen;
  logic [3:0]          first_macro;
  logic [ROW_BITS-1:0] first_addr;
  logic [1:0]          first_background;
  logic [2:0]          first_element;

  assign failing = |fail;

  always_comb begin
    failing_macro = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (fail[m]) begin
        failing_macro = 4'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      first_seen <= 1'b0;
    end else if (failing) begin
      first_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (failing && !first_seen) begin
      first_macro <= failing_macro;
      first_addr <= trail_addr[COMPARE_LATENCY-1];
      first_background <= trail_background[COMPARE_LATENCY-1];
      first_element <= trail_element[COMPARE_LATENCY-1];
    end
  end

  // Results, loaded once the last compare is in and not touched by the core reset
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      result_fail <= first_seen;
      result_macro <= first_macro;
      result_addr <= first_addr;
      result_background <= first_background;
      result_element <= first_element;
    end
  end

endmodule
