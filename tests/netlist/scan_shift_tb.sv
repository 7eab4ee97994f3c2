`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;
  localparam int MAX_LENGTH = 4096;

  logic         clk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // shift clocks at 100 MHz in phase, tck at 50 MHz
  always #5 clk = ~clk;
  always #5 clk_ring = ~clk_ring;
  always #10 tck = ~tck;

  `include "tap_tasks.svh"

  int        length [CHAINS];
  logic      inverting [CHAINS];
  logic      stream [CHAINS][];
  logic      observed [CHAINS][];
  int        failures = 0;

  initial begin
    #5ms;
    $fatal(1, "scan: watchdog expired");
  end

  // chain lines of the scan definition
  task automatic read_definition(input string path);
    int    file;
    int    chain;
    int    chain_length;
    int    lockups;
    int    parity;
    int    found;
    string line;
    string status;
    string in_port;
    string out_port;
    bit    seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open the scan definition %s", path);
    found = 0;
    while ($fgets(line, file)) begin
      if (line.len() < 6 || line.substr(0, 5) != "chain ")
        continue;
      if ($sscanf(line, "chain %d in %s out %s length %d lockups %d inverting %d status %s",
                  chain, in_port, out_port, chain_length, lockups, parity, status) != 7)
        $fatal(1, "scan: unreadable line in %s: %s", path, line);
      if (chain < 0 || chain >= CHAINS || seen[chain])
        $fatal(1, "scan: chain %0d is out of range or listed twice", chain);
      if (status != "ok")
        $fatal(1, "scan: the definition marks chain %0d as %s", chain, status);
      if (chain_length < 1 || chain_length > MAX_LENGTH || parity < 0 || parity > 1)
        $fatal(1, "scan: chain %0d has length %0d and parity %0d", chain, chain_length, parity);
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      inverting[chain] = parity[0];
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "scan: %s lists %0d chains, %0d expected", path, found, CHAINS);
  endtask

  // a bit that leaves a chain late or early appears as a shifted copy of the pattern
  function automatic int measured_delay(int chain, int cycles, output logic polarity);
    for (int delay = 1; delay + PATTERN / 2 <= cycles; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match = 1'b1;
        for (int t = delay; t < delay + PATTERN / 2 && match; t++)
          match = observed[chain][t] === (stream[chain][t - delay] ^ flip[0]);
        if (match) begin
          polarity = flip[0];
          return delay;
        end
      end
    end
    polarity = 1'bx;
    return -1;
  endfunction

  initial begin
    string       path;
    int          longest;
    int          cycles;
    logic [31:0] readback;
    logic [31:0] lfsr;

    if (!$value$plusargs("scan_def=%s", path))
      $fatal(1, "scan: +scan_def=FILE is missing");
    read_definition(path);

    // test mode through the TAP
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    tap_reset();
    tap_instruction(IR_TEST_CTRL);
    tap_data(1, 32'd1, readback);
    tap_data(1, 32'd1, readback);
    if (readback[0] !== 1'b1)
      $fatal(1, "scan: TEST_CTRL reads back %b", readback[0]);

    // pattern of each chain: a run of zeros, a run of ones, then an LFSR sequence
    longest = 0;
    foreach (length[chain])
      longest = length[chain] > longest ? length[chain] : longest;
    cycles = longest + PATTERN;
    foreach (stream[chain]) begin
      stream[chain] = new[cycles];
      observed[chain] = new[cycles];
      lfsr = 32'h1 + chain * 32'h9E37;
      for (int t = 0; t < cycles; t++) begin
        if (t < 32)
          stream[chain][t] = 1'b0;
        else if (t < 64)
          stream[chain][t] = 1'b1;
        else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stream[chain][t] = lfsr[0];
        end
      end
    end

    // shift
    @(negedge clk);
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain] = stream[chain][t];
      end
      @(negedge clk);
    end
    scan_en = 1'b0;

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   errors;
      int   first;
      int   delay;
      logic polarity;
      errors = 0;
      first = -1;
      for (int t = length[chain]; t < length[chain] + PATTERN; t++) begin
        if (observed[chain][t] !== (stream[chain][t - length[chain]] ^ inverting[chain])) begin
          errors++;
          if (first < 0)
            first = t;
        end
      end
      if (errors == 0) begin
        $display("chain %2d length %4d inverting %0d bits %0d PASS", chain, length[chain],
                 inverting[chain], PATTERN);
      end else begin
        failures++;
        delay = measured_delay(chain, cycles, polarity);
        $error("chain %2d length %4d inverting %0d bits %0d errors %0d from cycle %0d, measured length %0d inverting %b FAIL",
               chain, length[chain], inverting[chain], PATTERN, errors, first, delay, polarity);
      end
    end

    if (failures)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
