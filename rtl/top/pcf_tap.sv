// IEEE 1149.1 TAP controller with IDCODE and the MBIST registers.
// The MBIST status bits come from tex_clk. Done passes through a synchronizer, and
// the other fields, which stay still while done is high, are captured only when
// the synchronised done is seen, so the capture needs no further crossing.
module pcf_tap
  import pcf_pkg::*;
(
  input  logic                    tck,
  input  logic                    trst_n,
  input  logic                    tap_tdi,
  input  logic                    tap_tms,
  output logic                    tap_tdo,
  output logic                    tap_tdo_en,

  // MBIST control and status
  output logic                    mbist_mode,
  output logic                    mbist_start,
  input  logic                    mbist_done,
  input  logic                    mbist_fail,
  input  logic [6:0]              mbist_first_macro,
  input  logic [7:0]              mbist_first_addr,
  input  logic [MBIST_MACROS-1:0] mbist_fail_vector
);

  localparam logic [31:0] IDCODE = 32'h00010001;
  localparam int STATUS_W = 17 + MBIST_MACROS;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'ha,
    SHIFT_IR         = 4'hb,
    EXIT1_IR         = 4'hc,
    PAUSE_IR         = 4'hd,
    EXIT2_IR         = 4'he,
    UPDATE_IR        = 4'hf
  } tap_state_e;

  typedef enum logic [3:0] {
    IR_IDCODE       = 4'b0010,
    IR_MBIST_CTRL   = 4'b1000,
    IR_MBIST_STATUS = 4'b1001
  } instr_e;

  // State machine
  tap_state_e state;
  tap_state_e state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // Done from tex_clk
  logic done_sync;

  pcf_sync u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // Data registers
  // EXTEST, SAMPLE/PRELOAD and every unlisted code select BYPASS.
  logic [STATUS_W-1:0] dr_shift;
  logic [STATUS_W-1:0] status_capture;
  logic [1:0]          ctrl;
  logic                start_toggle;

  always_comb begin
    status_capture = '0;
    status_capture[0] = done_sync;
    if (done_sync) begin
      status_capture[1] = mbist_fail;
      status_capture[8:2] = mbist_first_macro;
      status_capture[16:9] = mbist_first_addr;
      status_capture[STATUS_W-1:17] = mbist_fail_vector;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= STATUS_W'(IDCODE);
        IR_MBIST_CTRL:   dr_shift <= STATUS_W'(ctrl);
        IR_MBIST_STATUS: dr_shift <= status_capture;
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= STATUS_W'({tap_tdi, dr_shift[31:1]});
        IR_MBIST_CTRL:   dr_shift <= STATUS_W'({tap_tdi, dr_shift[1]});
        IR_MBIST_STATUS: dr_shift <= {tap_tdi, dr_shift[STATUS_W-1:1]};
        default:         dr_shift <= STATUS_W'(tap_tdi);
      endcase
    end
  end

  // MBIST control, loaded at Update-DR
  // Test-Logic-Reset ends MBIST mode as trst_n does. It leaves the start toggle
  // alone, because the controller takes a toggle as a start only while mode is set.
  // Start toggles only when an earlier update has set mode, so that no update
  // changes both of the bits that cross to tex_clk.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl <= 2'b00;
      start_toggle <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ctrl <= 2'b00;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      ctrl <= dr_shift[1:0];
      if (dr_shift[1] && dr_shift[0] && ctrl[0]) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  assign mbist_mode = ctrl[0];
  assign mbist_start = start_toggle;

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      tap_tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tap_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
