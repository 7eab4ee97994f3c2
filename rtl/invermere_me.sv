module invermere_me #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [8:0]   win_addr,
  input  logic         win_last,
  input  logic [255:0] win_data,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_last,
  input  logic [127:0] job_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // test mode and resets
  logic test_mode_tck;
  logic test_mode_clk;
  logic test_mode_ring;
  logic rst_core_sync;
  logic rst_ring_sync;
  logic rst_unit;
  logic rst_port;
  logic rst_ring;
  logic rst_ring_port;

  // memory BIST
  logic              bist_req_tck;
  logic              bist_req_clk;
  logic              bist_active;
  logic              bist_quiesce;
  logic              bist_fail_any;
  logic              bist_done;
  logic              bist_done_sync;
  logic              bist_pass;
  logic [11:0]       bist_fail;
  logic [11:0]       bist_cycles;
  logic [27:0]       bist_status;
  logic              core_idle;
  logic              b_en;
  logic [11:0]       b_ce;
  logic              b_we;
  logic [7:0]        b_addr;
  logic              b_data;
  logic [8:0][255:0] bist_rd_wide;

  // window banks, list * 4 + bank
  logic [7:0]        fill_we;
  logic [5:0]        fill_addr;
  logic [255:0]      fill_wd;
  logic [7:0]        bld_ce;
  logic [7:0][5:0]   bld_addr;
  logic [7:0]        aln_ce;
  logic [7:0][5:0]   aln_addr;
  logic [7:0]        win_ce;
  logic [7:0][5:0]   win_maddr;
  logic [7:0][255:0] win_rd;
  logic              win_release;
  logic              win_loaded;
  logic              fill_idle;

  // target macro
  logic              tgt_we;
  logic [5:0]        tgt_waddr;
  logic [255:0]      tgt_wd;
  logic              tgt_re;
  logic [5:0]        tgt_raddr;
  logic [255:0]      tgt_rd;

  // current-block macros
  logic [1:0]        cur_we;
  logic [6:0]        cur_waddr;
  logic [63:0]       cur_wd;
  logic [1:0]        bld_cur_ce;
  logic [6:0]        bld_cur_addr;
  logic [1:0]        cur_ce;
  logic [1:0][6:0]   cur_maddr;
  logic [1:0][63:0]  cur_rd;

  // parameter macro
  logic [3:0]        prm_req;
  logic [3:0]        prm_we;
  logic [3:0][7:0]   prm_addr;
  logic [3:0][63:0]  prm_wd;
  logic [3:0]        prm_gnt;
  logic [63:0]       prm_rd;
  logic              prm_ce;
  logic              prm_mwe;
  logic [7:0]        prm_maddr;
  logic [63:0]       prm_mwd;
  logic [63:0]       prm_mrd;

  // job descriptor
  logic              job_avail;
  logic              job_take;
  logic              job_slot;
  logic [1:0]        job_wcode;
  logic [1:0]        job_hcode;
  logic [2:0]        job_prec;
  logic [5:0]        job_qp;
  logic              job_wlast;
  logic [7:0]        job_tag;
  logic [6:0]        job_bx;
  logic [5:0]        job_by;
  logic [15:0]       job_mv0x;
  logic [15:0]       job_mv0y;
  logic [15:0]       job_mv1x;
  logic [15:0]       job_mv1y;
  logic              slot_release;
  logic              slot_release_id;
  logic              intake_idle;
  logic              job_error;
  logic              job_error_clear;
  logic              lambda_loaded;

  // engine
  logic              engine_idle;
  logic              res_room;
  logic              res_post;
  logic              result_idle;
  logic              build_start;
  logic              build_list;
  logic [10:0]       build_qx;
  logic [9:0]        build_qy;
  logic [1:0]        build_wcode;
  logic [1:0]        build_hcode;
  logic              build_slot;
  logic              build_center;
  logic [10:0]       center_qx;
  logic [9:0]        center_qy;
  logic              build_done;
  logic [19:0]       center_sad;
  logic              bld_win_read;
  logic              step_start;
  logic              step_list;
  logic [10:0]       step_qx;
  logic [9:0]        step_qy;
  logic [2:0]        step_prec;
  logic [1:0]        step_wcode;
  logic [1:0]        step_hcode;
  logic              pass_valid;
  logic [1:0]        pass_num;
  logic [LANES-1:0][19:0] pass_sad;
  logic [LANES-1:0]  pass_ok;
  logic              step_done;
  logic              lane_cycle;
  logic              aln_win_read;
  logic              rate_start;
  logic [15:0]       rate_cx;
  logic [15:0]       rate_cy;
  logic [15:0]       rate_px;
  logic [15:0]       rate_py;
  logic [15:0]       rate_fx;
  logic [15:0]       rate_fy;
  logic [15:0]       rate_qx;
  logic [15:0]       rate_qy;
  logic [2:0]        rate_prec;
  logic [15:0]       rate_lambda;
  logic              rate_valid;
  logic [7:0][21:0]  rate_cost;
  logic [21:0]       rate_center_cost;

  // test mode crossings
  sync_cell u_sync_test_clk (
    .clk(clk),
    .rst(1'b0),
    .d(test_mode_tck),
    .q(test_mode_clk)
  );

  sync_cell u_sync_test_ring (
    .clk(clk_ring),
    .rst(1'b0),
    .d(test_mode_tck),
    .q(test_mode_ring)
  );

  // reset synchronizers and staging
  reset_sync u_rst_sync_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode_clk),
    .rst(rst_core_sync)
  );

  reset_sync u_rst_sync_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .test_mode(test_mode_ring),
    .rst(rst_ring_sync)
  );

  // BIST is an engine reset, and the ports follow it one cycle out on each side
  reset_stage u_rst_stage_core (
    .clk(clk),
    .rst_in(rst_core_sync | bist_active),
    .rst(rst_unit),
    .rst_port(rst_port)
  );

  reset_stage u_rst_stage_ring (
    .clk(clk_ring),
    .rst_in(rst_ring_sync),
    .rst(rst_ring),
    .rst_port(rst_ring_port)
  );

  // window fill
  win_fill u_fill (
    .clk(clk),
    .rst_port(rst_port),
    .rst(rst_unit),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_addr(win_addr),
    .win_last(win_last),
    .win_data(win_data),
    .win_release(win_release),
    .quiesce(bist_quiesce),
    .win_loaded(win_loaded),
    .fill_idle(fill_idle),
    .fill_we(fill_we),
    .fill_addr(fill_addr),
    .fill_wd(fill_wd)
  );

  // job intake
  job_intake u_intake (
    .clk(clk),
    .rst_port(rst_port),
    .rst(rst_unit),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_last(job_last),
    .quiesce(bist_quiesce),
    .job_data(job_data),
    .win_loaded(win_loaded),
    .lambda_loaded(lambda_loaded),
    .win_release(win_release),
    .job_avail(job_avail),
    .job_take(job_take),
    .job_slot(job_slot),
    .job_wcode(job_wcode),
    .job_hcode(job_hcode),
    .job_prec(job_prec),
    .job_qp(job_qp),
    .job_wlast(job_wlast),
    .job_tag(job_tag),
    .job_bx(job_bx),
    .job_by(job_by),
    .job_mv0x(job_mv0x),
    .job_mv0y(job_mv0y),
    .job_mv1x(job_mv1x),
    .job_mv1y(job_mv1y),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id),
    .intake_idle(intake_idle),
    .job_error(job_error),
    .job_error_clear(job_error_clear),
    .cur_we(cur_we),
    .cur_waddr(cur_waddr),
    .cur_wd(cur_wd),
    .prm_req(prm_req[2]),
    .prm_we(prm_we[2]),
    .prm_addr(prm_addr[2]),
    .prm_wd(prm_wd[2]),
    .prm_gnt(prm_gnt[2])
  );

  // compare-and-iterate controller
  refine_ctrl #(
    .LANES(LANES)
  ) u_ctrl (
    .clk(clk),
    .rst(rst_unit),
    .scan_en(scan_en),
    .job_avail(job_avail),
    .job_take(job_take),
    .job_slot(job_slot),
    .job_wcode(job_wcode),
    .job_hcode(job_hcode),
    .job_prec(job_prec),
    .job_qp(job_qp),
    .job_wlast(job_wlast),
    .job_tag(job_tag),
    .job_bx(job_bx),
    .job_by(job_by),
    .job_mv0x(job_mv0x),
    .job_mv0y(job_mv0y),
    .job_mv1x(job_mv1x),
    .job_mv1y(job_mv1y),
    .slot_release(slot_release),
    .slot_release_id(slot_release_id),
    .win_release(win_release),
    .engine_idle(engine_idle),
    .prm_req(prm_req[0]),
    .prm_we(prm_we[0]),
    .prm_addr(prm_addr[0]),
    .prm_wd(prm_wd[0]),
    .prm_gnt(prm_gnt[0]),
    .prm_rd(prm_rd),
    .res_room(res_room),
    .res_post(res_post),
    .build_start(build_start),
    .build_list(build_list),
    .build_qx(build_qx),
    .build_qy(build_qy),
    .build_wcode(build_wcode),
    .build_hcode(build_hcode),
    .build_slot(build_slot),
    .build_center(build_center),
    .center_qx(center_qx),
    .center_qy(center_qy),
    .build_done(build_done),
    .center_sad(center_sad),
    .bld_win_read(bld_win_read),
    .step_start(step_start),
    .step_list(step_list),
    .step_qx(step_qx),
    .step_qy(step_qy),
    .step_prec(step_prec),
    .step_wcode(step_wcode),
    .step_hcode(step_hcode),
    .pass_valid(pass_valid),
    .pass_num(pass_num),
    .pass_sad(pass_sad),
    .pass_ok(pass_ok),
    .step_done(step_done),
    .lane_cycle(lane_cycle),
    .aln_win_read(aln_win_read),
    .rate_start(rate_start),
    .rate_cx(rate_cx),
    .rate_cy(rate_cy),
    .rate_px(rate_px),
    .rate_py(rate_py),
    .rate_fx(rate_fx),
    .rate_fy(rate_fy),
    .rate_qx(rate_qx),
    .rate_qy(rate_qy),
    .rate_prec(rate_prec),
    .rate_lambda(rate_lambda),
    .rate_valid(rate_valid),
    .rate_cost(rate_cost),
    .rate_center_cost(rate_center_cost)
  );

  // target builder
  target_builder u_build (
    .clk(clk),
    .rst(rst_unit),
    .scan_en(scan_en),
    .build_start(build_start),
    .build_list(build_list),
    .build_qx(build_qx),
    .build_qy(build_qy),
    .build_wcode(build_wcode),
    .build_hcode(build_hcode),
    .build_slot(build_slot),
    .build_center(build_center),
    .center_qx(center_qx),
    .center_qy(center_qy),
    .build_done(build_done),
    .center_sad(center_sad),
    .bld_win_read(bld_win_read),
    .bld_ce(bld_ce),
    .bld_addr(bld_addr),
    .win_rd(win_rd),
    .cur_ce(bld_cur_ce),
    .cur_addr(bld_cur_addr),
    .cur_rd(cur_rd),
    .tgt_we(tgt_we),
    .tgt_waddr(tgt_waddr),
    .tgt_wd(tgt_wd)
  );

  // row aligner and candidate lanes
  row_aligner #(
    .LANES(LANES)
  ) u_align (
    .clk(clk),
    .rst(rst_unit),
    .scan_en(scan_en),
    .step_start(step_start),
    .step_list(step_list),
    .step_qx(step_qx),
    .step_qy(step_qy),
    .step_prec(step_prec),
    .step_wcode(step_wcode),
    .step_hcode(step_hcode),
    .pass_valid(pass_valid),
    .pass_num(pass_num),
    .pass_sad(pass_sad),
    .pass_ok(pass_ok),
    .step_done(step_done),
    .lane_cycle(lane_cycle),
    .aln_win_read(aln_win_read),
    .aln_ce(aln_ce),
    .aln_addr(aln_addr),
    .win_rd(win_rd),
    .tgt_re(tgt_re),
    .tgt_raddr(tgt_raddr),
    .tgt_rd(tgt_rd)
  );

  // rate estimator
  rate_est u_rate (
    .clk(clk),
    .rst(rst_unit),
    .scan_en(scan_en),
    .rate_start(rate_start),
    .rate_cx(rate_cx),
    .rate_cy(rate_cy),
    .rate_px(rate_px),
    .rate_py(rate_py),
    .rate_fx(rate_fx),
    .rate_fy(rate_fy),
    .rate_qx(rate_qx),
    .rate_qy(rate_qy),
    .rate_prec(rate_prec),
    .rate_lambda(rate_lambda),
    .rate_valid(rate_valid),
    .rate_cost(rate_cost),
    .rate_center_cost(rate_center_cost)
  );

  // results
  result_out u_result (
    .clk(clk),
    .rst_port(rst_port),
    .rst(rst_unit),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .res_data(res_data),
    .res_room(res_room),
    .res_post(res_post),
    .result_idle(result_idle),
    .prm_req(prm_req[1]),
    .prm_we(prm_we[1]),
    .prm_addr(prm_addr[1]),
    .prm_wd(prm_wd[1]),
    .prm_gnt(prm_gnt[1]),
    .prm_rd(prm_rd)
  );

  // parameter macro port
  prm_arbiter u_arb (
    .clk(clk),
    .rst(rst_unit),
    .req(prm_req),
    .we(prm_we),
    .addr(prm_addr),
    .wd(prm_wd),
    .gnt(prm_gnt),
    .rd(prm_rd),
    .m_ce(prm_ce),
    .m_we(prm_mwe),
    .m_addr(prm_maddr),
    .m_wd(prm_mwd),
    .m_rd(prm_mrd)
  );

  // configuration ring node
  cfg_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_port(rst_ring_port),
    .rst_ring(rst_ring),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_core(rst_core_sync),
    .bist_active(bist_active),
    .st_lambda_loaded(lambda_loaded),
    .st_win_loaded(win_loaded),
    .st_bist_running(bist_active),
    .st_bist_done(bist_done),
    .st_bist_fail(bist_fail_any),
    .st_core_reset(rst_unit),
    .st_job_error(job_error),
    .job_error_clear(job_error_clear),
    .lambda_loaded(lambda_loaded),
    .lambda_clear(bist_active),
    .prm_req(prm_req[3]),
    .prm_we(prm_we[3]),
    .prm_addr(prm_addr[3]),
    .prm_wd(prm_wd[3]),
    .prm_gnt(prm_gnt[3])
  );

  // memory BIST and TAP
  // the ring's status synchronizer must see one flop, not the or of twelve
  always_ff @(posedge clk) begin
    if (rst_core_sync)
      bist_fail_any <= 1'b0;
    else
      bist_fail_any <= |bist_fail;
  end

  assign core_idle = fill_idle & intake_idle & engine_idle & result_idle;
  assign bist_rd_wide = {tgt_rd, win_rd};

  sync_cell u_sync_bist_req (
    .clk(clk),
    .rst(rst_core_sync),
    .d(bist_req_tck),
    .q(bist_req_clk)
  );

  mbist u_mbist (
    .clk(clk),
    .rst(rst_core_sync),
    .scan_en(scan_en),
    .start_req(bist_req_clk),
    .core_idle(core_idle),
    .bist_active(bist_active),
    .quiesce(bist_quiesce),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .fail(bist_fail),
    .cycles(bist_cycles),
    .b_en(b_en),
    .b_ce(b_ce),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_data(b_data),
    .rd_64x256(bist_rd_wide),
    .rd_128x64(cur_rd),
    .rd_256x64(prm_mrd)
  );

  sync_cell u_sync_bist_done (
    .clk(tck),
    .rst(1'b0),
    .d(bist_done),
    .q(bist_done_sync)
  );

  // status is held steady once done, and the TAP samples it qualified by done
  assign bist_status = {bist_cycles, 1'b0, bist_pass, bist_active, bist_done, bist_fail};

  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_req(bist_req_tck),
    .bist_status(bist_status),
    .bist_done_sync(bist_done_sync),
    .test_mode(test_mode_tck)
  );

  // window banks, where fill writes and engine reads never meet
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      win_ce[k] = fill_we[k] | aln_ce[k] | bld_ce[k];
      if (fill_we[k])
        win_maddr[k] = fill_addr;
      else if (aln_ce[k])
        win_maddr[k] = aln_addr[k];
      else
        win_maddr[k] = bld_addr[k];
    end
  end

  sram_64x256 u_win_l0_b0 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[0]),
    .we(fill_we[0]),
    .addr(win_maddr[0]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[0]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[0])
  );

  sram_64x256 u_win_l0_b1 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[1]),
    .we(fill_we[1]),
    .addr(win_maddr[1]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[1]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[1])
  );

  sram_64x256 u_win_l0_b2 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[2]),
    .we(fill_we[2]),
    .addr(win_maddr[2]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[2]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[2])
  );

  sram_64x256 u_win_l0_b3 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[3]),
    .we(fill_we[3]),
    .addr(win_maddr[3]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[3]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[3])
  );

  sram_64x256 u_win_l1_b0 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[4]),
    .we(fill_we[4]),
    .addr(win_maddr[4]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[4]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[4])
  );

  sram_64x256 u_win_l1_b1 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[5]),
    .we(fill_we[5]),
    .addr(win_maddr[5]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[5]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[5])
  );

  sram_64x256 u_win_l1_b2 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[6]),
    .we(fill_we[6]),
    .addr(win_maddr[6]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[6]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[6])
  );

  sram_64x256 u_win_l1_b3 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(win_ce[7]),
    .we(fill_we[7]),
    .addr(win_maddr[7]),
    .wd(fill_wd),
    .b_en(b_en),
    .b_ce(b_ce[7]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(win_rd[7])
  );

  // target macro
  sram_64x256 u_tgt (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(tgt_we | tgt_re),
    .we(tgt_we),
    .addr(tgt_we ? tgt_waddr : tgt_raddr),
    .wd(tgt_wd),
    .b_en(b_en),
    .b_ce(b_ce[8]),
    .b_we(b_we),
    .b_addr(b_addr[5:0]),
    .b_wd({256{b_data}}),
    .rd(tgt_rd)
  );

  // current-block macros, one written by intake while the builder reads the other
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      cur_ce[s] = cur_we[s] | bld_cur_ce[s];
      cur_maddr[s] = cur_we[s] ? cur_waddr : bld_cur_addr;
    end
  end

  sram_128x64 u_cur_0 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(cur_ce[0]),
    .we(cur_we[0]),
    .addr(cur_maddr[0]),
    .wd(cur_wd),
    .b_en(b_en),
    .b_ce(b_ce[9]),
    .b_we(b_we),
    .b_addr(b_addr[6:0]),
    .b_wd({64{b_data}}),
    .rd(cur_rd[0])
  );

  sram_128x64 u_cur_1 (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(cur_ce[1]),
    .we(cur_we[1]),
    .addr(cur_maddr[1]),
    .wd(cur_wd),
    .b_en(b_en),
    .b_ce(b_ce[10]),
    .b_we(b_we),
    .b_addr(b_addr[6:0]),
    .b_wd({64{b_data}}),
    .rd(cur_rd[1])
  );

  // parameter macro
  sram_256x64 u_prm (
    .clk(clk),
    .test_mode(test_mode_clk),
    .ce(prm_ce),
    .we(prm_mwe),
    .addr(prm_maddr),
    .wd(prm_mwd),
    .b_en(b_en),
    .b_ce(b_ce[11]),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_wd({64{b_data}}),
    .rd(prm_mrd)
  );

  // chains are stitched in layout
  assign scan_out = 16'd0;

endmodule
