// IEEE 1149.1 test access port with the memory BIST control and status registers.
module tap_controller (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic [3:0]  bist_control,
  input  logic [31:0] bist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        select_control;
  logic        select_status;
  logic [3:0]  control_shift;
  logic [31:0] status_shift;
  logic        bypass;
  logic        shift_out;

  logic [31:0] status_sync;
  logic        status_qualified;
  logic [31:0] status_capture;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // All tck registers take trst_n asynchronously, so they stay outside the scan chains.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  // The shift stage moves on the rising tck edge; the instruction is latched on the falling edge in Update-IR and
  // reset on the falling edge in Test-Logic-Reset, as IEEE 1149.1 asks, so both act while tck stays low after it.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_BYPASS;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_BYPASS;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  assign select_control = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // STATUS SYNCHRONIZER
  sync_cell #(.WIDTH(32)) u_status_sync (
    .clk     (tck),
    .data_in (bist_status),
    .data_out(status_sync)
  );

  // The fail fields are taken only while the synchronized done or fail is set, since the clk side holds
  // them stable from one cycle before either flag rises.
  assign status_qualified = status_sync[2] || status_sync[3];
  assign status_capture = {status_sync[31:5] & {27{status_qualified}}, status_sync[4:0]};

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control_shift <= 4'd0;
      status_shift <= 32'd0;
      bypass <= 1'b0;
    end else begin
      if (state == CAPTURE_DR) begin
        bypass <= 1'b0;
        if (select_control) begin
          control_shift <= bist_control;
        end
        if (select_status) begin
          status_shift <= status_capture;
        end
      end else if (state == SHIFT_DR) begin
        bypass <= tdi;
        if (select_control) begin
          control_shift <= {tdi, control_shift[3:1]};
        end
        if (select_status) begin
          status_shift <= {tdi, status_shift[31:1]};
        end
      end
    end
  end

  // BIST CONTROL REGISTER
  // Latched on the falling tck edge in Update-DR. Test-Logic-Reset clears it on the falling edge, so that BIST
  // never holds the streams while the test logic is reset, even with tck stopped low there.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_control <= 4'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_control <= 4'd0;
    end else if (state == UPDATE_DR && select_control) begin
      bist_control <= control_shift;
    end
  end

  // TEST DATA OUT
  always_comb begin
    if (state == SHIFT_IR) begin
      shift_out = ir_shift[0];
    end else if (select_control) begin
      shift_out = control_shift[0];
    end else if (select_status) begin
      shift_out = status_shift[0];
    end else begin
      shift_out = bypass;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR || state == SHIFT_DR) && shift_out;
    end
  end

endmodule
