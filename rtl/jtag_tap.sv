module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  input  logic [27:0] bist_status,
  input  logic        bist_done_sync,
  output logic        test_mode
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b1010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h14D45001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        dr_shift_clk;
  logic        running_sync;
  logic [27:0] status_capture;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= IR_CAPTURE;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        ir <= IR_IDCODE;
      else if (state == UPDATE_IR)
        ir <= ir_shift;
    end
  end

  // the running bit changes at any time, so it has its own synchronizer.
  // the other status bits are stable only once bist_done_sync is high, and the
  // done bit itself is taken from that synchronizer.
  sync_cell u_sync_running (
    .clk (tck),
    .rst (1'b0),
    .d   (bist_status[13]),
    .q   (running_sync)
  );

  assign status_capture = bist_done_sync ? {bist_status[27:14], running_sync, bist_done_sync, bist_status[11:0]} : {14'd0, running_sync, 13'd0};

  // data registers share one shift register, entered at the selected length
  // trst_n clears it without a clock edge, so the gate needs no reset term.
  clock_gate u_gate_dr_shift (
    .clk         (tck),
    .enable      (state == CAPTURE_DR || state == SHIFT_DR),
    .test_enable (scan_en),
    .gated_clk   (dr_shift_clk)
  );

  always_ff @(posedge dr_shift_clk or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_MBIST_CTRL:   dr_shift <= {31'd0, bist_req};
        IR_MBIST_STATUS: dr_shift <= {4'd0, status_capture};
        IR_TEST_CTRL:    dr_shift <= {31'd0, test_mode};
        default:         dr_shift <= '0;
      endcase
    end else begin
      case (ir)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {4'd0, tdi, dr_shift[27:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // control registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_req <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_MBIST_CTRL)
        bist_req <= dr_shift[0];
      if (ir == IR_TEST_CTRL)
        test_mode <= dr_shift[0];
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
