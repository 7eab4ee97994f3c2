module row_aligner #(parameter int LANES = 4) (
  input  logic clk, input logic rst,
  input  logic scan_en,
  input  logic        step_start, step_list,
  input  logic [10:0] step_qx, input logic [9:0] step_qy,
  input  logic [2:0]  step_prec,
  input  logic [1:0]  step_wcode, step_hcode,
  output logic        pass_valid,
  output logic [1:0]  pass_num,
  output logic [LANES-1:0][19:0] pass_sad,
  output logic [LANES-1:0]       pass_ok,
  output logic        step_done,
  output logic        lane_cycle,
  output logic        aln_win_read,
  output logic [7:0]        aln_ce,
  output logic [7:0][5:0]   aln_addr,
  input  logic [7:0][255:0] win_rd,
  output logic        tgt_re,
  output logic [5:0]  tgt_raddr,
  input  logic [255:0] tgt_rd
);

  localparam int Passes = (8 + LANES - 1) / LANES;
  localparam int Slots = 10;
  localparam int Columns = 48;
  localparam int Span = 25;
  localparam int LaneDepth = 5;

  // candidate tables, raster order, index 0..2 for -1, 0, +1
  function automatic int column_index(input int candidate);
    case (candidate)
      0, 3, 5: return 0;
      1, 6: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int row_index(input int candidate);
    if (candidate < 3) begin
      return 0;
    end
    if (candidate < 5) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic int first_candidate(input int pass);
    return pass * LANES;
  endfunction

  function automatic int last_candidate(input int pass);
    if (pass * LANES + LANES - 1 > 7) begin
      return 7;
    end
    return pass * LANES + LANES - 1;
  endfunction

  // a lane without a candidate mirrors the pass's first one and is reported outside
  function automatic int lane_candidate(input int pass, input int lane);
    if (pass * LANES + lane > 7) begin
      return pass * LANES;
    end
    return pass * LANES + lane;
  endfunction

  // line-buffer slot of a row, for rows -10 to 127
  function automatic logic [3:0] row_slot(input logic signed [7:0] row);
    logic [7:0] folded;
    folded = 8'(row + 8'sd10);
    if (folded >= 8'd80) begin
      folded = folded - 8'd80;
    end
    if (folded >= 8'd40) begin
      folded = folded - 8'd40;
    end
    if (folded >= 8'd20) begin
      folded = folded - 8'd20;
    end
    if (folded >= 8'd10) begin
      folded = folded - 8'd10;
    end
    return folded[3:0];
  endfunction

  function automatic logic [3:0] slot_after(input logic [3:0] slot);
    return (slot == 4'd9) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [3:0] slot_before(input logic [3:0] slot);
    return (slot == 4'd0) ? 4'd9 : slot - 4'd1;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SETUP_VARIANTS,
    SETUP_PASSES,
    SETUP_SLOTS,
    SETUP_LOAD,
    RUN
  } step_state_t;

  step_state_t state;
  logic        accept;

  // command
  logic               command_list;
  logic signed [10:0] command_qx;
  logic signed [9:0]  command_qy;
  logic [2:0]         command_prec;
  logic [1:0]         command_wcode;
  logic [1:0]         command_hcode;

  logic [5:0]         block_width;
  logic [5:0]         block_height;
  logic signed [9:0]  block_width_signed;
  logic signed [7:0]  block_height_signed;
  logic [4:0]         last_row;
  logic               two_halves;
  logic               narrow;

  // candidate variants
  logic signed [11:0] step_size;
  logic signed [11:0] quarter_x [3];
  logic signed [11:0] quarter_y [3];
  logic signed [9:0]  integer_x [3];
  logic signed [9:0]  integer_y [3];
  logic signed [9:0]  crop_base;

  logic [2:0]         left_offset;
  logic [3:0]         right_offset;
  logic [2:0][3:0]    column_offset;
  logic [2:0][1:0]    column_phase;
  logic [2:0]         column_inside;
  logic [2:0][7:0]    row_start;
  logic [2:0][1:0]    row_phase;
  logic [2:0]         row_inside;
  logic [4:0]         segment_rotate;
  logic signed [2:0]  segment_base;
  logic [1:0]         segment_count;
  logic               segment_descend;

  // pass plan
  logic signed [7:0]  plan_top [Passes];
  logic signed [7:0]  plan_high [Passes];
  logic signed [7:0]  plan_bottom [Passes];
  logic [Passes-1:0]  plan_runs;
  logic [Passes-1:0]  plan_later;
  logic [1:0]         plan_last;
  logic [Passes-1:0][7:0] pass_top;
  logic [Passes-1:0][7:0] pass_bottom;
  logic [Passes-1:0][7:0] pass_fetch_end;
  logic [Passes-1:0][7:0] pass_need_top;
  logic [Passes-1:0][7:0] pass_need_bottom;
  logic [Passes-1:0][3:0] pass_upper_slot;
  logic [Passes-1:0][3:0] pass_lower_slot;
  logic [3:0]         final_slot;
  logic signed [7:0]  start_bottom;
  logic [7:0]         candidate_inside;
  logic [1:0]         last_pass;

  // line buffer
  logic [Slots-1:0][Columns-1:0][7:0] line;

  // fetch
  logic               fetch_active;
  logic [1:0]         fetch_pass;
  logic               fetch_upward;
  logic signed [7:0]  fetch_row;
  logic [3:0]         fetch_slot;
  logic signed [7:0]  fetch_end;
  logic signed [7:0]  fetch_top;
  logic signed [7:0]  fetch_bottom;
  logic signed [7:0]  held_top;
  logic signed [7:0]  held_bottom;
  logic [3:0]         held_top_slot;
  logic [3:0]         held_bottom_slot;
  logic [3:0]         held_count;
  logic               fetch_refresh;
  logic               final_row;
  logic               final_hold;
  logic [3:0][7:0]    held_top_delay;
  logic [3:0][7:0]    held_bottom_delay;
  logic signed [7:0]  ready_top;
  logic signed [7:0]  ready_bottom;

  logic signed [7:0]  fetch_next_end;
  logic signed [7:0]  fetch_next_top;
  logic signed [7:0]  fetch_next_bottom;
  logic               fetch_empty;
  logic               buffer_full;
  logic signed [7:0]  victim;
  logic               victim_live;
  logic               pass_gate;
  logic               fetch_go;

  // read ports, one for even rows (banks 0, 2) and one for odd rows (banks 1, 3)
  logic [1:0][1:0]    port_left;
  logic [1:0][1:0]    port_segment;
  logic [1:0][7:0]    port_row;
  logic [1:0][3:0]    port_slot;

  logic [1:0]         port_start;
  logic [1:0]         port_read;
  logic signed [7:0]  port_read_row [2];
  logic [1:0][3:0]    port_read_slot;
  logic [1:0][1:0]    port_read_order;
  logic [1:0][1:0]    port_read_segment;
  logic signed [3:0]  port_window_segment [2];

  logic [1:0]         read_valid;
  logic [1:0][3:0]    read_slot;
  logic [1:0][1:0]    read_segment;
  logic [1:0]         read_bank;

  logic [Slots-1:0]   write_slot;
  logic [1:0]         write_bank;
  logic [1:0][Columns-1:0] column_match;
  logic [255:0]       port_word [2];
  logic [511:0]       port_pair [2];
  logic [31:0][7:0]   port_rotated [2];

  // issue
  logic               issue_active;
  logic               issue_started;
  logic [7:0]         lanes_left;
  logic               issue_ready;
  logic [1:0]         issue_pass;
  logic [4:0]         issue_row;
  logic               issue_half;
  logic               issue_first;
  logic [3:0]         upper_slot;
  logic [3:0]         upper_next_slot;
  logic [3:0]         lower_slot;
  logic [3:0]         lower_next_slot;
  logic signed [7:0]  need_top;
  logic signed [7:0]  need_bottom;
  logic               issue_go;
  logic               issue_row_done;
  logic               issue_pass_end;
  logic [1:0]         next_pass;
  logic signed [7:0]  issue_next_top;
  logic signed [7:0]  issue_next_bottom;
  logic [3:0]         issue_next_upper;
  logic [3:0]         issue_next_lower;

  logic [LANES-1:0][3:0] lane_offset;
  logic [LANES-1:0][1:0] lane_phase_x;
  logic [LANES-1:0][1:0] lane_phase_y;
  logic [LANES-1:0]   lane_lower;

  // lookahead, three lane cycles past the issue
  logic               ahead_armed;
  logic [1:0]         ahead_wait;
  logic               ahead_step;
  logic [1:0]         ahead_pass;
  logic               ahead_done;
  logic [4:0]         ahead_row;
  logic               ahead_half;
  logic signed [7:0]  ahead_top;
  logic signed [7:0]  ahead_bottom;
  logic               ahead_row_done;
  logic               ahead_pass_end;
  logic signed [7:0]  ahead_next_top;
  logic signed [7:0]  ahead_next_bottom;

  // lane feed
  logic [Span-1:0][7:0] half_window [Slots];
  logic [Span-1:0][7:0] upper_first;
  logic [Span-1:0][7:0] upper_second;
  logic [Span-1:0][7:0] lower_first;
  logic [Span-1:0][7:0] lower_second;
  logic [Span-1:0][7:0] lane_top [LANES];
  logic [Span-1:0][7:0] lane_bottom [LANES];
  logic               target_pending;
  logic [15:0][10:0]  target_word;

  logic [LaneDepth-1:0] end_pipe;
  logic [LaneDepth-1:0][1:0] end_pass_pipe;
  logic               skip_valid;
  logic [1:0]         skip_pass;

  logic               command_clk;
  logic               variants_clk;
  logic               plan_clk;
  logic               slots_clk;
  logic               target_clk;

  // block geometry
  always_comb begin
    case (command_wcode)
      2'd0: block_width = 6'd8;
      2'd1: block_width = 6'd16;
      default: block_width = 6'd32;
    endcase
    case (command_hcode)
      2'd0: block_height = 6'd8;
      2'd1: block_height = 6'd16;
      default: block_height = 6'd32;
    endcase
    block_width_signed = 10'(block_width);
    block_height_signed = 8'(block_height);
    last_row = 5'(block_height - 6'd1);
    two_halves = command_wcode[1];
    narrow = command_wcode == 2'd0;
  end

  // step sequence
  assign accept = step_start && (state == IDLE || step_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (accept) begin
      state <= SETUP_VARIANTS;
    end else begin
      case (state)
        SETUP_VARIANTS: state <= SETUP_PASSES;
        SETUP_PASSES: state <= SETUP_SLOTS;
        SETUP_SLOTS: state <= SETUP_LOAD;
        SETUP_LOAD: state <= RUN;
        RUN: begin
          if (step_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  clock_gate u_gate_command (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_list <= step_list;
    command_qx <= step_qx;
    command_qy <= step_qy;
    command_prec <= (step_prec > 3'd4) ? 3'd4 : step_prec;
    command_wcode <= step_wcode;
    command_hcode <= step_hcode;
  end

  // candidate positions
  always_comb begin
    step_size = 12'sd1 <<< command_prec;
    for (int i = 0; i < 3; i++) begin
      quarter_x[i] = 12'(command_qx) + 12'(i - 1) * step_size;
      quarter_y[i] = 12'(command_qy) + 12'(i - 1) * step_size;
      integer_x[i] = 10'(quarter_x[i] >>> 2);
      integer_y[i] = 10'(quarter_y[i] >>> 2);
    end
    crop_base = integer_x[1] - 10'sd4;
  end

  assign column_offset = {right_offset, 4'd4, {1'b0, left_offset}};

  clock_gate u_gate_variants (
    .clk(clk),
    .enable(state == SETUP_VARIANTS),
    .test_enable(scan_en),
    .gated_clk(variants_clk)
  );

  always_ff @(posedge variants_clk) begin
    left_offset <= 3'(integer_x[0] - crop_base);
    right_offset <= 4'(integer_x[2] - crop_base);
    for (int i = 0; i < 3; i++) begin
      column_phase[i] <= quarter_x[i][1:0];
      column_inside[i] <= integer_x[i] >= 0 && integer_x[i] + block_width_signed <= 10'sd127;
      row_start[i] <= 8'(integer_y[i]);
      row_phase[i] <= quarter_y[i][1:0];
      row_inside[i] <= integer_y[i] >= 0 && integer_y[i] + 10'(block_height_signed) <= 10'sd63;
    end
    segment_rotate <= crop_base[4:0];
    segment_base <= 3'(crop_base >>> 5);
    segment_count <= 2'(((7'(crop_base[4:0]) + 7'(block_width) + 7'd8) >> 5) + 7'd1);
    // segments go in descending order when the last one lies past column 127,
    // so a skipped segment never takes the last read slot of a row.
    segment_descend <= 4'(crop_base >>> 5) + 4'(((7'(crop_base[4:0]) + 7'(block_width) + 7'd8) >> 5)) > 4'sd3;
  end

  // pass plan
  always_comb begin
    for (int p = 0; p < Passes; p++) begin
      plan_top[p] = row_start[row_index(first_candidate(p))];
      plan_high[p] = row_start[row_index(last_candidate(p))];
      plan_bottom[p] = plan_high[p] + block_height_signed;
    end
    plan_runs = '0;
    for (int p = 0; p < Passes; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (p * LANES + l < 8 && column_inside[column_index(p * LANES + l)] && row_inside[row_index(p * LANES + l)]) begin
          plan_runs[p] = 1'b1;
        end
      end
    end
    plan_later = '0;
    plan_last = 2'd0;
    for (int p = Passes - 2; p >= 0; p--) begin
      plan_later[p] = plan_later[p + 1] || plan_runs[p + 1];
    end
    for (int p = 1; p < Passes; p++) begin
      if (plan_runs[p]) begin
        plan_last = 2'(p);
      end
    end
  end

  clock_gate u_gate_plan (
    .clk(clk),
    .enable(state == SETUP_PASSES),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    for (int p = 0; p < Passes; p++) begin
      pass_top[p] <= plan_top[p];
      pass_bottom[p] <= plan_bottom[p];
      if (p % 2 == 1) begin
        pass_need_top[p] <= plan_top[p] + block_height_signed - 8'sd1;
        pass_need_bottom[p] <= plan_bottom[p];
      end else begin
        pass_need_top[p] <= plan_top[p];
        pass_need_bottom[p] <= plan_high[p] + 8'sd1;
      end
      if (p % 2 == 1) begin
        pass_fetch_end[p] <= plan_top[p];
      end else if (p + 1 < Passes && plan_later[p]) begin
        pass_fetch_end[p] <= plan_bottom[p + 1];
      end else begin
        pass_fetch_end[p] <= plan_bottom[p];
      end
    end
    for (int n = 0; n < 8; n++) begin
      candidate_inside[n] <= column_inside[column_index(n)] && row_inside[row_index(n)];
    end
    // the first lane cycle waits for rows down to the second pass's high row, which
    // gives the lead of three rows that the turn into the upward pass needs at index 4
    if (Passes > 1 && plan_later[0] && plan_high[Passes > 1 ? 1 : 0] > plan_high[0] + 8'sd1) begin
      start_bottom <= plan_high[Passes > 1 ? 1 : 0];
    end else begin
      start_bottom <= plan_high[0] + 8'sd1;
    end
    last_pass <= plan_last;
  end

  clock_gate u_gate_slots (
    .clk(clk),
    .enable(state == SETUP_SLOTS),
    .test_enable(scan_en),
    .gated_clk(slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    for (int p = 0; p < Passes; p++) begin
      pass_upper_slot[p] <= row_slot(pass_need_top[p]);
      pass_lower_slot[p] <= row_slot(pass_need_bottom[p] - 8'sd1);
    end
    final_slot <= row_slot(pass_fetch_end[last_pass]);
  end

  // next pass of each tracker
  always_comb begin
    fetch_next_end = pass_fetch_end[Passes - 1];
    fetch_next_top = pass_top[Passes - 1];
    fetch_next_bottom = pass_bottom[Passes - 1];
    issue_next_top = pass_need_top[Passes - 1];
    issue_next_bottom = pass_need_bottom[Passes - 1];
    issue_next_upper = pass_upper_slot[Passes - 1];
    issue_next_lower = pass_lower_slot[Passes - 1];
    ahead_next_top = pass_top[Passes - 1];
    ahead_next_bottom = pass_bottom[Passes - 1];
    for (int p = 1; p < Passes - 1; p++) begin
      if (3'(fetch_pass) + 3'd1 == 3'(p)) begin
        fetch_next_end = pass_fetch_end[p];
        fetch_next_top = pass_top[p];
        fetch_next_bottom = pass_bottom[p];
      end
      if (3'(issue_pass) + 3'd1 == 3'(p)) begin
        issue_next_top = pass_need_top[p];
        issue_next_bottom = pass_need_bottom[p];
        issue_next_upper = pass_upper_slot[p];
        issue_next_lower = pass_lower_slot[p];
      end
      if (3'(ahead_pass) + 3'd1 == 3'(p)) begin
        ahead_next_top = pass_top[p];
        ahead_next_bottom = pass_bottom[p];
      end
    end
  end

  // fetch decision
  always_comb begin
    fetch_empty = fetch_upward ? fetch_row < fetch_end : fetch_row > fetch_end;
    buffer_full = held_count == 4'd10;
    victim = fetch_upward ? held_bottom : held_top;
    victim_live = !ahead_done && ahead_pass <= fetch_pass && ((victim >= ahead_top && victim <= ahead_bottom) || (ahead_pass != fetch_pass && victim >= fetch_top && victim <= fetch_bottom));
    pass_gate = ahead_done || 3'(fetch_pass) <= 3'(ahead_pass) + 3'd1;
    // the step's last row is read just in time, and read again if it is already held,
    // so pass_valid of the last pass follows the last window read by at most 10 cycles.
    final_row = fetch_pass == last_pass && fetch_row == fetch_end;
    final_hold = final_row && lanes_left > 8'(segment_count) + (two_halves ? 8'd4 : 8'd3);
    fetch_go = state == RUN && fetch_active && !fetch_empty && !final_hold && port_left[fetch_row[0]] == 2'd0 && pass_gate && (fetch_refresh || !buffer_full || !victim_live);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
    end else if (state == SETUP_LOAD) begin
      fetch_active <= 1'b1;
    end else if (state == RUN && fetch_active && fetch_empty && fetch_pass == last_pass) begin
      fetch_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_top <= 8'sd127;
      held_bottom <= -8'sd128;
      held_count <= 4'd0;
    end else if (state == SETUP_LOAD) begin
      fetch_refresh <= 1'b0;
      fetch_pass <= 2'd0;
      fetch_upward <= 1'b0;
      fetch_row <= pass_top[0];
      fetch_slot <= pass_upper_slot[0];
      fetch_end <= pass_fetch_end[0];
      fetch_top <= pass_top[0];
      fetch_bottom <= pass_bottom[0];
    end else if (state == RUN && fetch_active && fetch_empty && fetch_pass != last_pass) begin
      fetch_pass <= fetch_pass + 2'd1;
      fetch_upward <= !fetch_upward;
      fetch_end <= fetch_next_end;
      fetch_top <= fetch_next_top;
      fetch_bottom <= fetch_next_bottom;
      if (fetch_pass + 2'd1 == last_pass && (fetch_upward ? held_bottom >= fetch_next_end : held_top <= fetch_next_end)) begin
        fetch_refresh <= 1'b1;
        fetch_row <= fetch_next_end;
        fetch_slot <= final_slot;
      end else if (fetch_upward) begin
        fetch_row <= held_bottom + 8'sd1;
        fetch_slot <= slot_after(held_bottom_slot);
      end else begin
        fetch_row <= held_top - 8'sd1;
        fetch_slot <= slot_before(held_top_slot);
      end
    end else if (fetch_go && fetch_refresh) begin
      fetch_refresh <= 1'b0;
      fetch_row <= fetch_upward ? fetch_row - 8'sd1 : fetch_row + 8'sd1;
    end else if (fetch_go) begin
      if (fetch_upward) begin
        fetch_row <= fetch_row - 8'sd1;
        fetch_slot <= slot_before(fetch_slot);
      end else begin
        fetch_row <= fetch_row + 8'sd1;
        fetch_slot <= slot_after(fetch_slot);
      end
      if (held_count == 4'd0) begin
        held_top <= fetch_row;
        held_bottom <= fetch_row;
        held_top_slot <= fetch_slot;
        held_bottom_slot <= fetch_slot;
        held_count <= 4'd1;
      end else if (fetch_upward) begin
        held_top <= fetch_row;
        held_top_slot <= fetch_slot;
        if (buffer_full) begin
          held_bottom <= held_bottom - 8'sd1;
          held_bottom_slot <= slot_before(held_bottom_slot);
        end else begin
          held_count <= held_count + 4'd1;
        end
      end else begin
        held_bottom <= fetch_row;
        held_bottom_slot <= fetch_slot;
        if (buffer_full) begin
          held_top <= held_top + 8'sd1;
          held_top_slot <= slot_after(held_top_slot);
        end else begin
          held_count <= held_count + 4'd1;
        end
      end
    end
  end

  // rows become readable by the lanes once their last segment is written
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int i = 0; i < 4; i++) begin
        held_top_delay[i] <= 8'sd127;
        held_bottom_delay[i] <= -8'sd128;
      end
    end else begin
      held_top_delay[0] <= held_top;
      held_bottom_delay[0] <= held_bottom;
      for (int i = 1; i < 4; i++) begin
        held_top_delay[i] <= held_top_delay[i - 1];
        held_bottom_delay[i] <= held_bottom_delay[i - 1];
      end
    end
  end

  assign ready_top = held_top_delay[segment_count];
  assign ready_bottom = held_bottom_delay[segment_count];

  // read ports
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      port_start[q] = fetch_go && fetch_row[0] == 1'(q);
      port_read_row[q] = port_start[q] ? fetch_row : port_row[q];
      port_read_slot[q] = port_start[q] ? fetch_slot : port_slot[q];
      port_read_order[q] = port_start[q] ? 2'd0 : port_segment[q];
      port_read_segment[q] = segment_descend ? segment_count - 2'd1 - port_read_order[q] : port_read_order[q];
      port_window_segment[q] = 4'(segment_base) + 4'(port_read_segment[q]);
      port_read[q] = (port_start[q] || port_left[q] != 2'd0) && port_read_row[q] >= 0 && port_read_row[q] <= 8'sd63 && port_window_segment[q] >= 0 && port_window_segment[q] <= 4'sd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      port_left <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (port_start[q]) begin
          port_left[q] <= segment_count - 2'd1;
          port_segment[q] <= 2'd1;
          port_row[q] <= fetch_row;
          port_slot[q] <= fetch_slot;
        end else if (port_left[q] != 2'd0) begin
          port_left[q] <= port_left[q] - 2'd1;
          port_segment[q] <= port_segment[q] + 2'd1;
        end
      end
    end
  end

  // macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      aln_ce <= '0;
      aln_win_read <= 1'b0;
      read_valid <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        aln_ce[b] <= port_read[b % 2] && command_list == 1'(b / 4) && port_read_row[b % 2][1] == 1'((b / 2) % 2);
      end
      aln_win_read <= |port_read;
      read_valid <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (port_read[b % 2] && command_list == 1'(b / 4) && port_read_row[b % 2][1] == 1'((b / 2) % 2)) begin
        aln_addr[b] <= {port_read_row[b % 2][5:2], port_window_segment[b % 2][1:0]};
      end
    end
    for (int q = 0; q < 2; q++) begin
      read_slot[q] <= port_read_slot[q];
      read_segment[q] <= port_read_segment[q];
      read_bank[q] <= port_read_row[q][1];
    end
  end

  // line-buffer write, selects decoded a cycle ahead of the data
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
    end else begin
      for (int s = 0; s < Slots; s++) begin
        write_slot[s] <= read_valid[s % 2] && read_slot[s % 2] == 4'(s);
      end
    end
    for (int q = 0; q < 2; q++) begin
      write_bank[q] <= read_bank[q];
      for (int c = 0; c < Columns; c++) begin
        column_match[q][c] <= 2'((7'(segment_rotate) + 7'(c)) >> 5) == read_segment[q];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      port_word[q] = win_rd[{command_list, write_bank[q], 1'(q)}];
      port_pair[q] = {port_word[q], port_word[q]};
      port_rotated[q] = port_pair[q][8 * segment_rotate +: 256];
    end
  end

  for (genvar s = 0; s < Slots; s++) begin : g_slot
    for (genvar c = 0; c < Columns; c++) begin : g_column
      logic line_clk;

      clock_gate u_gate_line (
        .clk(clk),
        .enable(write_slot[s] && column_match[s % 2][c]),
        .test_enable(scan_en),
        .gated_clk(line_clk)
      );

      always_ff @(posedge line_clk) begin
        line[s][c] <= port_rotated[s % 2][c % 32];
      end
    end
  end

  // issue
  always_comb begin
    issue_ready = need_top >= ready_top && need_bottom <= ready_bottom && (issue_started || start_bottom <= ready_bottom);
    issue_go = state == RUN && issue_active && issue_ready;
    issue_row_done = !two_halves || issue_half;
    issue_pass_end = issue_row_done && (issue_pass[0] ? issue_row == 5'd0 : issue_row == last_row);
    next_pass = issue_pass + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
    end else if (state == SETUP_LOAD) begin
      issue_active <= 1'b1;
    end else if (issue_go && issue_pass_end && issue_pass == last_pass) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_LOAD) begin
      issue_started <= 1'b0;
      lanes_left <= 8'((32'(last_pass) + 1) * (32'(block_height) << two_halves));
      issue_pass <= 2'd0;
      issue_row <= 5'd0;
      issue_half <= 1'b0;
      issue_first <= 1'b1;
      need_top <= pass_need_top[0];
      need_bottom <= pass_need_bottom[0];
      upper_slot <= pass_upper_slot[0];
      upper_next_slot <= slot_after(pass_upper_slot[0]);
      lower_slot <= pass_lower_slot[0];
      lower_next_slot <= slot_after(pass_lower_slot[0]);
      for (int l = 0; l < LANES; l++) begin
        lane_phase_x[l] <= column_phase[column_index(lane_candidate(0, l))];
        lane_phase_y[l] <= row_phase[row_index(lane_candidate(0, l))];
      end
    end else if (issue_go) begin
      issue_started <= 1'b1;
      lanes_left <= lanes_left - 8'd1;
      issue_first <= issue_pass_end;
      if (!issue_row_done) begin
        issue_half <= 1'b1;
      end else if (issue_pass_end) begin
        issue_half <= 1'b0;
        if (issue_pass != 2'(Passes - 1)) begin
          issue_pass <= next_pass;
          issue_row <= next_pass[0] ? last_row : 5'd0;
          need_top <= issue_next_top;
          need_bottom <= issue_next_bottom;
          upper_slot <= issue_next_upper;
          upper_next_slot <= slot_after(issue_next_upper);
          lower_slot <= issue_next_lower;
          lower_next_slot <= slot_after(issue_next_lower);
          for (int p = 1; p < Passes; p++) begin
            if (next_pass == 2'(p)) begin
              for (int l = 0; l < LANES; l++) begin
                lane_phase_x[l] <= column_phase[column_index(lane_candidate(p, l))];
                lane_phase_y[l] <= row_phase[row_index(lane_candidate(p, l))];
              end
            end
          end
        end
      end else begin
        issue_half <= 1'b0;
        if (issue_pass[0]) begin
          issue_row <= issue_row - 5'd1;
          need_top <= need_top - 8'sd1;
          need_bottom <= need_bottom - 8'sd1;
          upper_slot <= slot_before(upper_slot);
          upper_next_slot <= upper_slot;
          lower_slot <= slot_before(lower_slot);
          lower_next_slot <= lower_slot;
        end else begin
          issue_row <= issue_row + 5'd1;
          need_top <= need_top + 8'sd1;
          need_bottom <= need_bottom + 8'sd1;
          upper_slot <= upper_next_slot;
          upper_next_slot <= slot_after(upper_next_slot);
          lower_slot <= lower_next_slot;
          lower_next_slot <= slot_after(lower_next_slot);
        end
      end
    end
  end

  // lookahead for evictions
  // a fetch decided now writes the line buffer two cycles later, so a row may be
  // replaced once its last lane cycle is no more than two cycles ahead of the issue.
  // the first lane cycle comes exactly segment_count + 2 cycles after the last
  // preload row starts and the lanes never stall after it, so the lookahead runs
  // on a fixed schedule from three cycles before the first lane cycle.
  always_comb begin
    ahead_row_done = !two_halves || ahead_half;
    ahead_pass_end = ahead_row_done && (ahead_pass[0] ? ahead_row == 5'd0 : ahead_row == last_row);
    ahead_step = !ahead_done && ((ahead_armed && ahead_wait == 2'd0) || (fetch_go && !ahead_armed && fetch_pass == 2'd0 && fetch_row == start_bottom && segment_count == 2'd1));
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_LOAD) begin
      ahead_armed <= 1'b0;
      ahead_wait <= 2'd0;
    end else if (fetch_go && !ahead_armed && fetch_pass == 2'd0 && fetch_row == start_bottom) begin
      ahead_armed <= 1'b1;
      ahead_wait <= (segment_count == 2'd1) ? 2'd0 : segment_count - 2'd2;
    end else if (ahead_wait != 2'd0) begin
      ahead_wait <= ahead_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_LOAD) begin
      ahead_pass <= 2'd0;
      ahead_done <= 1'b0;
      ahead_row <= 5'd0;
      ahead_half <= 1'b0;
      ahead_top <= pass_top[0];
      ahead_bottom <= pass_bottom[0];
    end else if (ahead_step) begin
      if (!ahead_row_done) begin
        ahead_half <= 1'b1;
      end else if (ahead_pass_end) begin
        ahead_half <= 1'b0;
        if (ahead_pass == last_pass) begin
          ahead_done <= 1'b1;
        end else begin
          ahead_pass <= ahead_pass + 2'd1;
          ahead_row <= ahead_pass[0] ? 5'd0 : last_row;
          ahead_top <= ahead_next_top;
          ahead_bottom <= ahead_next_bottom;
        end
      end else begin
        ahead_half <= 1'b0;
        if (ahead_pass[0]) begin
          ahead_row <= ahead_row - 5'd1;
          ahead_bottom <= ahead_bottom - 8'sd1;
        end else begin
          ahead_row <= ahead_row + 5'd1;
          ahead_top <= ahead_top + 8'sd1;
        end
      end
    end
  end

  // lane offset select inputs
  always_comb begin
    lane_lower = '0;
    lane_offset = '0;
    for (int p = 0; p < Passes; p++) begin
      if (issue_pass == 2'(p)) begin
        for (int l = 0; l < LANES; l++) begin
          lane_lower[l] = row_index(lane_candidate(p, l)) != row_index(first_candidate(p));
          lane_offset[l] = column_offset[column_index(lane_candidate(p, l))];
        end
      end
    end
    for (int s = 0; s < Slots; s++) begin
      for (int i = 0; i < Span; i++) begin
        half_window[s][i] = issue_half ? line[s][i + 16] : line[s][i];
      end
    end
    upper_first = half_window[0];
    upper_second = half_window[0];
    lower_first = half_window[0];
    lower_second = half_window[0];
    for (int s = 1; s < Slots; s++) begin
      if (upper_slot == 4'(s)) begin
        upper_first = half_window[s];
      end
      if (upper_next_slot == 4'(s)) begin
        upper_second = half_window[s];
      end
      if (lower_slot == 4'(s)) begin
        lower_first = half_window[s];
      end
      if (lower_next_slot == 4'(s)) begin
        lower_second = half_window[s];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_top[l] = lane_lower[l] ? lower_first : upper_first;
      lane_bottom[l] = lane_lower[l] ? lower_second : upper_second;
    end
  end

  // target word, read as the lane cycle issues and held for the difference stage
  always_ff @(posedge clk) begin
    if (rst) begin
      tgt_re <= 1'b0;
      target_pending <= 1'b0;
    end else begin
      tgt_re <= issue_go;
      target_pending <= tgt_re;
    end
    if (issue_go) begin
      tgt_raddr <= two_halves ? {issue_row, issue_half} : {1'b0, issue_row};
    end
  end

  clock_gate u_gate_target (
    .clk(clk),
    .enable(target_pending),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    for (int i = 0; i < 16; i++) begin
      target_word[i] <= tgt_rd[16 * i +: 11];
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cand_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .take(issue_go),
      .open(issue_first),
      .narrow(narrow),
      .offset(lane_offset[l]),
      .phase_x(lane_phase_x[l]),
      .phase_y(lane_phase_y[l]),
      .top_row(lane_top[l]),
      .bottom_row(lane_bottom[l]),
      .target(target_word),
      .sad(pass_sad[l])
    );
  end

  // pass results
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_cycle <= 1'b0;
      end_pipe <= '0;
      pass_valid <= 1'b0;
      pass_num <= 2'd0;
      pass_ok <= '0;
      step_done <= 1'b0;
      skip_valid <= 1'b0;
    end else begin
      lane_cycle <= issue_go;
      end_pipe <= {end_pipe[LaneDepth-2:0], issue_go && issue_pass_end};
      pass_valid <= end_pipe[LaneDepth-1] || skip_valid;
      // passes after the last one with a candidate inside are not run, because their
      // lane cycles would follow the last window read. they are still reported, one a
      // cycle behind it, to keep the pass order
      if (skip_valid) begin
        pass_num <= skip_pass;
        pass_ok <= '0;
        step_done <= skip_pass == 2'(Passes - 1);
        skip_valid <= skip_pass != 2'(Passes - 1);
        skip_pass <= skip_pass + 2'd1;
      end else begin
        step_done <= end_pipe[LaneDepth-1] && end_pass_pipe[LaneDepth-1] == 2'(Passes - 1);
        skip_valid <= end_pipe[LaneDepth-1] && end_pass_pipe[LaneDepth-1] == last_pass && last_pass != 2'(Passes - 1);
        skip_pass <= end_pass_pipe[LaneDepth-1] + 2'd1;
      end
      if (end_pipe[LaneDepth-1]) begin
        pass_num <= end_pass_pipe[LaneDepth-1];
        for (int l = 0; l < LANES; l++) begin
          pass_ok[l] <= 1'b0;
          for (int p = 0; p < Passes; p++) begin
            if (end_pass_pipe[LaneDepth-1] == 2'(p) && p * LANES + l < 8) begin
              pass_ok[l] <= candidate_inside[p * LANES + l];
            end
          end
        end
      end
    end
    end_pass_pipe[0] <= issue_pass;
    for (int i = 1; i < LaneDepth; i++) begin
      end_pass_pipe[i] <= end_pass_pipe[i - 1];
    end
  end

endmodule
