`timescale 1ps/1ps

module idle_activity_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 64;

  logic         clk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         trst_n = 1'b1;
  logic         win_ready;
  logic         job_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         tdo;
  logic [15:0]  scan_out;
  logic         core_released = 1'b0;
  logic         ring_released = 1'b0;
  logic         recording = 1'b0;
  int           errors = 0;

  invermere_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .win_valid      (1'b0),
    .win_ready      (win_ready),
    .win_addr       (9'd0),
    .win_last       (1'b0),
    .win_data       (256'd0),
    .job_valid      (1'b0),
    .job_ready      (job_ready),
    .job_last       (1'b0),
    .job_data       (128'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // core clock from +period_ns (default 943 ps) as two halves, the second
  // one picosecond longer for an odd period
  real period_ns = 0.943;
  int  clk_low_ps;
  int  clk_high_ps;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_low_ps;
    forever begin
      #(clk_low_ps) clk = 1'b1;
      #(clk_high_ps) clk = 1'b0;
    end
  end
  always #2000 clk_ring = ~clk_ring;
  always #10000 tck = ~tck;

  initial begin
    #50000000;
    $fatal(1, "idle: watchdog expired");
  end

  // resets
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_released = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_ring);
    ring_released = 1'b1;
  end

  // The TAP clears on the falling edge of trst_n, so the pin falls after
  // power-up rather than starting low.
  initial begin
    #1 trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
  end

  // no transfer is offered, so nothing may come out
  always @(posedge clk) begin
    if (recording && res_valid !== 1'b0) begin
      $error("idle: res_valid %b in the window", res_valid);
      errors++;
    end
  end

  always @(posedge clk_ring) begin
    if (recording && ring_out_valid !== 1'b0) begin
      $error("idle: ring_out_valid %b in the window", ring_out_valid);
      errors++;
    end
  end

  // window
  initial begin
    int    window_cycles;
    string activity_file;
    real   from_ns;
    // about 4 us, 200 periods of tck
    if (!$value$plusargs("idle_cycles=%d", window_cycles))
      window_cycles = 4242;
    if (!$value$plusargs("activity_file=%s", activity_file))
      activity_file = "idle.vcd";
    wait (core_released && ring_released);
    @(posedge clk);
    from_ns = $realtime / 1000.0;
    $dumpfile(activity_file);
    $dumpvars(0, dut);
    recording = 1'b1;
    repeat (window_cycles) @(posedge clk);
    $display("FIGURE idle_from_ns %0.3f", from_ns);
    $display("FIGURE idle_to_ns %0.3f", $realtime / 1000.0);
    if (errors)
      $fatal(1, "IDLE FAIL: %0d errors", errors);
    $display("IDLE PASS: %0d core cycles with no transfer after reset", window_cycles);
    $finish;
  end

endmodule
