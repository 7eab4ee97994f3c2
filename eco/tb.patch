--- a/me_job.sv
+++ b/me_job.sv
@@ -7,6 +7,7 @@
   int bx;
   int by;
   int tag;
+  int limit;
   int mv[2][2];
   int mvp[2][2];
   byte unsigned current[32][32];
@@ -19,12 +20,14 @@
   logic [63:0] expect_beat1;
   bit every_candidate_inside;
   real header_ns;
+  real loaded_ns;
   bit has_alternative;
   logic [63:0] alternative_beat0;
   logic [63:0] alternative_beat1;
 
   function new();
     last_flag_beat = -2;
+    limit = 0;
     expect_given = 0;
     has_alternative = 0;
   endfunction
@@ -41,6 +44,11 @@
     return (prec > 4) ? 4 : prec;
   endfunction
 
+  // 0 and 5 to 7 are taken as 4
+  function int iteration_limit();
+    return (limit < 1 || limit > 4) ? 4 : limit;
+  endfunction
+
   function int beat_count();
     return 2 + width() * height() / 16;
   endfunction
@@ -65,6 +73,7 @@
       data[22:16] = 7'(bx);
       data[29:24] = 6'(by);
       data[39:32] = 8'(tag);
+      data[42:40] = 3'(limit);
       data[79:64] = 16'(mv[0][0]);
       data[95:80] = 16'(mv[0][1]);
       data[111:96] = 16'(mv[1][0]);
@@ -96,6 +105,7 @@
       bx = int'(data[22:16]);
       by = int'(data[29:24]);
       tag = int'(data[39:32]);
+      limit = int'(data[42:40]);
       mv[0][0] = int'($signed(data[79:64]));
       mv[0][1] = int'($signed(data[95:80]));
       mv[1][0] = int'($signed(data[111:96]));
--- a/me_ref_model.sv
+++ b/me_ref_model.sv
@@ -153,7 +153,7 @@
     kept_before = 0;
     converged = 0;
     iterations = 0;
-    for (int iteration = 1; iteration <= 4; iteration++) begin
+    for (int iteration = 1; iteration <= job.iteration_limit(); iteration++) begin
       iterations = iteration;
       searched = iteration % 2;
       fixed = 1 - searched;
--- a/invermere_me_tb.sv
+++ b/invermere_me_tb.sv
@@ -22,7 +22,7 @@
   localparam int STEP_CYCLES_MAX = PASSES * 64;
   localparam int LOOP_CYCLES_MAX = 16;
   localparam int MBIST_CYCLES = 2564;
-  localparam logic [31:0] IDCODE = 32'h14D45001;
+  localparam logic [31:0] IDCODE = 32'h24D45001;
   localparam logic [15:0] RING_ID = 16'h4D45;
   localparam logic [63:0] BEAT1_MASK = 64'h00C0_00FF_FFFF_FFFF;
   localparam int MAX_WINDOWS = 4;
@@ -140,6 +140,16 @@
   int core_reset_edges;
   int ring_reset_edges;
 
+  // results by header limit, and by outcome under each limit of 1 to 4
+  int limit_jobs[8];
+  int limit_not_refined[8];
+  int limit_cut[5];
+  int limit_converged_at[5];
+  int limit_converged_before[5];
+  int limit_pairs;
+  bit limit_values_required;
+  bit limit_cases_required;
+
   logic [127:0] job_words[MAX_VECTOR_JOBS * VECTOR_JOB_WORDS];
   logic [63:0] result_words[2 * MAX_VECTOR_JOBS];
   logic [255:0] window_words[512 * MAX_WINDOWS];
@@ -370,6 +380,7 @@
         if (job_ready && n == beats - 1) begin
           if (!job.expect_given)
             model.refine(job);
+          job.loaded_ns = $realtime;
           expected_queue.push_back(job);
           jobs_accepted++;
         end
@@ -553,6 +564,7 @@
       longest_step_cycles = step_cycles;
     if (loop_cycles > longest_loop_cycles)
       longest_loop_cycles = loop_cycles;
+    count_limit(job, tail_cycles);
     if (job == watched_job) begin
       watched_offer_ns = offer_start_ns;
       watched_step = step_cycles;
@@ -560,6 +572,70 @@
     end
   endtask
 
+  // The job behind counts as a pair when it was loaded well before this job's
+  // last decision. That time is found from tail_cycles, which holds only while
+  // every result is taken at once.
+  task automatic count_limit(me_job job, int tail_cycles);
+    int limit;
+    int iterations;
+    real decided_ns;
+    limit = job.iteration_limit();
+    iterations = int'(job.expect_beat1[34:32]);
+    limit_jobs[job.limit]++;
+    if (job.expect_beat1[36]) begin
+      limit_not_refined[job.limit]++;
+      return;
+    end
+    if (iterations < limit)
+      limit_converged_before[limit]++;
+    else if (job.expect_beat1[35])
+      limit_converged_at[limit]++;
+    else
+      limit_cut[limit]++;
+    if (res_ready_pct >= 100 && expected_queue.size() != 0) begin
+      decided_ns = offer_start_ns - real'(tail_cycles + RESULT_LATENCY) * period_ns;
+      if (expected_queue[0].iteration_limit() != limit && expected_queue[0].loaded_ns < decided_ns - 16.0 * period_ns)
+        limit_pairs++;
+    end
+  endtask
+
+  task automatic report_limits();
+    string line;
+    line = "limits: jobs by header limit 0 to 7:";
+    foreach (limit_jobs[value])
+      line = {line, $sformatf(" %0d", limit_jobs[value])};
+    line = {line, ", not refined:"};
+    foreach (limit_not_refined[value])
+      line = {line, $sformatf(" %0d", limit_not_refined[value])};
+    $display("%s", line);
+    for (int limit = 1; limit <= 4; limit++)
+      $display("limits: limit %0d: %0d cut at the limit, %0d converged at the limit, %0d converged earlier", limit,
+               limit_cut[limit], limit_converged_at[limit], limit_converged_before[limit]);
+    $display("limits: %0d jobs loaded behind a job of another limit before its last decision", limit_pairs);
+    $display("limits: %0d results in order", results_checked);
+
+    if (limit_values_required)
+      foreach (limit_jobs[value])
+        if (limit_jobs[value] == 0)
+          fail($sformatf("no job with header limit %0d", value));
+    if (limit_cases_required) begin
+      foreach (limit_jobs[value])
+        if (limit_jobs[value] == limit_not_refined[value])
+          fail($sformatf("no refined job with header limit %0d", value));
+      for (int limit = 1; limit <= 4; limit++)
+        if (limit_cut[limit] == 0)
+          fail($sformatf("no job cut at limit %0d", limit));
+      for (int limit = 2; limit <= 4; limit++)
+        if (limit_converged_at[limit] == 0)
+          fail($sformatf("no job converged at limit %0d", limit));
+      for (int limit = 3; limit <= 4; limit++)
+        if (limit_converged_before[limit] == 0)
+          fail($sformatf("no job converged before limit %0d", limit));
+      if (limit_pairs < 8)
+        fail($sformatf("%0d jobs loaded behind a job of another limit, expected 8 or more", limit_pairs));
+    end
+  endtask
+
   // ring port
   bit ring_word_phase;
   logic [15:0] ring_header;
@@ -940,6 +1016,38 @@
       fill_window(w, w == 1);
       run_jobs(groups[w]);
     end
+
+    // jobs with iteration limits, on the same windows and lambda table
+    $readmemh("tests/eco/summary.hex", summary);
+    window_count = int'(summary[0]);
+    job_count = int'(summary[1]);
+    $readmemh("tests/eco/jobs.hex", job_words);
+    $readmemh("tests/eco/results.hex", result_words);
+    if (window_count < 1 || window_count > MAX_WINDOWS || job_count < 1 || job_count > MAX_VECTOR_JOBS)
+      fail($sformatf("limit vector summary reads %0d windows and %0d jobs", window_count, job_count));
+    foreach (groups[w])
+      groups[w].delete();
+    for (int n = 0; n < job_count; n++) begin
+      job = new();
+      index = int'(job_words[n * VECTOR_JOB_WORDS][7:0]);
+      beats = int'(job_words[n * VECTOR_JOB_WORDS][15:8]);
+      for (int b = 0; b < beats; b++)
+        job.set_beat(b, job_words[n * VECTOR_JOB_WORDS + 1 + b]);
+      model.active = index;
+      model.refine(job);
+      if (job.expect_beat0 !== result_words[2 * n] || job.expect_beat1 !== result_words[2 * n + 1])
+        fail($sformatf("limit vector job %0d: bench model gives %h %h, vectors %h %h", n, job.expect_beat0,
+                       job.expect_beat1, result_words[2 * n], result_words[2 * n + 1]));
+      job.expect_given = 1;
+      groups[index].push_back(job);
+    end
+    $display("reference model checked against %0d vector jobs with iteration limits", job_count);
+
+    limit_cases_required = 1;
+    for (int w = 0; w < window_count; w++) begin
+      fill_window(w, 0);
+      run_jobs(groups[w]);
+    end
   endtask
 
   task automatic run_sizes();
@@ -1174,6 +1282,7 @@
     me_job job;
     int kind;
     int bank;
+    int limits[$];
     model.make_smooth_window(0, int'($urandom_range(6)) - 3, int'($urandom_range(6)) - 3, $urandom_range(8));
     model.make_smooth_window(1, int'($urandom_range(6)) - 3, int'($urandom_range(6)) - 3, $urandom_range(8));
     random_lambdas();
@@ -1183,9 +1292,19 @@
     ring_gap_pct = $urandom_range(40);
     ring_out_ready_pct = $urandom_range(100, 40);
     bring_up(0);
+    limit_values_required = 1;
     for (int round = 0; round < 4; round++) begin
       bank = round % 2;
       jobs.delete();
+
+      // every header limit in each round, two of them twice
+      limits.delete();
+      for (int value = 0; value < 8; value++)
+        limits.push_back(value);
+      limits.push_back($urandom_range(7));
+      limits.push_back($urandom_range(7));
+      limits.shuffle();
+
       for (int n = 0; n < 10; n++) begin
         kind = $urandom_range(9);
         if (kind < 7)
@@ -1193,6 +1312,7 @@
         else
           job = edge_job(round % 2, $urandom_range(4), $urandom_range(3), kind == 9);
         job.qp = 32 * bank + $urandom_range(31);
+        job.limit = limits[n];
         jobs.push_back(job);
       end
       jobs[jobs.size() - 1].wlast = 1;
@@ -1780,6 +1900,18 @@
     foreach (lambda_values[qp])
       lambda_values[qp] = 0;
     model.lambda_table = lambda_values;
+    foreach (limit_jobs[value]) begin
+      limit_jobs[value] = 0;
+      limit_not_refined[value] = 0;
+    end
+    for (int limit = 0; limit <= 4; limit++) begin
+      limit_cut[limit] = 0;
+      limit_converged_at[limit] = 0;
+      limit_converged_before[limit] = 0;
+    end
+    limit_pairs = 0;
+    limit_values_required = 0;
+    limit_cases_required = 0;
 
     power_on();
     case (test_name)
@@ -1799,6 +1931,7 @@
     wait_idle_results();
     repeat (20)
       @(posedge clk);
+    report_limits();
     finish_run();
   end
 endmodule
