`timescale 1ps/1ps

module mbist_tb;

  localparam int MAX_CYCLES = 4000;
  localparam int POLLS = 200;

  logic         clk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [15:0]  scan_out;
  logic         win_ready;
  logic         job_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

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
    .res_ready      (1'b0),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b0),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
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

  // ring at 250 MHz, tck at 50 MHz
  always #2000 clk_ring = ~clk_ring;
  always #10000 tck = ~tck;

  `include "tap_tasks.svh"

  initial begin
    #1000000000;
    $fatal(1, "mbist: watchdog expired");
  end

  initial begin
    logic [31:0] status;
    logic [31:0] ignored;
    logic [11:0] expected;
    int          polls;
    int          errors;

    if (!$value$plusargs("expect_fail=%h", expected))
      expected = '0;

    // every reset for 16 ring cycles, twice the minimum of the slower domain
    repeat (16) @(posedge clk_ring);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    trst_n = 1'b1;
    repeat (16) @(posedge clk);
    tap_reset();

    tap_instruction(IR_MBIST_STATUS);
    tap_data(28, 32'd0, status);
    if (status[13:12] !== 2'b00)
      $fatal(1, "mbist: status %h before the start", status[27:0]);

    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'd1, ignored);

    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_data(28, 32'd0, status);
      polls++;
    end while (status[12] !== 1'b1 && polls < POLLS);

    errors = 0;
    $display("mbist: status %h after %0d polls: fail %h done %b running %b passed %b cycles %0d",
             status[27:0], polls, status[11:0], status[12], status[13], status[14], status[27:16]);
    $display("FIGURE mbist_cycles %0d", status[27:16]);
    if (status[12] !== 1'b1) begin
      $error("mbist: not done after %0d polls", polls);
      errors++;
    end
    if (status[13] !== 1'b0) begin
      $error("mbist: still running when done");
      errors++;
    end
    if (status[11:0] !== expected) begin
      $error("mbist: fail bits %b, expected %b", status[11:0], expected);
      errors++;
    end
    if (status[14] !== (expected == '0)) begin
      $error("mbist: passed bit %b with fail bits %b", status[14], status[11:0]);
      errors++;
    end
    if ($isunknown(status[27:16]) || status[27:16] > MAX_CYCLES || status[27:16] == 0) begin
      $error("mbist: %0d cycles, limit %0d", status[27:16], MAX_CYCLES);
      errors++;
    end

    if (errors)
      $fatal(1, "MBIST FAIL: %0d errors", errors);
    $display("MBIST PASS: fail bits %b in %0d core cycles", status[11:0], status[27:16]);
    $finish;
  end

endmodule
