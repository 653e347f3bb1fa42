// IEEE 1149.1 test access port with IDCODE, BYPASS and the USER_BIST data register.
// The controller and the registers change on the rising edge of tck and TDO on the falling edge.
// IDCODE and USER_BIST share one 32-bit shift register, which is 24 bits long under USER_BIST.
// Every flop is reset by trst_n, except in test mode, where scan must control them.
module kvc_tap
  import kvc_pkg::*;
(
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 test_mode,

  // TAP pins
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  output logic                 tdo_en,

  // USER_BIST register
  input  logic [USER_BITS-1:0] user_capture,
  output logic                 user_update,
  output logic                 user_start
);

  localparam logic [IR_BITS-1:0] IR_CAPTURE = 4'b0101;

  // Controller states, in the standard's encoding
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  logic tap_reset_n;

  assign tap_reset_n = trst_n || test_mode;

  // Controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [IR_BITS-1:0] instruction_shift;
  logic [IR_BITS-1:0] instruction;

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[IR_BITS-1:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Every code other than IDCODE and USER_BIST selects BYPASS
  logic select_idcode;
  logic select_user;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_user = (instruction == IR_USER_BIST);

  // IDCODE and USER_BIST shift register
  logic [31:0] data_shift;
  logic [31:0] data_shifted;

  always_comb begin
    data_shifted = {tdi, data_shift[31:1]};
    if (select_user) begin
      data_shifted[USER_BITS-1] = tdi;
    end
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= select_user ? 32'(user_capture) : IDCODE_VALUE;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Bypass register
  logic bypass;

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // Update of USER_BIST
  assign user_update = (state == UPDATE_DR) && select_user;
  // Start code in bits 23 to 20, the last four bits shifted in. It holds both values, so a constant
  // fill of any length (an undriven tdi reads 1) never starts BIST. Bits 23 and 22 capture 0, and
  // a scan of one to three bits leaves one of them in bit 21 or 20, where the code has 1s, so no
  // scan shorter than four bits forms the code from the captured status either.
  assign user_start = (data_shift[USER_BITS-1 -: 4] == START_CODE);

  // TDO on the falling edge
  logic tdo_next;
  logic shifting;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (select_idcode || select_user) begin
      tdo_next = data_shift[0];
    end else begin
      tdo_next = bypass;
    end
  end

  assign shifting = (state == SHIFT_IR) || (state == SHIFT_DR);

  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= tdo_next;
      tdo_en <= shifting;
    end
  end

endmodule
