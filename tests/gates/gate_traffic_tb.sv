`timescale 1ns/1ps

module gate_traffic_tb;

  localparam int RESET_MIN_CYCLES = 8;
  localparam int JOB_WORDS = 67;
  localparam int MAX_JOBS = 64;
  localparam int MAX_WINDOWS = 4;
  localparam logic [63:0] BEAT1_MASK = 64'h00C0_00FF_FFFF_FFFF;
  localparam logic [15:0] RING_ID = 16'h4D45;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_CYCLES = 2564;

  logic         clk = 1'b0;
  logic         clk_ring = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [8:0]   win_addr = '0;
  logic         win_last = 1'b0;
  logic [255:0] win_data = '0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_last = 1'b0;
  logic [127:0] job_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic         res_last;
  logic [63:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b0;
  logic [15:0]  ring_out_data;
  logic [15:0]  scan_out;

  invermere_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .win_valid      (win_valid),
    .win_ready      (win_ready),
    .win_addr       (win_addr),
    .win_last       (win_last),
    .win_data       (win_data),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_last       (job_last),
    .job_data       (job_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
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
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // ring at 250 MHz, tck at 50 MHz
  always #2 clk_ring = ~clk_ring;
  always #10 tck = ~tck;

  `include "tap_tasks.svh"

  int errors = 0;
  logic [31:0] idcode;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  initial begin
    #300us;
    $fatal(1, "gates: watchdog expired");
  end

  // vectors
  logic [15:0]  summary [2];
  logic [15:0]  lambda_words [64];
  logic [127:0] job_words [MAX_JOBS * JOB_WORDS];
  logic [63:0]  result_words [2 * MAX_JOBS];
  logic [255:0] window_words [512 * MAX_WINDOWS];
  int           window_count;
  int           job_count;
  int           group [MAX_WINDOWS][$];

  localparam string VECTOR_FILES[5] = '{"tests/cases/summary.hex", "tests/cases/lambda.hex", "tests/cases/jobs.hex",
                                       "tests/cases/results.hex", "tests/cases/windows.hex"};

  task automatic read_vectors();
    foreach (VECTOR_FILES[n]) begin
      int file;
      file = $fopen(VECTOR_FILES[n], "r");
      if (file == 0)
        $fatal(1, "gates: cannot open %s", VECTOR_FILES[n]);
      $fclose(file);
    end
    $readmemh("tests/cases/summary.hex", summary);
    $readmemh("tests/cases/lambda.hex", lambda_words);
    $readmemh("tests/cases/jobs.hex", job_words);
    $readmemh("tests/cases/results.hex", result_words);
    $readmemh("tests/cases/windows.hex", window_words);
    window_count = int'(summary[0]);
    job_count = int'(summary[1]);
    if ($isunknown({summary[0], summary[1]}) || window_count < 1 || window_count > MAX_WINDOWS || job_count < 1
        || job_count > MAX_JOBS)
      $fatal(1, "gates: the vectors give %0d windows and %0d jobs", window_count, job_count);
    for (int n = 0; n < job_count; n++)
      group[int'(job_words[n * JOB_WORDS][7:0])].push_back(n);
  endtask

  // flow control in percent, drawn each cycle
  int res_ready_pct = 100;
  int ring_out_ready_pct = 100;
  int input_gap_pct = 0;

  always @(posedge clk) begin
    #0.05;
    res_ready = int'($urandom_range(99)) < res_ready_pct;
  end

  always @(posedge clk_ring) begin
    #0.05;
    ring_out_ready = int'($urandom_range(99)) < ring_out_ready_pct;
  end

  // a reset of a domain ends its transfers, and the tasks that drive them
  // stop when the domain's reset count moves on
  int core_resets = 0;
  int ring_resets = 0;

  // window fill, one beat a cycle unless a gap is drawn
  task automatic fill_window(int window);
    int epoch;
    epoch = core_resets;
    #0.05;
    for (int address = 0; address < 512 && epoch == core_resets; address++) begin
      while (int'($urandom_range(99)) < input_gap_pct) begin
        win_valid = 1'b0;
        @(posedge clk);
        #0.05;
      end
      win_valid = 1'b1;
      win_addr = 9'(address);
      win_data = window_words[window * 512 + address];
      win_last = address == 511;
      do
        @(posedge clk);
      while (!win_ready && epoch == core_resets);
      #0.05;
    end
    win_valid = 1'b0;
    win_last = 1'b0;
  endtask

  // jobs and their expected results
  int expected [$];
  int results_checked = 0;
  int jobs_sent = 0;

  // a job may be sent with job_last missing on its final beat, which sets the
  // job error flag and leaves the job to run as its header gives
  task automatic send_job(int job, bit drop_last = 1'b0);
    int beats;
    int epoch;
    epoch = core_resets;
    beats = int'(job_words[job * JOB_WORDS][15:8]);
    #0.05;
    for (int beat = 0; beat < beats && epoch == core_resets; beat++) begin
      while (int'($urandom_range(99)) < input_gap_pct) begin
        job_valid = 1'b0;
        @(posedge clk);
        #0.05;
      end
      job_valid = 1'b1;
      job_data = job_words[job * JOB_WORDS + 1 + beat];
      job_last = beat == beats - 1 && !drop_last;
      do
        @(posedge clk);
      while (!job_ready && epoch == core_resets);
      if (job_ready && epoch == core_resets && beat == beats - 1) begin
        expected.push_back(job);
        jobs_sent++;
      end
      #0.05;
    end
    job_valid = 1'b0;
    job_last = 1'b0;
  endtask

  logic [63:0] first_beat;
  bit          second_beat = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      second_beat = 1'b0;
    end else if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (!second_beat) begin
        first_beat = res_data;
        second_beat = 1'b1;
      end else begin
        second_beat = 1'b0;
        if (expected.size() == 0) begin
          fail($sformatf("result with no job: %h %h", first_beat, res_data));
        end else begin
          int job;
          job = expected.pop_front();
          results_checked++;
          if (first_beat !== result_words[2 * job] || (res_data & BEAT1_MASK) !== result_words[2 * job + 1])
            fail($sformatf("job %0d: result %h %h, expected %h %h", job, first_beat, res_data & BEAT1_MASK,
                           result_words[2 * job], result_words[2 * job + 1]));
        end
      end
    end
  end

  task automatic wait_results(int limit_cycles);
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d results missing after %0d cycles", expected.size(), limit_cycles));
  endtask

  task automatic run_group(int window, int first = 0, int count = -1);
    int last;
    int epoch;
    epoch = core_resets;
    last = (count < 0) ? group[window].size() : first + count;
    for (int n = first; n < last && epoch == core_resets; n++)
      send_job(group[window][n]);
  endtask

  // frames back from the ring
  logic [31:0] ring_frames [$];
  bit          ring_word_phase = 1'b0;
  logic [15:0] ring_header;

  always @(posedge clk_ring) begin
    if (rst_ring_n !== 1'b1) begin
      ring_word_phase = 1'b0;
    end else if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      if (!ring_word_phase) begin
        ring_header = ring_out_data;
        ring_word_phase = 1'b1;
      end else begin
        ring_frames.push_back({ring_header, ring_out_data});
        ring_word_phase = 1'b0;
      end
    end
  end

  task automatic ring_word(logic [15:0] word, input int epoch);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    do
      @(posedge clk_ring);
    while (ring_in_ready !== 1'b1 && epoch == ring_resets);
    #0.05;
    ring_in_valid = 1'b0;
  endtask

  function automatic logic [15:0] header_word(int op, int hop, int address);
    return {2'(op), 4'(hop), 10'(address)};
  endfunction

  // one frame out and the frame that comes back for it
  task automatic ring_frame(logic [15:0] header, logic [15:0] data, output logic [31:0] frame, output bit received);
    int cycles;
    int epoch;
    epoch = ring_resets;
    @(posedge clk_ring);
    #0.05;
    ring_word(header, epoch);
    if (epoch == ring_resets)
      ring_word(data, epoch);
    cycles = 0;
    while (ring_frames.size() == 0 && cycles < 4000 && epoch == ring_resets) begin
      @(posedge clk_ring);
      cycles++;
    end
    received = ring_frames.size() != 0;
    frame = received ? ring_frames.pop_front() : '0;
  endtask

  task automatic ring_access(int op, int address, logic [15:0] data, output logic [15:0] value);
    logic [31:0] frame;
    bit          received;
    int          epoch;
    epoch = ring_resets;
    ring_frame(header_word(op, 0, address), data, frame, received);
    value = frame[15:0];
    if (epoch != ring_resets)
      return;
    if (!received || frame[31:16] !== header_word(2, 0, address))
      fail($sformatf("ring op %0d at %h: frame %h (received %b)", op, address, frame, received));
  endtask

  task automatic write_lambdas();
    logic [15:0] value;
    for (int qp = 0; qp < 64; qp++)
      ring_access(0, 'h100 + qp, lambda_words[qp], value);
  endtask

  task automatic expect_status(int index, bit value, string what);
    logic [15:0] status;
    repeat (4)
      @(posedge clk_ring);
    ring_access(1, 'h001, 16'h0, status);
    if (status[index] !== value)
      fail($sformatf("STATUS %h: %s should be %b", status, what, value));
  endtask

  // frames for other nodes pass with hop less one, responses unchanged
  task automatic ring_forwarding();
    logic [31:0] frame;
    bit          received;
    ring_frame(header_word(1, 3, 'h001), 16'h1234, frame, received);
    if (!received || frame !== {header_word(1, 2, 'h001), 16'h1234})
      fail($sformatf("read for a later node comes back as %h", frame));
    ring_frame(header_word(0, 1, 'h105), 16'h00AA, frame, received);
    if (!received || frame !== {header_word(0, 0, 'h105), 16'h00AA})
      fail($sformatf("write for the next node comes back as %h", frame));
    ring_frame(header_word(2, 5, 'h0F0), 16'h5A5A, frame, received);
    if (!received || frame !== {header_word(2, 5, 'h0F0), 16'h5A5A})
      fail($sformatf("response frame comes back as %h", frame));
  endtask

  task automatic tap_checks();
    logic [31:0] value;
    tap_reset();
    tap_data(32, 32'd0, value);
    if (value !== idcode)
      fail($sformatf("IDCODE reads %h, expected %h", value, idcode));
    tap_instruction(IR_BYPASS);
    tap_data(16, 32'hB2D5, value);
    if (value[15:0] !== 16'h65AA)
      fail($sformatf("BYPASS gives %h for B2D5", value[15:0]));
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'd0, value);
    if (value !== idcode)
      fail($sformatf("IDCODE instruction gives %h, expected %h", value, idcode));
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] ignored;
    int          polls;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'd1, ignored);
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap_data(28, 32'd0, status);
      polls++;
    end while (status[12] !== 1'b1 && polls < 200);
    if (status[15:0] !== 16'h5000 || int'(status[27:16]) != BIST_CYCLES)
      fail($sformatf("BIST status %h", status[27:0]));
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'd0, ignored);
  endtask

  // the TAP clears on the falling edge of trst_n, so the pin falls once at the start
  initial #1 trst_n = 1'b0;

  task automatic power_on();
    repeat (12)
      @(posedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (8)
      @(posedge clk_ring);
  endtask

  // resets of one domain alone, at the minimum length, from a random point
  // in the cycle
  task automatic core_reset();
    #(real'($urandom_range(900)) / 1000.0);
    rst_n = 1'b0;
    core_resets++;
    gate_check_pkg::clear_marks("clk");
    repeat (RESET_MIN_CYCLES)
      @(posedge clk);
    #(real'($urandom_range(900)) / 1000.0);
    rst_n = 1'b1;
    expected.delete();
    win_valid = 1'b0;
    job_valid = 1'b0;
  endtask

  task automatic ring_reset();
    #(real'($urandom_range(3900)) / 1000.0);
    rst_ring_n = 1'b0;
    ring_resets++;
    gate_check_pkg::clear_marks("clk_ring");
    repeat (RESET_MIN_CYCLES)
      @(posedge clk_ring);
    #(real'($urandom_range(3900)) / 1000.0);
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_frames.delete();
  endtask

  // status reads until a reset of the ring ends them
  task automatic ring_chatter();
    logic [15:0] value;
    int          epoch;
    epoch = ring_resets;
    while (epoch == ring_resets)
      ring_access(1, 'h001, 16'h0, value);
  endtask

  task automatic run_traffic();
    logic [15:0] value;
    tap_checks();
    ring_access(1, 'h000, 16'h0, value);
    if (value !== RING_ID)
      fail($sformatf("ring ID reads %h", value));
    ring_forwarding();
    write_lambdas();
    expect_status(0, 1'b1, "lambda loaded");

    // every window with its jobs under back-pressure, and one job with its
    // job_last missing, whose error flag is then cleared
    res_ready_pct = 70;
    ring_out_ready_pct = 60;
    input_gap_pct = 20;
    for (int window = 0; window < window_count; window++) begin
      fork
        fill_window(window);
        begin
          repeat (50)
            @(posedge clk_ring);
          expect_status(1, 1'b0, "window loaded while it fills");
        end
      join
      if (window == 1) begin
        send_job(group[1][0], 1'b1);
        run_group(1, 1);
      end else begin
        run_group(window);
      end
      if (window == 1) begin
        expect_status(6, 1'b1, "job error after a missing job_last");
        ring_access(0, 'h002, 16'h0040, value);
        expect_status(6, 1'b0, "job error after CLEAR");
      end
      wait_results(200000);
    end

    // BIST through the TAP, then the table and a window again
    res_ready_pct = 100;
    input_gap_pct = 0;
    run_bist();
    expect_status(0, 1'b0, "lambda loaded after BIST");
    write_lambdas();
    fill_window(0);
    run_group(0, 0, 4);
    wait_results(40000);
    tap_checks();
  endtask

  task automatic run_resets();
    logic [15:0] value;
    tap_checks();
    write_lambdas();
    fill_window(0);

    // core reset in mid-job, with ring reads and TAP access going on
    fork
      run_group(0);
      begin
        repeat (1500)
          @(posedge clk);
        core_reset();
      end
      begin
        repeat (200)
          @(posedge clk_ring);
        for (int n = 0; n < 12; n++)
          ring_access(1, 'h001, 16'h0, value);
      end
      begin
        repeat (20)
          @(posedge tck);
        tap_checks();
      end
    join
    repeat (10)
      @(posedge clk);
    void'(gate_check_pkg::reset_checkpoint("clk", "rst_n alone"));

    // the engine comes up as after rst_n
    expect_status(0, 1'b0, "lambda loaded after rst_n");
    write_lambdas();
    fill_window(0);
    fork
      run_group(0);
      begin
        repeat (800)
          @(posedge clk);
        fork
          ring_chatter();
          begin
            repeat (37)
              @(posedge clk_ring);
            ring_reset();
          end
        join
      end
    join
    repeat (10)
      @(posedge clk_ring);
    void'(gate_check_pkg::reset_checkpoint("clk_ring", "rst_ring_n alone"));
    ring_access(1, 'h000, 16'h0, value);
    if (value !== RING_ID)
      fail($sformatf("ring ID after rst_ring_n reads %h", value));
    wait_results(200000);
  endtask

  initial begin
    string test;
    int    seed;
    int    problems;
    if (!$value$plusargs("test=%s", test))
      $fatal(1, "gates: +test=traffic or +test=resets is missing");
    if (!$value$plusargs("idcode=%h", idcode))
      $fatal(1, "gates: +idcode is missing");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    read_vectors();
    power_on();
    case (test)
      "traffic": run_traffic();
      "resets": run_resets();
      default: $fatal(1, "gates: unknown test %s", test);
    endcase
    repeat (20)
      @(posedge clk);
    $display("jobs sent %0d, results checked %0d", jobs_sent, results_checked);
    problems = gate_check_pkg::report(test == "traffic");
    if (errors != 0 || problems != 0)
      $fatal(1, "GATES FAIL: %0d bench errors, %0d gate problems", errors, problems);
    $display("GATES PASS: %s at %0.3f ns", test, $realtime);
    $finish;
  end

endmodule
