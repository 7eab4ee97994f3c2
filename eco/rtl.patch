--- a/invermere_me.sv
+++ b/invermere_me.sv
@@ -127,6 +127,7 @@
   logic [15:0]       job_mv0y;
   logic [15:0]       job_mv1x;
   logic [15:0]       job_mv1y;
+  logic [2:0]        job_limit;
   logic              slot_release;
   logic              slot_release_id;
   logic              intake_idle;
@@ -275,6 +276,7 @@
     .job_mv0y(job_mv0y),
     .job_mv1x(job_mv1x),
     .job_mv1y(job_mv1y),
+    .job_limit(job_limit),
     .slot_release(slot_release),
     .slot_release_id(slot_release_id),
     .intake_idle(intake_idle),
@@ -312,6 +314,7 @@
     .job_mv0y(job_mv0y),
     .job_mv1x(job_mv1x),
     .job_mv1y(job_mv1y),
+    .job_limit(job_limit),
     .slot_release(slot_release),
     .slot_release_id(slot_release_id),
     .win_release(win_release),
--- a/job_intake.sv
+++ b/job_intake.sv
@@ -26,6 +26,7 @@
   output logic [15:0]  job_mv0y,
   output logic [15:0]  job_mv1x,
   output logic [15:0]  job_mv1y,
+  output logic [2:0]   job_limit,
   input  logic         slot_release,
   input  logic         slot_release_id,
   output logic         intake_idle,
@@ -109,6 +110,7 @@
   logic [15:0]          pend_mv0y;
   logic [15:0]          pend_mv1x;
   logic [15:0]          pend_mv1y;
+  logic [2:0]           pend_limit;
   logic                 pend_move;
   logic                 descriptor_clk;
 
@@ -288,6 +290,8 @@
       pend_mv0y <= head_data[95:80];
       pend_mv1x <= head_data[111:96];
       pend_mv1y <= head_data[127:112];
+      // iteration limit: 0 and 5 to 7 are taken as 4
+      pend_limit <= ((head_data[42:40] == 3'd0) || (head_data[42:40] > 3'd4)) ? 3'd4 : head_data[42:40];
     end
   end
 
@@ -399,6 +403,7 @@
     job_mv0y <= pend_mv0y;
     job_mv1x <= pend_mv1x;
     job_mv1y <= pend_mv1y;
+    job_limit <= pend_limit;
   end
 
   assign intake_idle = ~slot_busy[0] & ~slot_busy[1] & ~beat_in;
--- a/jtag_tap.sv
+++ b/jtag_tap.sv
@@ -35,7 +35,7 @@
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_TEST_CTRL = 4'b1010;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h14D45001;
+  localparam logic [31:0] IDCODE = 32'h24D45001;
 
   tap_state_t  state;
   tap_state_t  state_next;
--- a/refine_ctrl.sv
+++ b/refine_ctrl.sv
@@ -14,6 +14,7 @@
   input  logic [6:0]  job_bx,
   input  logic [5:0]  job_by,
   input  logic [15:0] job_mv0x, job_mv0y, job_mv1x, job_mv1y,
+  input  logic [2:0]  job_limit,
   output logic        slot_release,
   output logic        slot_release_id,
   output logic        win_release,
@@ -97,6 +98,7 @@
   logic [2:0]  prec;
   logic [5:0]  qp;
   logic [7:0]  tag;
+  logic [2:0]  limit;
   logic [15:0] lambda;
   logic [15:0] mv_x [2];
   logic [15:0] mv_y [2];
@@ -263,7 +265,9 @@
   logic [10:0] next_position_x [2];
   logic [9:0]  next_position_y [2];
 
-  assign finish = (iteration == 3'd4) || (!decide_improved && kept_before);
+  // a job ends after its limit of iterations (1 to 4), or earlier by the
+  // convergence rule
+  assign finish = (iteration == limit) || (!decide_improved && kept_before);
   assign issue  = (state == ISSUE) || (state == STEP && decide && !finish);
 
   always_comb begin
@@ -498,6 +502,7 @@
     prec        <= job_prec;
     qp          <= job_qp;
     tag         <= job_tag;
+    limit       <= job_limit;
     for (int list = 0; list < 2; list++)
       beyond[list] <= (initial_x[list][17:10] != {8{initial_x[list][10]}}) ||
                       (initial_y[list][17:9] != {9{initial_y[list][9]}});
