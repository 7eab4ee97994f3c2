module mbist (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 start_req,
  input  logic                 core_idle,
  output logic                 bist_active,
  output logic                 quiesce,
  output logic                 bist_done,
  output logic                 bist_pass,
  output logic [11:0]          fail,
  output logic [11:0]          cycles,
  output logic                 b_en,
  output logic [11:0]          b_ce,
  output logic                 b_we,
  output logic [7:0]           b_addr,
  output logic                 b_data,
  input  logic [8:0][255:0]    rd_64x256,
  input  logic [1:0][63:0]     rd_128x64,
  input  logic [63:0]          rd_256x64
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE,
    ARM
  } state_t;

  localparam int CHUNK = 32;
  localparam int WIDE_CHUNKS = 256 / CHUNK;
  localparam int NARROW_CHUNKS = 64 / CHUNK;
  localparam int LAST_ELEMENT = 5;
  // port, macro and compare registers still hold reads after the sweep
  localparam int DRAIN = 3;

  state_t      state;
  state_t      state_next;
  logic        arm;
  logic        arm_wait;
  logic        start;
  logic        abandon;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        address_clk;
  logic        phase;
  logic        sweeping;
  logic [1:0]  drain_count;

  logic        element_two_ops;
  logic        element_down;
  logic        op_write;
  logic        op_value;
  logic        address_last;
  logic        element_last;
  logic [7:0]  address_next;
  logic [11:0] op_ce;

  logic [11:0] check_1;
  logic        expect_1;
  logic [11:0] check_2;
  logic [8:0][WIDE_CHUNKS-1:0]   wide_miss;
  logic [1:0][NARROW_CHUNKS-1:0] current_miss;
  logic [NARROW_CHUNKS-1:0]      param_miss;
  logic [11:0] macro_miss;

  // The ports are held not ready for two cycles before the start, and the
  // core must stay idle through both, so a beat taken in the cycle before
  // ready fell is seen and the start is withdrawn.
  assign arm = (state == IDLE) && start_req && core_idle;
  assign start = (state == ARM) && !arm_wait && start_req && core_idle;
  assign abandon = (state == RUN) && !start_req;

  // march c- element decode
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign element_two_ops = (element != 3'd0) && (element != 3'd5);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || phase;
  assign op_value = phase ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign address_last = element_down ? (address == 8'd0) : (address == 8'd255);
  assign element_last = element == 3'(LAST_ELEMENT);

  // the next element starts at the top when it runs down
  always_comb begin
    if (!address_last)
      address_next = element_down ? address - 8'd1 : address + 8'd1;
    else if (element == 3'd2 || element == 3'd3)
      address_next = 8'd255;
    else
      address_next = 8'd0;
  end

  // one sweep of 256 addresses serves every group, and the shorter groups
  // take part only while the address is inside them
  always_comb begin
    for (int m = 0; m < 9; m++)
      op_ce[m] = address[7:6] == 2'd0;
    op_ce[9] = !address[7];
    op_ce[10] = !address[7];
    op_ce[11] = 1'b1;
  end

  // controller state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (arm)
          state_next = ARM;
      end
      ARM: begin
        if (start)
          state_next = RUN;
        else if (!start_req || !core_idle)
          state_next = IDLE;
      end
      RUN: begin
        if (abandon)
          state_next = IDLE;
        else if (!sweeping && drain_count == 2'd0)
          state_next = DONE;
      end
      DONE: begin
        if (!start_req)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  // bist_active holds the rest of the core in reset, so it comes straight
  // from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bist_active <= 1'b0;
      quiesce <= 1'b0;
      arm_wait <= 1'b0;
    end else begin
      state <= state_next;
      bist_active <= state_next == RUN;
      quiesce <= state_next == ARM;
      arm_wait <= arm;
    end
  end

  // address sequencer
  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      element <= 3'd0;
      phase <= 1'b0;
      sweeping <= start;
      drain_count <= 2'(DRAIN);
    end else if (sweeping) begin
      if (element_two_ops && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        if (address_last) begin
          element <= element + 3'd1;
          if (element_last)
            sweeping <= 1'b0;
        end
      end
    end else if (drain_count != 2'd0) begin
      drain_count <= drain_count - 2'd1;
    end
  end

  // The gate opens on the sequencer's own reset term alone, so during BIST the
  // address holds through the read of each two-operation element.
  clock_gate u_gate_address (
    .clk(clk),
    .enable(rst || state != RUN || (sweeping && !(element_two_ops && !phase))),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst || state != RUN)
      address <= 8'd0;
    else
      address <= address_next;
  end

  // macro ports
  always_ff @(posedge clk) begin
    if (rst || abandon || state != RUN) begin
      b_ce <= '0;
      b_we <= 1'b0;
      b_addr <= 8'd0;
      b_data <= 1'b0;
    end else begin
      b_ce <= sweeping ? op_ce : 12'd0;
      b_we <= sweeping && op_write;
      b_addr <= address;
      b_data <= op_value;
    end
  end

  assign b_en = bist_active;

  // read check pipeline
  always_ff @(posedge clk) begin
    if (rst || state != RUN) begin
      check_1 <= '0;
      check_2 <= '0;
    end else begin
      check_1 <= b_we ? 12'd0 : b_ce;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= b_data;
  end

  // first compare stage, registered in 32-bit chunks
  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++)
      for (int c = 0; c < WIDE_CHUNKS; c++)
        wide_miss[m][c] <= expect_1 ? !(&rd_64x256[m][c*CHUNK +: CHUNK]) : |rd_64x256[m][c*CHUNK +: CHUNK];
    for (int m = 0; m < 2; m++)
      for (int c = 0; c < NARROW_CHUNKS; c++)
        current_miss[m][c] <= expect_1 ? !(&rd_128x64[m][c*CHUNK +: CHUNK]) : |rd_128x64[m][c*CHUNK +: CHUNK];
    for (int c = 0; c < NARROW_CHUNKS; c++)
      param_miss[c] <= expect_1 ? !(&rd_256x64[c*CHUNK +: CHUNK]) : |rd_256x64[c*CHUNK +: CHUNK];
  end

  always_comb begin
    for (int m = 0; m < 9; m++)
      macro_miss[m] = |wide_miss[m];
    macro_miss[9] = |current_miss[0];
    macro_miss[10] = |current_miss[1];
    macro_miss[11] = |param_miss;
  end

  // results
  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail <= '0;
      cycles <= '0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
    end else if (state == RUN && !abandon) begin
      fail <= fail | (check_2 & macro_miss);
      if (cycles != 12'hfff)
        cycles <= cycles + 12'd1;
      if (!sweeping && drain_count == 2'd0) begin
        bist_done <= 1'b1;
        bist_pass <= ~|fail;
      end
    end
  end

endmodule
