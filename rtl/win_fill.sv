module win_fill (
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [8:0]   win_addr,
  input  logic         win_last,
  input  logic [255:0] win_data,
  input  logic         win_release,
  input  logic         quiesce,
  output logic         win_loaded,
  output logic         fill_idle,
  output logic [7:0]   fill_we,
  output logic [5:0]   fill_addr,
  output logic [255:0] fill_wd
);

  localparam int BeatWidth = 266;

  logic                 port_valid;
  logic                 port_taken;
  logic [BeatWidth-1:0] port_beat;
  logic                 beat_in;

  logic                 hold_valid;
  logic [BeatWidth-1:0] hold_beat;
  logic                 hold_valid_next;
  logic                 hold_last_next;

  logic                 head_valid;
  logic [BeatWidth-1:0] head_beat;
  logic                 head_last;
  logic [8:0]           head_addr;
  logic                 pop;

  logic                 closed;
  logic                 closed_next;
  logic                 started;
  logic                 write_last;
  logic                 ready_next;

  logic                 hold_beat_clk;
  logic                 fill_word_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (rst_port) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= win_valid;
      port_taken <= win_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= {win_last, win_addr, win_data};
  end

  assign beat_in = port_valid & port_taken;

  // skid register, with the port beat bypassing it when empty
  // The logic behind stalls only once a last beat is taken, and ready is low
  // from the next cycle, so at most one beat is ever held here.
  assign head_valid = hold_valid | beat_in;
  assign head_beat = hold_valid ? hold_beat : port_beat;
  assign head_last = head_beat[265];
  assign head_addr = head_beat[264:256];
  assign pop = head_valid & ~closed;

  assign hold_valid_next = pop ? (hold_valid & beat_in) : head_valid;
  assign hold_last_next = (beat_in & (pop | ~hold_valid)) ? port_beat[265] : hold_beat[265];

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_valid_next;
  end

  clock_gate u_gate_hold_beat (
    .clk(clk),
    .enable(beat_in & (pop | ~hold_valid)),
    .test_enable(scan_en),
    .gated_clk(hold_beat_clk)
  );

  always_ff @(posedge hold_beat_clk) begin
    hold_beat <= port_beat;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(beat_in & hold_valid & ~pop));

  // window state
  assign closed_next = (closed & ~win_release) | (pop & head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
      started <= 1'b0;
      write_last <= 1'b0;
      win_loaded <= 1'b0;
    end else begin
      closed <= closed_next;
      started <= (started & ~win_release) | pop;
      write_last <= pop & head_last;
      win_loaded <= (win_loaded & ~win_release) | write_last;
    end
  end

  assign fill_idle = ~closed & ~started & ~hold_valid & ~beat_in;

  // ready
  assign ready_next = ~closed_next & ~(hold_valid_next & hold_last_next);

  always_ff @(posedge clk) begin
    if (rst_port)
      win_ready <= 1'b0;
    else
      win_ready <= ready_next & ~quiesce;
  end

  // shared write bus
  always_ff @(posedge clk) begin
    if (rst)
      fill_we <= 8'd0;
    else if (pop)
      fill_we <= 8'd1 << {head_addr[8], head_addr[3:2]};
    else
      fill_we <= 8'd0;
  end

  clock_gate u_gate_fill_word (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(fill_word_clk)
  );

  always_ff @(posedge fill_word_clk) begin
    fill_addr <= {head_addr[7:4], head_addr[1:0]};
    fill_wd <= head_beat[255:0];
  end

endmodule
