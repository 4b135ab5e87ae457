// IEEE 1149.1 TAP driver with a state follower and TDO timing checks
module pcf_tap_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo,
  input  logic tap_tdo_en
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_e;

  tap_state_e state = TEST_LOGIC_RESET;
  int errors = 0;
  bit checking = 1'b0;

  // While set, every step returns at once, so that a shift can be cut short by trst_n
  bit stop = 1'b0;

  initial begin
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t tap: %s", $time, message);
  endfunction

  function automatic tap_state_e next_state(tap_state_e current, logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller, and check TDO enable at every rising edge
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (checking) begin
        if (tap_tdo_en !== (state == SHIFT_DR || state == SHIFT_IR))
          fail($sformatf("tap_tdo_en %b in state %s", tap_tdo_en, state.name()));
      end
      state <= next_state(state, tap_tms);
    end
  end

  // TDO and its enable change only on the falling edge, or in reset
  always @(tap_tdo or tap_tdo_en) begin
    if (checking && trst_n && tck !== 1'b0)
      fail("TDO changed while tck was high");
  end

  // trst_n resets the controller directly, so the output is disabled from the first edge
  int reset_edges = 0;

  always @(posedge tck) begin
    reset_edges = trst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 1 && tap_tdo_en !== 1'b0)
      fail("tap_tdo_en high during trst_n");
  end

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    tdo = 1'b0;
    if (stop)
      return;
    @(negedge tck);
    if (stop)
      return;
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++)
      clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++)
      clock(1'b0, 1'b0, unused);
  endtask

  // From Exit1 through Pause for some cycles and Exit2 back to Shift, in either column
  task automatic pause_shift(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++)
      clock(1'b0, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Capture-DR or Capture-IR straight to Exit1 and Update, with
  // no shift, and back to Run-Test/Idle
  task automatic capture_update(input bit instruction);
    logic unused;
    clock(1'b1, 1'b0, unused);
    if (instruction)
      clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift-IR and back to Run-Test/Idle. With pause_after
  // between 1 and 3 the shift stops in Pause-IR after that many bits.
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured, input int pause_after = 0);
    logic bit_out;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3 || i == pause_after - 1, instruction[i], bit_out);
      captured[i] = bit_out;
      if (i == pause_after - 1 && i < 3)
        pause_shift(3);
    end
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

  // From Run-Test/Idle through Shift-DR and back, bit 0 first. With pause_after between
  // 1 and length - 1 the shift stops in Pause-DR after that many bits.
  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
                          input int pause_after = 0);
    logic bit_out;
    data_out = '0;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1 || i == pause_after - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1 && i < length - 1)
        pause_shift(4);
    end
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
  endtask

endmodule
