module refine_ctrl #(parameter int LANES = 4) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        job_avail,
  output logic        job_take,
  input  logic        job_slot,
  input  logic [1:0]  job_wcode,
  input  logic [1:0]  job_hcode,
  input  logic [2:0]  job_prec,
  input  logic [5:0]  job_qp,
  input  logic        job_wlast,
  input  logic [7:0]  job_tag,
  input  logic [6:0]  job_bx,
  input  logic [5:0]  job_by,
  input  logic [15:0] job_mv0x, job_mv0y, job_mv1x, job_mv1y,
  output logic        slot_release,
  output logic        slot_release_id,
  output logic        win_release,
  output logic        engine_idle,
  output logic        prm_req,
  output logic        prm_we,
  output logic [7:0]  prm_addr,
  output logic [63:0] prm_wd,
  input  logic        prm_gnt,
  input  logic [63:0] prm_rd,
  input  logic        res_room,
  output logic        res_post,
  output logic        build_start,
  output logic        build_list,
  output logic [10:0] build_qx,
  output logic [9:0]  build_qy,
  output logic [1:0]  build_wcode,
  output logic [1:0]  build_hcode,
  output logic        build_slot,
  output logic        build_center,
  output logic [10:0] center_qx,
  output logic [9:0]  center_qy,
  input  logic        build_done,
  input  logic [19:0] center_sad,
  input  logic        bld_win_read,
  output logic        step_start,
  output logic        step_list,
  output logic [10:0] step_qx,
  output logic [9:0]  step_qy,
  output logic [2:0]  step_prec,
  output logic [1:0]  step_wcode,
  output logic [1:0]  step_hcode,
  input  logic        pass_valid,
  input  logic [1:0]  pass_num,
  input  logic [LANES-1:0][19:0] pass_sad,
  input  logic [LANES-1:0]       pass_ok,
  input  logic        step_done,
  input  logic        lane_cycle,
  input  logic        aln_win_read,
  output logic        rate_start,
  output logic [15:0] rate_cx, rate_cy,
  output logic [15:0] rate_px, rate_py,
  output logic [15:0] rate_fx, rate_fy,
  output logic [15:0] rate_qx, rate_qy,
  output logic [2:0]  rate_prec,
  output logic [15:0] rate_lambda,
  input  logic        rate_valid,
  input  logic [7:0][21:0] rate_cost,
  input  logic [21:0] rate_center_cost
);

  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam logic [7:0] PREDICTOR_BASE = 8'h40;
  localparam logic [7:0] STAGING_BASE = 8'h48;
  localparam logic [23:0] NOT_REFINED = 24'hFFFFFF;

  // neighbour offsets in raster order
  localparam int OFFSET_X [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
  localparam int OFFSET_Y [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};

  typedef enum logic [3:0] {
    IDLE,
    READ_PREDICTOR,
    READ_LAMBDA,
    CHECK,
    ISSUE,
    BUILD,
    STEP,
    BEAT0,
    BEAT1,
    POST
  } state_t;

  state_t state;

  // job fields
  logic        slot;
  logic        wlast;
  logic [1:0]  width_code;
  logic [1:0]  height_code;
  logic [2:0]  prec;
  logic [5:0]  qp;
  logic [7:0]  tag;
  logic [15:0] lambda;
  logic [15:0] mv_x [2];
  logic [15:0] mv_y [2];
  logic [15:0] predictor_x [2];
  logic [15:0] predictor_y [2];
  logic [10:0] position_x [2];
  logic [9:0]  position_y [2];
  logic [1:0]  beyond;

  // window positions of the initial vectors
  logic signed [17:0] initial_x [2];
  logic signed [17:0] initial_y [2];

  always_comb begin
    initial_x[0] = {9'd0, job_bx, 2'b00} + {{2{job_mv0x[15]}}, job_mv0x};
    initial_y[0] = {10'd0, job_by, 2'b00} + {{2{job_mv0y[15]}}, job_mv0y};
    initial_x[1] = {9'd0, job_bx, 2'b00} + {{2{job_mv1x[15]}}, job_mv1x};
    initial_y[1] = {10'd0, job_by, 2'b00} + {{2{job_mv1y[15]}}, job_mv1y};
  end

  assign job_take    = (state == IDLE) && job_avail;
  assign engine_idle = (state == IDLE);

  // iteration state
  logic        searched;
  logic [2:0]  iteration;
  logic        kept_before;
  logic        converged;
  logic        outside;
  logic [21:0] center_cost;
  logic [19:0] first_sad;
  logic        center_pending;
  logic        built;
  logic        step_busy;
  logic        step_active;
  logic        entry;

  assign step_active = step_start || step_busy;

  // precomputed neighbours of the searched vector
  logic [15:0] neighbour_mv_x [8];
  logic [15:0] neighbour_mv_y [8];
  logic [10:0] neighbour_position_x [8];
  logic [9:0]  neighbour_position_y [8];

  // pass pipeline
  logic             cost_valid;
  logic             cost_last;
  logic [2:0]       cost_base;
  logic [21:0]      lane_cost [LANES];
  logic [LANES-1:0] lane_ok;

  logic        winner_valid;
  logic        winner_last;
  logic        winner_ok;
  logic [21:0] winner_cost;
  logic [2:0]  winner_index;

  logic        best_ok;
  logic [21:0] best_cost;
  logic [2:0]  best_index;

  logic        decide;
  logic        decide_improved;

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= pass_valid && step_active;
    end
    cost_last <= (pass_num == 2'(PASSES - 1));
    cost_base <= 3'(pass_num * LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(pass_num) * LANES + lane < 8) begin
        lane_cost[lane] <= 22'(pass_sad[lane]) + rate_cost[3'(pass_num * LANES + lane)];
        lane_ok[lane]   <= pass_ok[lane];
      end else begin
        lane_cost[lane] <= '0;
        lane_ok[lane]   <= 1'b0;
      end
    end
  end

  // Every lane is compared with every other in parallel, the lower lane
  // winning ties, so the stage is one comparator deep.
  logic [LANES-1:0] lane_wins;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wins[lane] = lane_ok[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane)
          lane_wins[lane] &= !lane_ok[other] || (lane_cost[lane] < lane_cost[other]);
        else if (other > lane)
          lane_wins[lane] &= !lane_ok[other] || (lane_cost[lane] <= lane_cost[other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= cost_valid;
    end
    winner_last  <= cost_last;
    winner_ok    <= |lane_ok;
    winner_cost  <= '0;
    winner_index <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_wins[lane]) begin
        winner_cost  <= lane_cost[lane];
        winner_index <= cost_base + 3'(lane);
      end
    end
  end

  logic        replace;
  logic        best_below_center;
  logic        winner_below_center;
  logic        next_best_ok;
  logic [21:0] next_best_cost;
  logic [2:0]  next_best_index;

  assign replace             = winner_ok && (!best_ok || winner_cost < best_cost);
  assign best_below_center   = best_ok && (best_cost < center_cost);
  assign winner_below_center = winner_cost < center_cost;
  assign next_best_ok        = best_ok || winner_ok;
  assign next_best_cost      = replace ? winner_cost : best_cost;
  assign next_best_index     = replace ? winner_index : best_index;

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      best_ok <= 1'b0;
      decide  <= 1'b0;
    end else begin
      decide <= winner_valid && winner_last;
      if (winner_valid)
        best_ok <= next_best_ok;
    end
  end

  logic best_clk;

  clock_gate u_gate_best (
    .clk(clk),
    .enable(winner_valid),
    .test_enable(scan_en),
    .gated_clk(best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_cost       <= next_best_cost;
    best_index      <= next_best_index;
    decide_improved <= replace ? winner_below_center : best_below_center;
  end

  // iteration end
  logic        finish;
  logic        issue;
  logic [15:0] next_mv_x [2];
  logic [15:0] next_mv_y [2];
  logic [10:0] next_position_x [2];
  logic [9:0]  next_position_y [2];

  assign finish = (iteration == 3'd4) || (!decide_improved && kept_before);
  assign issue  = (state == ISSUE) || (state == STEP && decide && !finish);

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      next_mv_x[list]  = mv_x[list];
      next_mv_y[list]  = mv_y[list];
      next_position_x[list] = position_x[list];
      next_position_y[list] = position_y[list];
    end
    if (decide && decide_improved) begin
      next_mv_x[searched]  = neighbour_mv_x[best_index];
      next_mv_y[searched]  = neighbour_mv_y[best_index];
      next_position_x[searched] = neighbour_position_x[best_index];
      next_position_y[searched] = neighbour_position_y[best_index];
    end
  end

  // next iteration
  assign build_start  = issue;
  assign build_list   = searched;
  assign build_qx     = next_position_x[searched];
  assign build_qy     = next_position_y[searched];
  assign build_wcode  = width_code;
  assign build_hcode  = height_code;
  assign build_slot   = slot;
  assign build_center = (state == ISSUE);
  assign center_qx    = position_x[1];
  assign center_qy    = position_y[1];

  assign rate_start  = issue;
  assign rate_cx     = next_mv_x[!searched];
  assign rate_cy     = next_mv_y[!searched];
  assign rate_px     = predictor_x[!searched];
  assign rate_py     = predictor_y[!searched];
  assign rate_fx     = next_mv_x[searched];
  assign rate_fy     = next_mv_y[searched];
  assign rate_qx     = predictor_x[searched];
  assign rate_qy     = predictor_y[searched];
  assign rate_prec   = prec;
  assign rate_lambda = lambda;

  // parameter macro requests
  logic [63:0] result_beat0;
  logic [63:0] result_beat1;

  always_comb begin
    prm_req  = 1'b0;
    prm_we   = 1'b0;
    prm_addr = '0;
    prm_wd   = '0;
    case (state)
      READ_PREDICTOR: begin
        prm_req  = 1'b1;
        prm_addr = PREDICTOR_BASE + 8'(slot);
      end
      READ_LAMBDA: begin
        prm_req  = 1'b1;
        prm_addr = 8'(qp);
      end
      BEAT0: begin
        prm_req  = res_room;
        prm_we   = 1'b1;
        prm_addr = STAGING_BASE + {6'd0, entry, 1'b0};
        prm_wd   = result_beat0;
      end
      BEAT1: begin
        prm_req  = 1'b1;
        prm_we   = 1'b1;
        prm_addr = STAGING_BASE + {6'd0, entry, 1'b1};
        prm_wd   = result_beat1;
      end
      default: ;
    endcase
  end

  assign res_post        = (state == POST);
  assign slot_release    = (state == POST);
  assign slot_release_id = slot;
  assign win_release     = (state == POST) && wlast;

  // inside test of the initial pair
  logic [1:0] in_window;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      logic [8:0] right;
      logic [7:0] bottom;
      right        = {1'b0, position_x[list][9:2]} + (9'd8 << width_code);
      bottom       = {1'b0, position_y[list][8:2]} + (8'd8 << height_code);
      in_window[list] = !beyond[list] && !position_x[list][10] && !position_y[list][9] && (right <= 9'd127) && (bottom <= 8'd63);
    end
  end

  function automatic logic [15:0] step_offset(input int direction, input logic [4:0] size);
    if (direction < 0)
      return -{11'd0, size};
    else if (direction > 0)
      return {11'd0, size};
    else
      return 16'd0;
  endfunction

  // sequencing
  logic capture_predictor;
  logic [4:0] step_size;

  assign step_size = 5'd1 << prec;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= IDLE;
      capture_predictor <= 1'b0;
      step_start        <= 1'b0;
      step_busy         <= 1'b0;
      entry             <= 1'b0;
      center_pending    <= 1'b0;
    end else begin
      capture_predictor <= 1'b0;
      step_start        <= 1'b0;
      if (step_start)
        step_busy <= 1'b1;
      else if (step_done)
        step_busy <= 1'b0;
      if (center_pending && rate_valid)
        center_pending <= 1'b0;

      case (state)
        IDLE: begin
          if (job_avail) begin
            searched  <= 1'b0;
            iteration <= '0;
            converged <= 1'b0;
            outside   <= 1'b0;
            state     <= READ_PREDICTOR;
          end
        end

        READ_PREDICTOR: begin
          if (prm_gnt) begin
            capture_predictor <= 1'b1;
            state             <= READ_LAMBDA;
          end
        end

        READ_LAMBDA: begin
          if (prm_gnt)
            state <= CHECK;
        end

        ISSUE: ;

        CHECK: begin
          if (&in_window) begin
            state <= ISSUE;
          end else begin
            outside <= 1'b1;
            state   <= BEAT0;
          end
        end

        BUILD: begin
          if (build_done) begin
            built <= 1'b1;
            if (iteration == 3'd1)
              center_pending <= 1'b1;
          end
          if ((build_done || built) && !step_busy) begin
            step_start <= 1'b1;
            state      <= STEP;
          end
        end

        STEP: begin
          if (decide) begin
            if (finish) begin
              converged <= !decide_improved && kept_before;
              state     <= BEAT0;
            end
          end
        end

        BEAT0: begin
          if (res_room && prm_gnt)
            state <= BEAT1;
        end

        BEAT1: begin
          if (prm_gnt)
            state <= POST;
        end

        POST: begin
          entry <= !entry;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (issue) begin
        searched  <= !searched;
        iteration <= iteration + 3'd1;
        built     <= 1'b0;
        state     <= BUILD;
      end
    end
  end

  // The gated banks below load only out of reset, as the sequencer's own
  // branches did, so each enable carries !rst.
  logic job_clk;
  logic vectors_clk;
  logic predictors_clk;
  logic lambda_clk;
  logic first_sad_clk;
  logic center_cost_clk;
  logic step_clk;

  // job capture
  clock_gate u_gate_job (
    .clk(clk),
    .enable(!rst && state == IDLE && job_avail),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    slot        <= job_slot;
    wlast       <= job_wlast;
    width_code  <= job_wcode;
    height_code <= job_hcode;
    prec        <= job_prec;
    qp          <= job_qp;
    tag         <= job_tag;
    for (int list = 0; list < 2; list++)
      beyond[list] <= (initial_x[list][17:10] != {8{initial_x[list][10]}}) ||
                      (initial_y[list][17:9] != {9{initial_y[list][9]}});
  end

  // vectors and window positions
  clock_gate u_gate_vectors (
    .clk(clk),
    .enable(!rst && ((state == IDLE && job_avail) || (state == STEP && decide))),
    .test_enable(scan_en),
    .gated_clk(vectors_clk)
  );

  always_ff @(posedge vectors_clk) begin
    if (state == IDLE) begin
      mv_x[0]     <= job_mv0x;
      mv_y[0]     <= job_mv0y;
      mv_x[1]     <= job_mv1x;
      mv_y[1]     <= job_mv1y;
      for (int list = 0; list < 2; list++) begin
        position_x[list] <= initial_x[list][10:0];
        position_y[list] <= initial_y[list][9:0];
      end
      kept_before <= 1'b0;
    end else begin
      for (int list = 0; list < 2; list++) begin
        mv_x[list]       <= next_mv_x[list];
        mv_y[list]       <= next_mv_y[list];
        position_x[list] <= next_position_x[list];
        position_y[list] <= next_position_y[list];
      end
      kept_before <= !decide_improved;
    end
  end

  // predictors and lambda
  clock_gate u_gate_predictors (
    .clk(clk),
    .enable(!rst && state == READ_LAMBDA && capture_predictor),
    .test_enable(scan_en),
    .gated_clk(predictors_clk)
  );

  always_ff @(posedge predictors_clk) begin
    predictor_x[0] <= prm_rd[15:0];
    predictor_y[0] <= prm_rd[31:16];
    predictor_x[1] <= prm_rd[47:32];
    predictor_y[1] <= prm_rd[63:48];
  end

  clock_gate u_gate_lambda (
    .clk(clk),
    .enable(!rst && state == CHECK),
    .test_enable(scan_en),
    .gated_clk(lambda_clk)
  );

  always_ff @(posedge lambda_clk)
    lambda <= prm_rd[15:0];

  // center cost
  clock_gate u_gate_first_sad (
    .clk(clk),
    .enable(!rst && state == BUILD && build_done && iteration == 3'd1),
    .test_enable(scan_en),
    .gated_clk(first_sad_clk)
  );

  always_ff @(posedge first_sad_clk)
    first_sad <= center_sad;

  clock_gate u_gate_center_cost (
    .clk(clk),
    .enable(!rst && ((center_pending && rate_valid) || (state == STEP && decide && decide_improved))),
    .test_enable(scan_en),
    .gated_clk(center_cost_clk)
  );

  always_ff @(posedge center_cost_clk) begin
    if (state == STEP && decide && decide_improved)
      center_cost <= best_cost;
    else
      center_cost <= 22'(first_sad) + rate_center_cost;
  end

  // step command and neighbours
  clock_gate u_gate_step (
    .clk(clk),
    .enable(!rst && state == BUILD && (build_done || built) && !step_busy),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_list  <= searched;
    step_qx    <= position_x[searched];
    step_qy    <= position_y[searched];
    step_prec  <= prec;
    step_wcode <= width_code;
    step_hcode <= height_code;
    for (int index = 0; index < 8; index++) begin
      neighbour_mv_x[index]  <= mv_x[searched] + step_offset(OFFSET_X[index], step_size);
      neighbour_mv_y[index]  <= mv_y[searched] + step_offset(OFFSET_Y[index], step_size);
      neighbour_position_x[index] <= position_x[searched] + 11'(step_offset(OFFSET_X[index], step_size));
      neighbour_position_y[index] <= position_y[searched] + 10'(step_offset(OFFSET_Y[index], step_size));
    end
  end

  // performance counts
  logic       lane_seen;
  logic [7:0] since_first_lane;
  logic [7:0] step_span;
  logic [7:0] step_cycles;
  logic       loop_armed;
  logic [5:0] loop_count;
  logic [5:0] loop_cycles;
  logic [7:0] tail_count;

  assign step_span = lane_seen ? since_first_lane : 8'd1;

  always_ff @(posedge clk) begin
    if (rst || job_take) begin
      lane_seen   <= 1'b0;
      step_cycles <= '0;
      loop_armed  <= 1'b0;
      loop_count  <= '0;
      loop_cycles <= '0;
    end else begin
      if (step_start)
        lane_seen <= 1'b0;
      else if (step_active && lane_cycle)
        lane_seen <= 1'b1;
      if (step_active && lane_cycle && step_span > step_cycles)
        step_cycles <= step_span;

      if (step_active && aln_win_read) begin
        loop_armed <= 1'b1;
        loop_count <= 6'd1;
      end else if (loop_armed) begin
        if (bld_win_read) begin
          loop_armed <= 1'b0;
          if (loop_count > loop_cycles)
            loop_cycles <= loop_count;
        end else if (loop_count != 6'd63) begin
          loop_count <= loop_count + 6'd1;
        end
      end
    end
  end

  logic since_first_lane_clk;
  logic tail_count_clk;

  clock_gate u_gate_since_first_lane (
    .clk(clk),
    .enable(rst || job_take || (step_active && lane_cycle && !lane_seen) ||
            (since_first_lane != 8'd255 && since_first_lane != 8'd0)),
    .test_enable(scan_en),
    .gated_clk(since_first_lane_clk)
  );

  always_ff @(posedge since_first_lane_clk) begin
    if (rst || job_take)
      since_first_lane <= '0;
    else if (step_active && lane_cycle && !lane_seen)
      since_first_lane <= 8'd2;
    else
      since_first_lane <= since_first_lane + 8'd1;
  end

  // tail_count starts at two on a lane cycle, so the value written with beat
  // 1 already counts the cycle of res_post, one cycle after the grant.
  clock_gate u_gate_tail_count (
    .clk(clk),
    .enable(rst || job_take || (step_active && lane_cycle) ||
            (tail_count != 8'd255 && tail_count != 8'd0)),
    .test_enable(scan_en),
    .gated_clk(tail_count_clk)
  );

  always_ff @(posedge tail_count_clk) begin
    if (rst || job_take)
      tail_count <= '0;
    else if (step_active && lane_cycle)
      tail_count <= 8'd2;
    else
      tail_count <= tail_count + 8'd1;
  end

  // result words
  assign result_beat0 = {mv_y[1], mv_x[1], mv_y[0], mv_x[0]};
  assign result_beat1 = {tail_count, 2'b00, loop_cycles, step_cycles, 3'b000, outside, converged,
                         iteration, tag, outside ? NOT_REFINED : {2'b00, center_cost}};

endmodule
