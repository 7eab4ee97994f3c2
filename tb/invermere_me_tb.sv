module invermere_me_tb;
  // must equal the default of the top, which the bench may not override
  localparam int LANES = 3;
  localparam int PASSES = (8 + LANES - 1) / LANES;

  // result latency from the staging write (res_post) to beat 0 on the port
  localparam int RESULT_LATENCY = 3;

  localparam int RESET_MIN_CYCLES = 8;

  // a port must show reset from this many of its clock edges after the pin falls
  localparam int PORT_RESET_EDGES = 4;

  localparam real RING_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // inputs change this long after the edge that samples them
  localparam real DRIVE_DELAY_NS = 0.05;

  // a 32x32 step is one 64-cycle pass per lane group; the four-lane figure of
  // 128 is a sign-off goal, not a property of this build
  localparam int STEP_CYCLES_MAX = PASSES * 64;
  localparam int LOOP_CYCLES_MAX = 16;
  localparam int MBIST_CYCLES = 2564;
  localparam logic [31:0] IDCODE = 32'h14D45001;
  localparam logic [15:0] RING_ID = 16'h4D45;
  localparam logic [63:0] BEAT1_MASK = 64'h00C0_00FF_FFFF_FFFF;
  localparam int MAX_WINDOWS = 4;
  localparam int VECTOR_JOB_WORDS = 67;
  localparam int MAX_VECTOR_JOBS = 64;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam string MACRO_NAMES[12] = '{"u_win_l0_b0", "u_win_l0_b1", "u_win_l0_b2", "u_win_l0_b3", "u_win_l1_b0",
                                        "u_win_l1_b1", "u_win_l1_b2", "u_win_l1_b3", "u_tgt", "u_cur_0", "u_cur_1",
                                        "u_prm"};

  localparam int STATUS_LAMBDA = 0;
  localparam int STATUS_WINDOW = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAILED = 4;
  localparam int STATUS_CORE_RESET = 5;
  localparam int STATUS_JOB_ERROR = 6;

  // ports
  logic clk;
  logic rst_n;
  logic clk_ring;
  logic rst_ring_n;
  logic win_valid;
  logic win_ready;
  logic [8:0] win_addr;
  logic win_last;
  logic [255:0] win_data;
  logic job_valid;
  logic job_ready;
  logic job_last;
  logic [127:0] job_data;
  logic res_valid;
  logic res_ready;
  logic res_last;
  logic [63:0] res_data;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [15:0] ring_out_data;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  invermere_me dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_addr(win_addr),
    .win_last(win_last),
    .win_data(win_data),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_last(job_last),
    .job_data(job_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  real period_ns;
  int errors;
  me_ref_model model;

  // bench state
  int lambda_values[64];
  int loaded_window;

  // flow control, in percent
  int fill_gap_pct;
  int job_gap_pct;
  int res_ready_pct;
  int ring_gap_pct;
  int ring_out_ready_pct;

  // counters
  int jobs_accepted;
  int jobs_retired;
  int results_checked;
  int longest_step_cycles;
  int longest_loop_cycles;
  int core_reset_edges;
  int ring_reset_edges;

  logic [127:0] job_words[MAX_VECTOR_JOBS * VECTOR_JOB_WORDS];
  logic [63:0] result_words[2 * MAX_VECTOR_JOBS];
  logic [255:0] window_words[512 * MAX_WINDOWS];

  me_job job_queue[$];
  me_job expected_queue[$];
  logic [31:0] ring_frames[$];

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  // the two half periods differ by a picosecond where the period is odd
  initial begin
    real high_ns;
    clk = 0;
    #(real'($urandom_range(900, 100)) / 1000.0);
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #(real'($urandom_range(3999, 100)) / 1000.0);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    tck = 0;
    #(real'($urandom_range(19999, 100)) / 1000.0);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: %0d us passed with the run unfinished", limit_us));
    finish_run();
  end

  task automatic finish_run();
    $display("jobs accepted %0d, results checked %0d, errors %0d", jobs_accepted, results_checked, errors);
    if (errors == 0 && expected_queue.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      if (expected_queue.size() != 0)
        $display("ERROR %0d results never came", expected_queue.size());
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  function automatic void load_model_window(int index);
    model.active = index;
    loaded_window = index;
  endfunction

  // jobs
  function automatic int clamp_sample(int value);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  function automatic bit fits(int bx, int by, int vx, int vy, int w, int h, int margin);
    int ix;
    int iy;
    ix = (4 * bx + vx) >>> 2;
    iy = (4 * by + vy) >>> 2;
    return ix - margin >= 0 && ix + w + margin <= 127 && iy - margin >= 0 && iy + h + margin <= 63;
  endfunction

  // the current block is the average of both predictions at a nearby true pair
  function automatic me_job random_job(int source, int wcode, int hcode, int prec, int margin, int place_x = -1,
                                       int place_y = -1);
    me_job job;
    int w;
    int h;
    int true_vector[2][2];
    int p0;
    int p1;
    job = new();
    job.wcode = wcode;
    job.hcode = hcode;
    job.prec = prec;
    job.qp = $urandom_range(63);
    job.wlast = 0;
    job.tag = $urandom_range(255);
    w = job.width();
    h = job.height();
    job.bx = (place_x >= 0) ? place_x : $urandom_range(127 - w - 1 - margin, margin);
    job.by = (place_y >= 0) ? place_y : $urandom_range(63 - h - 1 - margin, margin);
    for (int list = 0; list < 2; list++) begin
      do begin
        true_vector[list][0] = int'($urandom_range(24)) - 12;
        true_vector[list][1] = int'($urandom_range(16)) - 8;
        job.mv[list][0] = true_vector[list][0] + int'($urandom_range(8)) - 4;
        job.mv[list][1] = true_vector[list][1] + int'($urandom_range(8)) - 4;
      end while (!fits(job.bx, job.by, true_vector[list][0], true_vector[list][1], w, h, 0)
                 || !fits(job.bx, job.by, job.mv[list][0], job.mv[list][1], w, h, 0));
      job.mvp[list][0] = job.mv[list][0] + int'($urandom_range(12)) - 6;
      job.mvp[list][1] = job.mv[list][1] + int'($urandom_range(12)) - 6;
    end
    model.active = source;
    for (int r = 0; r < h; r++)
      for (int c = 0; c < w; c++) begin
        p0 = model.predict(0, 4 * job.bx + true_vector[0][0], 4 * job.by + true_vector[0][1], r, c);
        p1 = model.predict(1, 4 * job.bx + true_vector[1][0], 4 * job.by + true_vector[1][1], r, c);
        job.current[r][c] = byte'(clamp_sample((p0 + p1 + 1) / 2 + int'($urandom_range(4)) - 2));
      end
    model.active = loaded_window;
    return job;
  endfunction

  // a job with one vector placed on or just inside a window edge
  function automatic me_job edge_job(int source, int prec, int edge_side, bit outside);
    me_job job;
    int w;
    int h;
    int list;
    int qx;
    int qy;
    job = random_job(source, $urandom_range(2), $urandom_range(2), prec, 4);
    w = job.width();
    h = job.height();
    list = $urandom_range(1);
    qx = 4 * job.bx + job.mv[list][0];
    qy = 4 * job.by + job.mv[list][1];
    case (edge_side)
      0: qx = outside ? -int'($urandom_range(3, 1)) : int'($urandom_range(3));
      1: qx = outside ? 4 * (128 - w) + int'($urandom_range(3)) : 4 * (127 - w) + int'($urandom_range(3));
      2: qy = outside ? -int'($urandom_range(3, 1)) : int'($urandom_range(3));
      default: qy = outside ? 4 * (64 - h) + int'($urandom_range(3)) : 4 * (63 - h) + int'($urandom_range(3));
    endcase
    job.mv[list][0] = qx - 4 * job.bx;
    job.mv[list][1] = qy - 4 * job.by;
    return job;
  endfunction

  // fill port
  bit fill_abort;

  task automatic fill_window(int source, bit shuffled, int first_address = -1);
    int order[512];
    int swap;
    int other;
    for (int n = 0; n < 512; n++)
      order[n] = n;
    if (shuffled)
      for (int n = 511; n > 0; n--) begin
        other = $urandom_range(n);
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
    if (first_address >= 0)
      for (int n = 0; n < 512; n++)
        if (order[n] == first_address) begin
          order[n] = order[0];
          order[0] = first_address;
        end
    #(DRIVE_DELAY_NS);
    for (int n = 0; n < 512; n++) begin
      while (fill_gap_pct > 0 && int'($urandom_range(99)) < fill_gap_pct) begin
        win_valid = 0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
      end
      win_valid = 1;
      win_addr = 9'(order[n]);
      win_data = model.window_beat(source, order[n]);
      win_last = n == 511;
      do
        @(posedge clk);
      while (!win_ready && !fill_abort);
      if (win_ready && n == 511)
        load_model_window(source);
      #(DRIVE_DELAY_NS);
      if (fill_abort)
        break;
    end
    win_valid = 0;
    win_last = 0;
  endtask

  // job port
  bit job_abort;

  initial begin : job_driver
    me_job job;
    int beats;
    job_valid = 0;
    job_last = 0;
    job_data = '0;
    forever begin
      if (job_queue.size() == 0 || job_abort) begin
        job_valid = 0;
        job_last = 0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        continue;
      end
      job = job_queue.pop_front();
      beats = job.beat_count();
      for (int n = 0; n < beats; n++) begin
        while (job_gap_pct > 0 && int'($urandom_range(99)) < job_gap_pct && !job_abort) begin
          job_valid = 0;
          @(posedge clk);
          #(DRIVE_DELAY_NS);
        end
        if (job_abort)
          break;
        job_valid = 1;
        job_data = job.beat(n);
        job_last = job.last_flag(n);
        do
          @(posedge clk);
        while (!job_ready && !job_abort);
        if (job_ready && n == 0)
          job.header_ns = $realtime;
        if (job_ready && n == beats - 1) begin
          if (!job.expect_given)
            model.refine(job);
          expected_queue.push_back(job);
          jobs_accepted++;
        end
        #(DRIVE_DELAY_NS);
        if (job_abort)
          break;
      end
    end
  end

  task automatic send_jobs(me_job jobs[$]);
    foreach (jobs[n])
      job_queue.push_back(jobs[n]);
  endtask

  task automatic wait_results(int count, int limit_cycles);
    int cycles;
    cycles = 0;
    while (jobs_retired < count && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (jobs_retired < count)
      fail($sformatf("only %0d of %0d jobs done after %0d cycles", jobs_retired, count, limit_cycles));
  endtask

  task automatic run_jobs(me_job jobs[$]);
    int target;
    target = jobs_retired + jobs.size();
    send_jobs(jobs);
    wait_results(target, 2000 * jobs.size() + 2000);
  endtask

  // a stream that the engine keeps up with goes in at one beat every other cycle or faster
  task automatic check_job_spacing(me_job jobs[$]);
    int cycles;
    for (int n = 1; n < jobs.size(); n++) begin
      cycles = $rtoi((jobs[n].header_ns - jobs[n - 1].header_ns) / period_ns + 0.5);
      if (cycles > 2 * jobs[n - 1].beat_count())
        fail($sformatf("%0dx%0d jobs: header taken %0d cycles after the one before, which had %0d beats",
                       jobs[n].width(), jobs[n].height(), cycles, jobs[n - 1].beat_count()));
    end
  endtask

  // result port and reset checks in clk
  bit result_phase;
  bit offer_pending;
  logic [63:0] held_data;
  logic held_last;
  bit held_valid;
  logic [63:0] first_beat;
  real previous_edge_ns;
  real offer_start_ns;
  me_job watched_job;
  real watched_offer_ns;
  int watched_step;
  int watched_tail;
  real first_result_ns;
  real last_result_ns;
  bit expect_ready_low;
  int win_closed_cycles;
  int longest_win_closed;

  initial begin
    res_ready = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      res_ready = (res_ready_pct >= 100) || (int'($urandom_range(99)) < res_ready_pct);
    end
  end

  // outputs before the first reset has acted come from a random start state
  bit reset_acted;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= PORT_RESET_EDGES)
      reset_acted = 1;

    if (core_reset_edges >= PORT_RESET_EDGES) begin
      if (win_ready !== 1'b0 || job_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("port open in reset: win_ready %b job_ready %b res_valid %b", win_ready, job_ready,
                       res_valid));
    end
    if (expect_ready_low && (job_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("port open in BIST: job_ready %b res_valid %b", job_ready, res_valid));

    // longest stretch of a closed fill port, for BIST
    if (win_ready === 1'b1)
      win_closed_cycles = 0;
    else
      win_closed_cycles++;
    if (win_closed_cycles > longest_win_closed)
      longest_win_closed = win_closed_cycles;
    if (core_reset_edges == PORT_RESET_EDGES) begin
      jobs_retired += expected_queue.size();
      expected_queue.delete();
      result_phase = 0;
      offer_pending = 0;
    end

    // a beat on offer stays until taken
    if (held_valid && reset_acted && core_reset_edges == 0) begin
      if (res_valid !== 1'b1 || res_data !== held_data || res_last !== held_last)
        fail($sformatf("result beat withdrawn or changed while not taken: %h -> valid %b %h",
                       held_data, res_valid, res_data));
    end
    held_valid = reset_acted && res_valid === 1'b1 && res_ready !== 1'b1 && core_reset_edges == 0;
    held_data = res_data;
    held_last = res_last;

    // first cycle of each beat 0 on offer
    if (reset_acted && res_valid === 1'b1 && !offer_pending && !result_phase) begin
      offer_pending = 1;
      offer_start_ns = previous_edge_ns;
    end

    if (reset_acted && core_reset_edges < PORT_RESET_EDGES && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (res_last !== result_phase)
        fail($sformatf("res_last %b on beat %0d", res_last, result_phase));
      if (!result_phase) begin
        first_beat = res_data;
        result_phase = 1;
      end else begin
        result_phase = 0;
        offer_pending = 0;
        check_result(first_beat, res_data);
      end
    end
    previous_edge_ns = $realtime;
  end

  task automatic check_result(logic [63:0] beat0, logic [63:0] beat1);
    me_job job;
    int step_cycles;
    int loop_cycles;
    int tail_cycles;
    int iterations;
    int expected_step;
    bit matched;
    if (expected_queue.size() == 0) begin
      fail($sformatf("result with no job: %h %h", beat0, beat1));
      return;
    end
    job = expected_queue.pop_front();
    results_checked++;
    jobs_retired++;
    if (results_checked == 1)
      first_result_ns = $realtime;
    last_result_ns = $realtime;
    matched = beat0 === job.expect_beat0 && (beat1 & BEAT1_MASK) === job.expect_beat1;
    if (!matched && job.has_alternative)
      matched = beat0 === job.alternative_beat0 && (beat1 & BEAT1_MASK) === job.alternative_beat1;
    if (!matched)
      fail($sformatf("tag %0d %0dx%0d prec %0d at (%0d,%0d) mv %0d,%0d %0d,%0d: got %h %h, expected %h %h",
                     job.tag, job.width(), job.height(), job.prec, job.bx, job.by, job.mv[0][0], job.mv[0][1],
                     job.mv[1][0], job.mv[1][1], beat0, beat1 & BEAT1_MASK, job.expect_beat0,
                     job.expect_beat1));

    // performance fields
    step_cycles = int'(beat1[47:40]);
    loop_cycles = int'(beat1[53:48]);
    tail_cycles = int'(beat1[63:56]);
    iterations = int'(beat1[34:32]);
    // a pass whose candidates all lie outside may be left out
    expected_step = (iterations == 0) ? 0 : PASSES * job.height() * ((job.width() > 16) ? job.width() / 16 : 1);
    if (step_cycles > expected_step || (job.every_candidate_inside && step_cycles != expected_step))
      fail($sformatf("tag %0d %0dx%0d: step_cycles %0d, expected %0d", job.tag, job.width(), job.height(),
                     step_cycles, expected_step));
    if (beat1[36] && tail_cycles != 0)
      fail($sformatf("tag %0d: tail_cycles %0d for a job not refined", job.tag, tail_cycles));
    if (iterations <= 1 && loop_cycles != 0)
      fail($sformatf("tag %0d: loop_cycles %0d with %0d iterations", job.tag, loop_cycles, iterations));
    if (iterations >= 2 && (loop_cycles == 0 || loop_cycles > LOOP_CYCLES_MAX))
      fail($sformatf("tag %0d: loop_cycles %0d", job.tag, loop_cycles));
    if (job.width() == 32 && job.height() == 32 && step_cycles > longest_step_cycles)
      longest_step_cycles = step_cycles;
    if (loop_cycles > longest_loop_cycles)
      longest_loop_cycles = loop_cycles;
    if (job == watched_job) begin
      watched_offer_ns = offer_start_ns;
      watched_step = step_cycles;
      watched_tail = tail_cycles;
    end
  endtask

  // ring port
  bit ring_word_phase;
  logic [15:0] ring_header;
  bit ring_held_valid;
  logic [15:0] ring_held_data;
  bit ring_abort;

  initial begin
    ring_out_ready = 0;
    forever begin
      @(posedge clk_ring);
      #(DRIVE_DELAY_NS);
      ring_out_ready = (ring_out_ready_pct >= 100) || (int'($urandom_range(99)) < ring_out_ready_pct);
    end
  end

  bit ring_reset_acted;

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;
    if (ring_reset_edges >= PORT_RESET_EDGES)
      ring_reset_acted = 1;
    if (ring_reset_edges >= PORT_RESET_EDGES) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
        fail($sformatf("ring port open in reset: ring_in_ready %b ring_out_valid %b", ring_in_ready,
                       ring_out_valid));
      ring_word_phase = 0;
    end

    if (ring_held_valid && ring_reset_edges == 0
        && (ring_out_valid !== 1'b1 || ring_out_data !== ring_held_data))
      fail($sformatf("ring word withdrawn or changed while not taken: %h", ring_held_data));
    ring_held_valid = ring_reset_acted && ring_out_valid === 1'b1 && ring_out_ready !== 1'b1 && ring_reset_edges == 0;
    ring_held_data = ring_out_data;

    if (ring_reset_acted && ring_reset_edges < PORT_RESET_EDGES && ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
      if (!ring_word_phase) begin
        ring_header = ring_out_data;
        ring_word_phase = 1;
      end else begin
        ring_frames.push_back({ring_header, ring_out_data});
        ring_word_phase = 0;
      end
    end
  end

  task automatic ring_send_word(logic [15:0] word, output bit sent);
    while (ring_gap_pct > 0 && int'($urandom_range(99)) < ring_gap_pct) begin
      ring_in_valid = 0;
      @(posedge clk_ring);
      #(DRIVE_DELAY_NS);
    end
    ring_in_valid = 1;
    ring_in_data = word;
    do
      @(posedge clk_ring);
    while (!ring_in_ready && !ring_abort);
    sent = ring_in_ready;
    #(DRIVE_DELAY_NS);
    ring_in_valid = 0;
  endtask

  task automatic ring_send(logic [15:0] header, logic [15:0] data, output bit sent);
    #(DRIVE_DELAY_NS);
    ring_send_word(header, sent);
    if (sent)
      ring_send_word(data, sent);
  endtask

  task automatic ring_receive(output logic [31:0] frame, output bit received, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (ring_frames.size() == 0 && cycles < limit_cycles) begin
      @(posedge clk_ring);
      cycles++;
    end
    received = ring_frames.size() != 0;
    frame = received ? ring_frames.pop_front() : '0;
  endtask

  function automatic logic [15:0] ring_header_word(int op, int hop, int address);
    return {2'(op), 4'(hop), 10'(address)};
  endfunction

  task automatic ring_access(int op, int address, logic [15:0] data, output logic [15:0] value);
    logic [31:0] frame;
    bit sent;
    bit received;
    ring_send(ring_header_word(op, 0, address), data, sent);
    ring_receive(frame, received, 4000);
    value = frame[15:0];
    if (!received)
      fail($sformatf("no response to op %0d at %h", op, address));
    else if (frame[31:16] !== ring_header_word(2, 0, address))
      fail($sformatf("response header %h to op %0d at %h", frame[31:16], op, address));
    else if (op == 0 && frame[15:0] !== data)
      fail($sformatf("write response at %h carries %h, written %h", address, frame[15:0], data));
  endtask

  task automatic ring_write(int address, logic [15:0] data);
    logic [15:0] value;
    ring_access(0, address, data, value);
    if (address >= 'h100 && address < 'h140)
      lambda_values[address - 'h100] = int'(data);
  endtask

  task automatic ring_read(int address, output logic [15:0] value);
    ring_access(1, address, 16'h0000, value);
  endtask

  // writes go out back to back while the responses are checked in order
  task automatic write_lambdas(int first, int last);
    fork
      begin
        bit sent;
        for (int qp = first; qp <= last; qp++)
          ring_send(ring_header_word(0, 0, 'h100 + qp), 16'(lambda_values[qp]), sent);
      end
      begin
        logic [31:0] frame;
        bit received;
        for (int qp = first; qp <= last; qp++) begin
          ring_receive(frame, received, 4000);
          if (!received || frame !== {ring_header_word(2, 0, 'h100 + qp), 16'(lambda_values[qp])})
            fail($sformatf("lambda %0d: response %h (received %b)", qp, frame, received));
        end
      end
    join
    model.lambda_table = lambda_values;
  endtask

  task automatic read_status(output logic [15:0] status);
    // status crosses from the core and lags by a few ring cycles
    repeat (4)
      @(posedge clk_ring);
    ring_read('h001, status);
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    logic [15:0] status;
    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS %h: %s should be %b", status, what, value));
  endtask

  // TAP access starts and ends in the low phase of tck
  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic tap_move(bit tms_value);
    bit unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  task automatic tap_shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit out_bit;
    data_out = '0;
    for (int n = 0; n < length; n++) begin
      tap_clock(n == length - 1, data_in[n], out_bit);
      data_out[n] = out_bit;
    end
    tap_move(1);
    tap_move(0);
  endtask

  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out_bits;
    if (tck)
      @(negedge tck);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_shift(4, 64'(instruction), out_bits);
    captured = out_bits[3:0];
    if (captured !== 4'b0101)
      fail($sformatf("IR captured %b", captured));
  endtask

  task automatic tap_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    if (tck)
      @(negedge tck);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_shift(length, data_in, data_out);
  endtask

  task automatic tap_trst();
    @(negedge tck);
    trst_n <= 0;
    tms <= 1;
    repeat (2)
      @(negedge tck);
    trst_n <= 1;
    tap_move(0);
  endtask

  task automatic bist_request(bit value, bit held);
    logic [3:0] captured;
    logic [63:0] out_bits;
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, 64'(value), out_bits);
    if (out_bits[0] !== held)
      fail($sformatf("MBIST_CTRL captures %b, the request was %b", out_bits[0], held));
  endtask

  task automatic bist_status(output logic [27:0] status);
    logic [3:0] captured;
    logic [63:0] out_bits;
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(28, 64'h0, out_bits);
    status = out_bits[27:0];
  endtask

  // resets
  task automatic core_reset(int cycles);
    #(real'($urandom_range(900)) / 1000.0 * period_ns);
    rst_n = 0;
    job_abort = 1;
    fill_abort = 1;
    repeat (cycles)
      @(posedge clk);
    #(real'($urandom_range(900)) / 1000.0 * period_ns);
    rst_n = 1;
    job_queue.delete();
    job_abort = 0;
    fill_abort = 0;
  endtask

  task automatic ring_reset(int cycles);
    #(real'($urandom_range(3900)) / 1000.0);
    rst_ring_n = 0;
    ring_abort = 1;
    repeat (cycles)
      @(posedge clk_ring);
    #(real'($urandom_range(3900)) / 1000.0);
    rst_ring_n = 1;
    ring_abort = 0;
  endtask

  task automatic wait_idle_results();
    wait_results(jobs_accepted, 40000);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5)
      tap_move(1);
    tap_move(0);
  endtask

  // lambda table and one window
  task automatic random_lambdas();
    for (int qp = 0; qp < 64; qp++)
      lambda_values[qp] = (qp < 8) ? $urandom_range(15) : $urandom_range(16 * qp + 64);
    lambda_values[$urandom_range(63)] = 0;
    lambda_values[63] = 16'hFFFF;
  endtask

  task automatic bring_up(int source);
    fork
      write_lambdas(0, 63);
      fill_window(source, 0);
    join
  endtask

  task automatic power_on();
    rst_n = 0;
    rst_ring_n = 0;
    trst_n = 0;
    repeat (12)
      @(posedge clk_ring);
    rst_ring_n = 1;
    @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1;
    @(negedge tck);
    trst_n <= 1;
    tms <= 0;
    repeat (4)
      @(posedge clk_ring);
  endtask

  // runs
  task automatic run_workload();
    me_job jobs[$];
    me_job job;
    int count;
    real busy_to_ns;
    real busy_from_ns;
    real rate;
    count = 20;
    model.make_smooth_window(0, 3, -2, 3);
    random_lambdas();
    bring_up(0);
    for (int n = 0; n < count; n++) begin
      job = random_job(0, 2, 2, $urandom_range(2), 6);
      job.wlast = n == count - 1;
      jobs.push_back(job);
    end
    watched_job = jobs[count / 2];
    run_jobs(jobs);
    if (longest_step_cycles > STEP_CYCLES_MAX)
      fail($sformatf("step_cycles %0d over %0d", longest_step_cycles, STEP_CYCLES_MAX));
    if (longest_loop_cycles > LOOP_CYCLES_MAX)
      fail($sformatf("loop_cycles %0d over %0d", longest_loop_cycles, LOOP_CYCLES_MAX));
    $display("FIGURE step_cycles %0d", longest_step_cycles);
    $display("FIGURE loop_cycles %0d", longest_loop_cycles);
    busy_to_ns = watched_offer_ns - real'(watched_tail + RESULT_LATENCY) * period_ns;
    busy_from_ns = busy_to_ns - real'(watched_step - 1) * period_ns;
    $display("FIGURE busy_from_ns %0.3f", busy_from_ns);
    $display("FIGURE busy_to_ns %0.3f", busy_to_ns);
    rate = real'(results_checked - 1) * 1000.0 / (last_result_ns - first_result_ns);
    $display("FIGURE jobs_per_us %0.4f", rate);
  endtask

  task automatic run_vectors();
    logic [15:0] summary[2];
    logic [15:0] lambda_words[64];
    me_job groups[MAX_WINDOWS][$];
    me_job job;
    int window_count;
    int job_count;
    int beats;
    int index;
    int address;

    $readmemh("tests/cases/summary.hex", summary);
    window_count = int'(summary[0]);
    job_count = int'(summary[1]);
    $readmemh("tests/cases/jobs.hex", job_words);
    $readmemh("tests/cases/results.hex", result_words);
    $readmemh("tests/cases/windows.hex", window_words);
    $readmemh("tests/cases/lambda.hex", lambda_words);
    if (window_count < 1 || window_count > MAX_WINDOWS || job_count < 1 || job_count > MAX_VECTOR_JOBS)
      fail($sformatf("vector summary reads %0d windows and %0d jobs", window_count, job_count));

    for (int w = 0; w < window_count; w++)
      for (address = 0; address < 512; address++)
        for (int k = 0; k < 32; k++)
          model.windows[w][address >> 8][(address >> 2) & 63][32 * (address & 3) + k] =
            window_words[w * 512 + address][8*k +: 8];
    foreach (lambda_values[qp])
      lambda_values[qp] = int'(lambda_words[qp]);
    model.lambda_table = lambda_values;

    // reference model against the generated results
    for (int n = 0; n < job_count; n++) begin
      job = new();
      index = int'(job_words[n * VECTOR_JOB_WORDS][7:0]);
      beats = int'(job_words[n * VECTOR_JOB_WORDS][15:8]);
      for (int b = 0; b < beats; b++)
        job.set_beat(b, job_words[n * VECTOR_JOB_WORDS + 1 + b]);
      if (beats != job.beat_count())
        fail($sformatf("vector job %0d has %0d beats, its header gives %0d", n, beats, job.beat_count()));
      model.active = index;
      model.refine(job);
      if (job.expect_beat0 !== result_words[2 * n] || job.expect_beat1 !== result_words[2 * n + 1])
        fail($sformatf("vector job %0d: bench model gives %h %h, vectors %h %h", n, job.expect_beat0,
                       job.expect_beat1, result_words[2 * n], result_words[2 * n + 1]));
      job.expect_given = 1;
      job.expect_beat0 = result_words[2 * n];
      job.expect_beat1 = result_words[2 * n + 1];
      groups[index].push_back(job);
    end
    $display("reference model checked against %0d vector jobs", job_count);

    write_lambdas(0, 63);
    for (int w = 0; w < window_count; w++) begin
      fill_window(w, w == 1);
      run_jobs(groups[w]);
    end
  endtask

  task automatic run_sizes();
    me_job jobs[$];
    me_job job;
    int sizes[$];
    model.make_smooth_window(0, -2, 3, 2);
    model.make_smooth_window(1, 5, 1, 8);
    random_lambdas();
    bring_up(0);
    for (int round = 0; round < 5; round++) begin
      sizes.delete();
      for (int n = 0; n < 9; n++)
        sizes.push_back(n);
      sizes.shuffle();
      foreach (sizes[n]) begin
        job = random_job(0, sizes[n] % 3, sizes[n] / 3, $urandom_range(4), (round >= 3) ? 0 : 3);
        jobs.push_back(job);
      end
    end
    job = random_job(0, 3, 3, 1, 2);
    jobs.push_back(job);
    jobs[jobs.size() - 1].wlast = 1;
    run_jobs(jobs);

    // the second window with 8-wide blocks only
    jobs.delete();
    fill_window(1, 1);
    for (int n = 0; n < 9; n++) begin
      job = random_job(1, 0, n % 3, n % 5, 1);
      jobs.push_back(job);
    end
    run_jobs(jobs);

    // jobs with an initial vector outside are not refined, so the job port sets the pace
    for (int size = 0; size < 9; size++) begin
      jobs.delete();
      for (int n = 0; n < 4; n++) begin
        job = random_job(1, size % 3, size / 3, 2, 1);
        job.mv[n % 2][0] = -4 * job.bx - int'($urandom_range(3, 1));
        jobs.push_back(job);
      end
      run_jobs(jobs);
      check_job_spacing(jobs);
    end
  endtask

  task automatic run_precision();
    me_job jobs[$];
    me_job job;
    model.make_smooth_window(0, 1, 1, 6);
    random_lambdas();
    bring_up(0);
    for (int prec = 0; prec < 8; prec++) begin
      // fractional centres well inside
      job = random_job(0, 2, $urandom_range(2), prec, 5);
      job.mv[0][0] |= 1;
      job.mv[1][1] |= 2;
      jobs.push_back(job);
      // candidates at and past each edge, and initial vectors outside
      for (int edge_side = 0; edge_side < 4; edge_side++) begin
        jobs.push_back(edge_job(0, prec, edge_side, 0));
        if (prec < 2)
          jobs.push_back(edge_job(0, prec, edge_side, 1));
      end
    end
    job = random_job(0, 1, 1, 2, 2);
    job.mv[0][0] = -32768;
    jobs.push_back(job);
    job = random_job(0, 0, 0, 4, 2);
    job.mv[1][1] = 32767;
    jobs.push_back(job);
    run_jobs(jobs);
  endtask

  task automatic run_backpressure();
    me_job jobs[$];
    me_job job;
    model.make_smooth_window(0, 2, 2, 4);
    model.make_smooth_window(1, -3, 0, 4);
    random_lambdas();
    fill_gap_pct = 40;
    job_gap_pct = 30;
    res_ready_pct = 35;
    ring_gap_pct = 40;
    ring_out_ready_pct = 40;
    bring_up(0);
    for (int n = 0; n < 14; n++)
      jobs.push_back(random_job(0, $urandom_range(2), $urandom_range(1), $urandom_range(4), 2));
    jobs[jobs.size() - 1].wlast = 1;
    send_jobs(jobs);

    // results held for a long stretch so that both staging entries fill
    res_ready_pct = 0;
    repeat (3000)
      @(posedge clk);
    res_ready_pct = 35;
    wait_results(jobs.size(), 40000);

    // second window, beats in random order, while the ring keeps reading
    jobs.delete();
    fork
      fill_window(1, 1);
      begin
        logic [15:0] value;
        repeat (6) begin
          ring_read('h000, value);
          if (value !== RING_ID)
            fail($sformatf("ID reads %h", value));
        end
      end
    join
    for (int n = 0; n < 6; n++)
      jobs.push_back(random_job(1, 2, $urandom_range(2), $urandom_range(4), 2));
    res_ready_pct = 70;
    run_jobs(jobs);
  endtask

  task automatic run_ring();
    logic [15:0] value;
    logic [31:0] frame;
    logic [15:0] header;
    bit sent;
    bit received;
    me_job jobs[$];
    me_job job;
    int unused_addresses[5];

    unused_addresses = '{'h003, 'h0FF, 'h140, 'h200, 'h3FF};
    ring_read('h000, value);
    if (value !== RING_ID)
      fail($sformatf("ID reads %h", value));
    expect_status(STATUS_LAMBDA, 0, "lambda loaded after reset");
    expect_status(STATUS_WINDOW, 0, "window loaded after reset");
    expect_status(STATUS_CORE_RESET, 0, "core in reset");

    // frames for nodes further on, every hop count and every op
    for (int hop = 1; hop < 16; hop++)
      for (int op = 0; op < 4; op++) begin
        header = ring_header_word(op, hop, $urandom_range(1023));
        value = 16'($urandom);
        ring_send(header, value, sent);
        ring_receive(frame, received, 200);
        if (op < 2)
          header[13:10] = 4'(hop - 1);
        if (!received || frame !== {header, value})
          fail($sformatf("frame op %0d hop %0d came back as %h (received %b)", op, hop, frame, received));
      end

    // responses and reserved frames pass unchanged at hop zero too
    for (int op = 2; op < 4; op++) begin
      header = ring_header_word(op, 0, 'h001);
      ring_send(header, 16'h5A5A, sent);
      ring_receive(frame, received, 200);
      if (!received || frame !== {header, 16'h5A5A})
        fail($sformatf("op %0d frame at hop 0 came back as %h", op, frame));
    end

    // read-only and unused addresses
    ring_write('h000, 16'h1234);
    ring_read('h000, value);
    if (value !== RING_ID)
      fail($sformatf("ID reads %h after a write", value));
    ring_read('h002, value);
    if (value !== 16'h0000)
      fail($sformatf("CLEAR reads %h", value));
    ring_read('h100 + $urandom_range(63), value);
    if (value !== 16'h0000)
      fail($sformatf("LAMBDA reads %h", value));
    foreach (unused_addresses[n]) begin
      int address;
      address = unused_addresses[n];
      ring_write(address, 16'hFFFF);
      ring_read(address, value);
      if (value !== 16'h0000)
        fail($sformatf("address %h reads %h", address, value));
    end

    // lambda is loaded only once all 64 are written
    random_lambdas();
    write_lambdas(0, 62);
    expect_status(STATUS_LAMBDA, 0, "lambda loaded with one entry unwritten");
    write_lambdas(63, 63);
    expect_status(STATUS_LAMBDA, 1, "lambda loaded");

    model.make_smooth_window(0, 1, -1, 3);
    fill_window(0, 0);
    expect_status(STATUS_WINDOW, 1, "window loaded");

    // job_last early and missing
    ring_out_ready_pct = 60;
    job = random_job(0, 1, 0, 1, 2);
    job.last_flag_beat = 3;
    jobs.push_back(job);
    run_jobs(jobs);
    expect_status(STATUS_JOB_ERROR, 1, "job error after an early job_last");
    ring_write('h002, 16'h0040);
    expect_status(STATUS_JOB_ERROR, 0, "job error after CLEAR");
    jobs.delete();
    job = random_job(0, 0, 1, 2, 2);
    job.last_flag_beat = -1;
    jobs.push_back(job);
    jobs.push_back(random_job(0, 1, 1, 3, 2));
    run_jobs(jobs);
    expect_status(STATUS_JOB_ERROR, 1, "job error after a missing job_last");
    ring_write('h002, 16'h0000);
    expect_status(STATUS_JOB_ERROR, 1, "job error after CLEAR with bit 6 low");
    ring_write('h002, 16'h0040);
    expect_status(STATUS_JOB_ERROR, 0, "job error after CLEAR");

    // new lambda values take effect for later jobs
    for (int qp = 0; qp < 64; qp += 7) begin
      ring_write('h100 + qp, 16'($urandom_range(4000)));
    end
    model.lambda_table = lambda_values;
    jobs.delete();
    for (int qp = 0; qp < 64; qp += 7) begin
      job = random_job(0, 0, 0, 2, 2);
      job.qp = qp;
      jobs.push_back(job);
    end
    jobs[jobs.size() - 1].wlast = 1;
    run_jobs(jobs);
    repeat (20)
      @(posedge clk);
    expect_status(STATUS_WINDOW, 0, "window loaded after its last job");
  endtask

  // mixed traffic on two windows while the idle half of the lambda table is rewritten
  task automatic run_random();
    me_job jobs[$];
    me_job job;
    int kind;
    int bank;
    model.make_smooth_window(0, int'($urandom_range(6)) - 3, int'($urandom_range(6)) - 3, $urandom_range(8));
    model.make_smooth_window(1, int'($urandom_range(6)) - 3, int'($urandom_range(6)) - 3, $urandom_range(8));
    random_lambdas();
    fill_gap_pct = $urandom_range(40);
    job_gap_pct = $urandom_range(40);
    res_ready_pct = $urandom_range(100, 30);
    ring_gap_pct = $urandom_range(40);
    ring_out_ready_pct = $urandom_range(100, 40);
    bring_up(0);
    for (int round = 0; round < 4; round++) begin
      bank = round % 2;
      jobs.delete();
      for (int n = 0; n < 10; n++) begin
        kind = $urandom_range(9);
        if (kind < 7)
          job = random_job(round % 2, $urandom_range(3), $urandom_range(3), $urandom_range(7), $urandom_range(4));
        else
          job = edge_job(round % 2, $urandom_range(4), $urandom_range(3), kind == 9);
        job.qp = 32 * bank + $urandom_range(31);
        jobs.push_back(job);
      end
      jobs[jobs.size() - 1].wlast = 1;
      for (int qp = 32 * (1 - bank); qp < 32 * (2 - bank); qp++)
        lambda_values[qp] = $urandom_range(2000);
      fork
        run_jobs(jobs);
        write_lambdas(32 * (1 - bank), 32 * (2 - bank) - 1);
      join
      fill_window((round + 1) % 2, $urandom_range(1));
    end
  endtask

  // lambda of one QP written while a reset hits, checked through a job's cost
  int answered_writes;

  task automatic lambda_write_under_reset(bit core_side, int offset, int qp);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] frame;
    bit sent;
    bit received;
    me_job job;
    me_job jobs[$];
    old_value = 16'(lambda_values[qp]);
    new_value = old_value ^ 16'h0155;
    fork
      ring_send(ring_header_word(0, 0, 'h100 + qp), new_value, sent);
      begin
        wait (ring_in_valid === 1'b1);
        if (core_side) begin
          repeat (offset)
            @(posedge clk);
          core_reset(RESET_MIN_CYCLES);
        end else begin
          repeat (offset)
            @(posedge clk_ring);
          ring_reset(RESET_MIN_CYCLES);
        end
      end
    join
    ring_receive(frame, received, 60);
    if (received && frame !== {ring_header_word(2, 0, 'h100 + qp), new_value})
      fail($sformatf("reset at %0d: response %h", offset, frame));
    if (core_side) begin
      // the write waits for the core and is done once after reset
      if (!received)
        fail($sformatf("core reset at %0d: the lambda write was lost", offset));
      lambda_values[qp] = int'(new_value);
      expect_status(STATUS_LAMBDA, 0, "lambda loaded after a core reset");
      write_lambdas(0, 63);
      fill_window(0, 0);
    end else begin
      answered_writes += received;
      while (ring_frames.size() != 0) begin
        frame = ring_frames.pop_front();
        fail($sformatf("ring reset at %0d: stray frame %h", offset, frame));
      end
    end

    // cost tells which value was taken
    model.lambda_table = lambda_values;
    model.lambda_table[qp] = int'(new_value);
    job = random_job(0, 0, 0, 0, 3);
    job.qp = qp;
    job.mvp[0][0] = job.mv[0][0] + 40;
    job.mvp[1][1] = job.mv[1][1] - 40;
    model.refine(job);
    if (!core_side) begin
      job.has_alternative = 1;
      job.alternative_beat0 = job.expect_beat0;
      job.alternative_beat1 = job.expect_beat1;
      model.lambda_table[qp] = int'(old_value);
      model.refine(job);
    end
    job.expect_given = 1;
    jobs.push_back(job);
    run_jobs(jobs);

    if (!core_side) begin
      ring_write('h100 + qp, new_value);
      expect_status(STATUS_LAMBDA, 1, "lambda loaded after a ring reset");
    end
    model.lambda_table = lambda_values;
  endtask

  task automatic run_resets();
    me_job jobs[$];
    me_job job;
    logic [15:0] value;
    logic [31:0] frame;
    bit sent;
    bit received;
    int sweep;
    int checked;
    int retired;

    model.make_smooth_window(0, 2, -1, 4);
    random_lambdas();
    bring_up(0);

    // core reset alone in mid-traffic, with a ring write waiting on the core
    for (int n = 0; n < 6; n++)
      jobs.push_back(random_job(0, $urandom_range(2), $urandom_range(2), $urandom_range(4), 2));
    send_jobs(jobs);
    repeat (700)
      @(posedge clk);
    jobs.delete();
    job = random_job(0, 1, 1, 2, 2);
    jobs.push_back(job);
    fork
      begin
        core_reset(80);
        checked = results_checked;
        retired = jobs_retired;

        // first cycle after reset: a job and a fill beat are offered at once
        send_jobs(jobs);
        fill_window(0, 1);
      end
      begin
        repeat (2)
          @(posedge clk_ring);
        expect_status(STATUS_CORE_RESET, 1, "core in reset");
        write_lambdas(10, 10);
        expect_status(STATUS_LAMBDA, 0, "lambda loaded after core reset");
        write_lambdas(0, 63);
      end
    join
    wait_results(retired + 1, 4000);
    if (results_checked != checked + 1)
      fail("the job offered right after reset was not run");

    // ring reset alone in mid-traffic
    jobs.delete();
    for (int n = 0; n < 4; n++)
      jobs.push_back(random_job(0, 2, $urandom_range(2), $urandom_range(4), 2));
    send_jobs(jobs);
    repeat (300)
      @(posedge clk);
    fork
      while (!ring_abort)
        ring_send(ring_header_word(1, 0, 'h001), 16'h0000, sent);
      begin
        repeat (5)
          @(posedge clk_ring);
        ring_reset(12);
      end
    join
    ring_frames.delete();
    ring_read('h000, value);
    if (value !== RING_ID)
      fail($sformatf("ID read in the first ring cycle after reset gives %h", value));
    expect_status(STATUS_LAMBDA, 1, "lambda loaded after a ring reset");
    wait_idle_results();

    // resets at their minimum length from a random start, alone and together
    for (int round = 0; round < 3; round++) begin
      jobs.delete();
      for (int n = 0; n < 3; n++)
        jobs.push_back(random_job(0, $urandom_range(2), $urandom_range(2), $urandom_range(4), 2));
      send_jobs(jobs);
      repeat ($urandom_range(900, 100))
        @(posedge clk);
      fork
        if (round != 1)
          core_reset(RESET_MIN_CYCLES);
        if (round != 0) begin
          #(real'($urandom_range(8000)) / 1000.0);
          ring_reset(RESET_MIN_CYCLES);
        end
        if (round != 0) begin
          bit abandoned;
          ring_send(ring_header_word(1, 0, 'h000), 16'h0, abandoned);
        end
      join
      ring_in_valid = 0;
      repeat (4)
        @(posedge clk_ring);
      ring_frames.delete();
      ring_read('h000, value);
      if (value !== RING_ID)
        fail($sformatf("ID after minimum reset reads %h", value));
      if (round != 1) begin
        expect_status(STATUS_LAMBDA, 0, "lambda loaded after a minimum core reset");
        bring_up(0);
      end
      jobs.delete();
      jobs.push_back(random_job(0, $urandom_range(2), $urandom_range(2), $urandom_range(4), 2));
      run_jobs(jobs);
      wait_idle_results();
    end

    // each ring cycle of a lambda write, then each core cycle
    sweep = 12;
    void'($value$plusargs("sweep=%d", sweep));
    answered_writes = 0;
    for (int offset = 0; offset < sweep; offset++)
      lambda_write_under_reset(0, offset, 20 + offset % 8);
    $display("ring reset swept over %0d cycles of a write, %0d writes answered", sweep, answered_writes);
    for (int offset = 0; offset < 3 * sweep; offset += 1)
      lambda_write_under_reset(1, offset, 30 + offset % 8);
  endtask

  // fail bits of the macros that +faulty_macro selects
  function automatic logic [11:0] faulty_macro_bits();
    string name;
    logic [11:0] bits;
    bits = '0;
    if (!$value$plusargs("faulty_macro=%s", name) || name.len() == 0)
      return bits;
    foreach (MACRO_NAMES[m])
      for (int i = 0; i + name.len() <= MACRO_NAMES[m].len(); i++)
        if (MACRO_NAMES[m].substr(i, i + name.len() - 1) == name)
          bits[m] = 1'b1;
    return bits;
  endfunction

  // status of a finished run
  task automatic check_bist_result(logic [27:0] status, logic [11:0] fail_bits, string what);
    $display("%s: MBIST_STATUS %h", what, status);
    if (status[12] !== 1'b1 || status[11:0] !== fail_bits || status[14] !== (fail_bits == 0) || status[15] !== 1'b0)
      fail($sformatf("%s: status %h, expected fail bits %h", what, status, fail_bits));
    if (int'(status[27:16]) != MBIST_CYCLES)
      fail($sformatf("%s: BIST took %0d cycles, expected %0d", what, int'(status[27:16]), MBIST_CYCLES));
  endtask

  task automatic wait_bist_done(output logic [27:0] status, input int polls);
    for (int n = 0; n < polls; n++) begin
      bist_status(status);
      if (status[12])
        return;
    end
    fail($sformatf("BIST not done after %0d polls, status %h", polls, status));
  endtask

  task automatic run_bist();
    me_job jobs[$];
    me_job job;
    logic [27:0] status;
    logic [15:0] value;
    logic [31:0] frame;
    bit received;
    int cycles;

    model.make_smooth_window(0, -1, 2, 4);
    model.make_smooth_window(1, 2, 2, 4);
    random_lambdas();
    bring_up(0);

    // requested mid-job with the result held, so BIST must wait for an idle core
    job = random_job(0, 2, 2, 2, 3);
    job.wlast = 1;
    jobs.push_back(job);
    res_ready_pct = 0;
    send_jobs(jobs);
    wait (jobs_accepted == 1);
    bist_request(1, 0);
    wait (res_valid === 1'b1);
    repeat (400)
      @(posedge clk);
    expect_status(STATUS_BIST_RUNNING, 0, "BIST running with a result held");
    bist_status(status);
    if (status[13] || status[12])
      fail($sformatf("BIST started with a result held, status %h", status));
    res_ready_pct = 100;
    wait_results(1, 2000);

    // ports closed while it runs, and a lambda write waits for the end
    longest_win_closed = 0;
    repeat (60)
      @(posedge clk);
    expect_status(STATUS_BIST_RUNNING, 1, "BIST running");
    expect_ready_low = 1;
    lambda_values[5] = 16'h0123;
    fork
      write_lambdas(5, 5);
      begin
        wait (ring_in_valid === 1'b1);
        do
          @(posedge clk_ring);
        while (ring_in_valid === 1'b1);
        repeat (2)
          @(posedge clk_ring);
        repeat (100) begin
          @(posedge clk_ring);
          if (ring_in_ready !== 1'b0)
            fail("ring_in_ready high while a write waits for BIST to end");
        end
      end
    join
    wait_bist_done(status, 12);
    expect_ready_low = 0;
    cycles = int'(status[27:16]);
    if (longest_win_closed < cycles)
      fail($sformatf("fill port closed for %0d cycles of a %0d-cycle BIST", longest_win_closed, cycles));
    $display("FIGURE mbist_cycles %0d", cycles);
    check_bist_result(status, '0, "BIST after a held result");
    expect_status(STATUS_BIST_DONE, 1, "BIST done");
    expect_status(STATUS_BIST_FAILED, 0, "BIST failed");
    bist_request(0, 1);

    // the table is whole only once all 64 are written again
    expect_status(STATUS_LAMBDA, 0, "lambda loaded after BIST with one entry written");
    write_lambdas(0, 40);
    fill_window(1, 0);
    jobs.delete();
    job = random_job(1, 1, 1, 1, 2);
    jobs.push_back(job);
    send_jobs(jobs);
    repeat (200)
      @(posedge clk);
    if (jobs_accepted != 1)
      fail("a job was taken before the lambda table was whole");
    write_lambdas(41, 63);
    wait_results(2, 4000);

    // a table partly written before BIST is not whole after it
    core_reset(RESET_MIN_CYCLES);
    write_lambdas(0, 39);
    bist_request(1, 0);
    repeat (30)
      @(posedge clk);
    write_lambdas(40, 47);
    wait_bist_done(status, 12);
    check_bist_result(status, '0, "BIST after a core reset");
    bist_request(0, 1);
    write_lambdas(48, 63);
    expect_status(STATUS_LAMBDA, 0, "lambda loaded with entries written before BIST only");
    write_lambdas(0, 39);
    expect_status(STATUS_LAMBDA, 1, "lambda loaded");
    fill_window(0, 0);
    jobs.delete();
    for (int n = 0; n < 3; n++)
      jobs.push_back(random_job(0, $urandom_range(2), $urandom_range(2), $urandom_range(4), 2));
    jobs[2].wlast = 1;
    run_jobs(jobs);

    // TAP reset during BIST abandons it
    repeat (30)
      @(posedge clk);
    bist_request(1, 0);
    repeat (300)
      @(posedge clk);
    expect_status(STATUS_BIST_RUNNING, 1, "BIST running before the TAP reset");
    tap_trst();
    repeat (40)
      @(posedge clk);
    if (win_ready !== 1'b1)
      fail("fill port closed after an abandoned BIST");
    expect_status(STATUS_BIST_RUNNING, 0, "BIST running after the TAP reset");
    expect_status(STATUS_BIST_DONE, 0, "BIST done after the TAP reset");
    expect_status(STATUS_LAMBDA, 0, "lambda loaded after an abandoned BIST");
    bist_status(status);
    if (status[12] || status[13])
      fail($sformatf("status after an abandoned BIST %h", status));
    bring_up(1);
    jobs.delete();
    for (int n = 0; n < 3; n++)
      jobs.push_back(random_job(1, $urandom_range(2), $urandom_range(2), $urandom_range(4), 2));
    run_jobs(jobs);
  endtask

  task automatic run_tap();
    logic [63:0] out_bits;
    logic [3:0] captured;
    logic [27:0] status;
    logic [3:0] other_codes[5];
    logic [15:0] value;
    bit out_bit;

    other_codes = '{4'b0000, 4'b0011, 4'b0111, 4'b1011, 4'b1110};

    // IDCODE from the first edge after trst_n rises
    tap_trst();
    tap_dr(32, 64'h0, out_bits);
    if (out_bits[31:0] !== IDCODE)
      fail($sformatf("IDCODE after trst_n %h", out_bits[31:0]));

    // BYPASS from the first edge after trst_n rises, a one-bit delay
    tap_trst();
    tap_ir(IR_BYPASS, captured);
    tap_dr(16, 64'hB2D5, out_bits);
    if (out_bits[15:0] !== 16'h65AA)
      fail($sformatf("BYPASS gives %h for B2D5", out_bits[15:0]));
    foreach (other_codes[n]) begin
      tap_ir(other_codes[n], captured);
      tap_dr(8, 64'h6D, out_bits);
      if (out_bits[7:0] !== 8'hDA)
        fail($sformatf("code %b is not BYPASS: %h", other_codes[n], out_bits[7:0]));
    end

    // IDCODE selected again by five TMS ones
    tap_reset_by_tms();
    tap_dr(32, 64'h0, out_bits);
    if (out_bits[31:0] !== IDCODE)
      fail($sformatf("IDCODE after Test-Logic-Reset %h", out_bits[31:0]));
    tap_ir(IR_IDCODE, captured);
    tap_dr(32, 64'h0, out_bits);
    if (out_bits[31:0] !== IDCODE)
      fail($sformatf("IDCODE instruction gives %h", out_bits[31:0]));

    // pauses on both paths, and a capture left at once
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    for (int n = 0; n < 4; n++) begin
      tap_clock(n == 3, IR_IDCODE[n], out_bit);
      out_bits[n] = out_bit;
    end
    if (out_bits[3:0] !== 4'b0101)
      fail($sformatf("IR captured %b on the pause path", out_bits[3:0]));
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    for (int n = 0; n < 32; n++) begin
      tap_clock(n == 31, 1'b0, out_bit);
      out_bits[n] = out_bit;
    end
    if (out_bits[31:0] !== IDCODE)
      fail($sformatf("IDCODE on the pause path %h", out_bits[31:0]));
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);

    // resets pass straight through in test mode, and the ring still answers
    tap_ir(IR_TEST_CTRL, captured);
    tap_dr(1, 64'h1, out_bits);
    if (out_bits[0] !== 1'b0)
      fail("TEST_CTRL captures 1 before test mode is set");
    if (tdo !== 1'b0)
      fail("tdo high in Run-Test/Idle");
    core_reset(RESET_MIN_CYCLES);
    ring_reset(RESET_MIN_CYCLES);
    ring_read('h000, value);
    if (value !== RING_ID)
      fail($sformatf("ID reads %h in test mode", value));
    repeat (4)
      @(posedge clk);
    tap_dr(1, 64'h0, out_bits);
    if (out_bits[0] !== 1'b1)
      fail("TEST_CTRL does not capture test mode");
    core_reset(RESET_MIN_CYCLES);

    // MBIST_CTRL from the first edge after trst_n rises
    tap_trst();
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, 64'h1, out_bits);
    wait_bist_done(status, 12);
    check_bist_result(status, faulty_macro_bits(), "BIST after trst_n");
    $display("FIGURE mbist_cycles %0d", int'(status[27:16]));
    expect_status(STATUS_BIST_DONE, 1, "BIST done after trst_n");
    expect_status(STATUS_BIST_FAILED, faulty_macro_bits() != 0, "BIST failed after trst_n");
    bist_request(0, 1);
    tap_trst();
  endtask

  // the window's last job must finish before a job behind it starts
  task automatic run_window();
    me_job jobs[$];
    me_job job;
    int base;
    model.make_smooth_window(0, 1, 2, 3);
    model.make_smooth_window(1, -2, 1, 3);
    model.make_smooth_window(2, 3, 3, 3);
    random_lambdas();
    bring_up(0);
    for (int round = 0; round < 3; round++) begin
      base = jobs_accepted;
      jobs.delete();
      for (int n = 0; n < 3; n++)
        jobs.push_back(random_job(round % 3, $urandom_range(2), $urandom_range(2), $urandom_range(4), 2));
      jobs[2].wlast = 1;
      send_jobs(jobs);
      // its result is that of the next window, whenever it is taken
      jobs.delete();
      job = random_job((round + 1) % 3, 2, $urandom_range(2), $urandom_range(4), 2);
      model.active = (round + 1) % 3;
      model.refine(job);
      model.active = loaded_window;
      job.expect_given = 1;
      jobs.push_back(job);
      send_jobs(jobs);
      wait (jobs_accepted == base + 3);
      #(DRIVE_DELAY_NS);
      window_watch = 1;
      fill_window((round + 1) % 3, round == 1);
      window_watch = 0;
      wait_results(jobs_accepted + 1, 8000);
    end

    // the next fill starts right behind a win_last beat, and its first beat lies under the jobs
    jobs.delete();
    job = random_job(0, 1, 1, 1, 2);
    job.wlast = 1;
    jobs.push_back(job);
    run_jobs(jobs);
    jobs.delete();
    for (int n = 0; n < 3; n++)
      jobs.push_back(random_job(2, 2, 2, $urandom_range(2), 2));
    jobs[2].wlast = 1;
    fill_window(2, 1);
    fork
      fill_window(1, 1, 'h100 | (30 << 2) | 1);
      run_jobs(jobs);
    join
    jobs.delete();
    for (int n = 0; n < 4; n++)
      jobs.push_back(random_job(1, 2, 2, $urandom_range(2), 4, 30 + 2 * n, 14 + n));
    run_jobs(jobs);
  endtask

  // a header must not be taken between a window's last job and the next window
  bit window_watch;
  bit window_header_phase;

  always @(posedge clk) begin
    if (window_watch && job_valid === 1'b1 && job_ready === 1'b1)
      fail($sformatf("job beat %h taken between a window's last job and the next window", job_data));
    if (window_watch && win_valid === 1'b1 && win_ready === 1'b1 && win_last === 1'b1)
      window_watch = 0;
  end

  initial begin
    model = new();
    errors = 0;
    seed = 1;
    period_ns = 0.943;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    fill_gap_pct = 0;
    job_gap_pct = 0;
    res_ready_pct = 100;
    ring_gap_pct = 0;
    ring_out_ready_pct = 100;
    jobs_accepted = 0;
    results_checked = 0;
    longest_step_cycles = 0;
    longest_loop_cycles = 0;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    expect_ready_low = 0;
    win_closed_cycles = 0;
    longest_win_closed = 0;
    result_phase = 0;
    offer_pending = 0;
    held_valid = 0;
    ring_word_phase = 0;
    ring_held_valid = 0;
    previous_edge_ns = 0.0;
    watched_job = null;
    jobs_retired = 0;
    window_watch = 0;
    fill_abort = 0;
    job_abort = 0;
    ring_abort = 0;
    loaded_window = 0;
    win_valid = 0;
    win_addr = '0;
    win_last = 0;
    win_data = '0;
    ring_in_valid = 0;
    ring_in_data = '0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    scan_in = '0;
    foreach (lambda_values[qp])
      lambda_values[qp] = 0;
    model.lambda_table = lambda_values;

    power_on();
    case (test_name)
      "workload": run_workload();
      "vectors": run_vectors();
      "sizes": run_sizes();
      "precision": run_precision();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "resets": run_resets();
      "bist": run_bist();
      "tap": run_tap();
      "window": run_window();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle_results();
    repeat (20)
      @(posedge clk);
    finish_run();
  end
endmodule
