`timescale 1ps/1ps

module reset_x_tb;

  localparam int CHECK_CYCLES = 256;

  logic         clk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         trst_n = 1'b1;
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
  logic         core_released = 1'b0;
  logic         ring_released = 1'b0;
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
  always #2000 clk_ring = ~clk_ring;
  always #10000 tck = ~tck;

  `include "tap_tasks.svh"

  initial begin
    #20000000;
    $fatal(1, "reset: watchdog expired");
  end

  // control outputs of each domain, from the first edge after its reset ends
  always @(posedge clk) begin
    if (core_released && $isunknown({win_ready, job_ready, res_valid, res_last})) begin
      $error("reset: unknown core output win_ready %b job_ready %b res_valid %b res_last %b",
             win_ready, job_ready, res_valid, res_last);
      errors++;
    end
  end

  always @(posedge clk_ring) begin
    if (ring_released && $isunknown({ring_in_ready, ring_out_valid})) begin
      $error("reset: unknown ring output ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid);
      errors++;
    end
  end

  // resets held from power-up for the given number of cycles of their own clock
  initial begin
    int core_cycles;
    if (!$value$plusargs("reset_cycles=%d", core_cycles))
      core_cycles = 8;
    repeat (core_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_released = 1'b1;
  end

  initial begin
    int ring_cycles;
    if (!$value$plusargs("reset_cycles=%d", ring_cycles))
      ring_cycles = 8;
    repeat (ring_cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(posedge clk_ring);
    ring_released = 1'b1;
  end

  // The TAP clears on the falling edge of trst_n, as its flops do at power-up,
  // so the pin falls at once rather than starting low with no edge.
  initial #1 trst_n = 1'b0;

  initial begin
    logic [31:0] idcode;
    logic [31:0] expected_idcode;
    int          cycles;
    if (!$value$plusargs("reset_cycles=%d", cycles))
      cycles = 8;
    if (!$value$plusargs("idcode=%h", expected_idcode))
      $fatal(1, "reset: +idcode is missing");
    @(negedge tck);
    trst_n = 1'b1;

    // tdo is driven only in the shift states, so it is checked while IDCODE shifts out
    tap_reset();
    tap_data(32, 32'd0, idcode);
    if ($isunknown(idcode) || idcode !== expected_idcode) begin
      $error("reset: IDCODE reads %h, expected %h", idcode, expected_idcode);
      errors++;
    end

    wait (core_released && ring_released);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (errors)
      $fatal(1, "RESET X FAIL: %0d errors", errors);
    $display("RESET X PASS: control outputs known after %0d cycles of reset in each domain", cycles);
    $finish;
  end

endmodule
