module target_builder (
  input  logic clk, input logic rst,
  input  logic        scan_en,
  input  logic        build_start, build_list,
  input  logic [10:0] build_qx, input logic [9:0] build_qy,
  input  logic [1:0]  build_wcode, build_hcode,
  input  logic        build_slot, build_center,
  input  logic [10:0] center_qx, input logic [9:0] center_qy,
  output logic        build_done,
  output logic [19:0] center_sad,
  output logic        bld_win_read,
  output logic [7:0]        bld_ce,
  output logic [7:0][5:0]   bld_addr,
  input  logic [7:0][255:0] win_rd,
  output logic [1:0]        cur_ce,
  output logic [6:0]        cur_addr,
  input  logic [1:0][63:0]  cur_rd,
  output logic        tgt_we,
  output logic [5:0]  tgt_waddr,
  output logic [255:0] tgt_wd
);

  // Path 0 reads list 0 and path 1 reads list 1. The fixed list takes the
  // build position, and list 1 also takes the initial centre in the first
  // iteration, which always fixes list 0.
  localparam int PATHS = 2;

  function automatic logic [9:0] blend_row(input logic [7:0] near, input logic [7:0] far, input logic [1:0] phase);
    logic [8:0] both;
    logic [9:0] odd;
    both = 9'(near) + 9'(far);
    odd  = 10'(both) + {1'b0, phase[1] ? far : near, 1'b0};
    case (phase)
      2'd0:    return {near, 2'b00};
      2'd2:    return {both, 1'b0};
      default: return odd;
    endcase
  endfunction

  function automatic logic [7:0] blend_column(input logic [9:0] near, input logic [9:0] far, input logic [1:0] phase);
    logic [10:0] both;
    logic [11:0] odd;
    logic [11:0] sum;
    both = 11'(near) + 11'(far);
    odd  = 12'(both) + {1'b0, phase[1] ? far : near, 1'b0};
    case (phase)
      2'd0:    sum = {near, 2'b00};
      2'd2:    sum = {both, 1'b0};
      default: sum = odd;
    endcase
    sum = sum + 12'd8;
    return sum[11:4];
  endfunction

  // trimmed log shifter
  function automatic logic [32:0][7:0] align_row(input logic [63:0][7:0] pair, input logic [4:0] offset);
    logic [47:0][7:0] by16;
    logic [39:0][7:0] by8;
    logic [35:0][7:0] by4;
    logic [33:0][7:0] by2;
    logic [32:0][7:0] by1;
    for (int sample = 0; sample < 48; sample++)
      by16[sample] = offset[4] ? pair[sample + 16] : pair[sample];
    for (int sample = 0; sample < 40; sample++)
      by8[sample] = offset[3] ? by16[sample + 8] : by16[sample];
    for (int sample = 0; sample < 36; sample++)
      by4[sample] = offset[2] ? by8[sample + 4] : by8[sample];
    for (int sample = 0; sample < 34; sample++)
      by2[sample] = offset[1] ? by4[sample + 2] : by4[sample];
    for (int sample = 0; sample < 33; sample++)
      by1[sample] = offset[0] ? by2[sample + 1] : by2[sample];
    return by1;
  endfunction

  // build command
  logic       fixed_list;
  logic [1:0] width_code;
  logic [1:0] height_code;
  logic       slot;
  logic       with_center;
  logic [1:0] path_on;
  logic [6:0] column [PATHS];
  logic [1:0] phase_x [PATHS];
  logic [5:0] row [PATHS];
  logic [1:0] phase_y [PATHS];
  logic       command_clk;

  clock_gate u_gate_command (
    .clk(clk),
    .enable(build_start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    fixed_list  <= build_list;
    width_code  <= build_wcode;
    height_code <= build_hcode;
    slot        <= build_slot;
    with_center <= build_center;
    path_on[1]  <= build_list || build_center;
    path_on[0]  <= !build_list;
    for (int path = 0; path < PATHS; path++) begin
      logic [8:0] position_x;
      logic [7:0] position_y;
      position_x     = (build_list == 1'(path)) ? build_qx[8:0] : center_qx[8:0];
      position_y     = (build_list == 1'(path)) ? build_qy[7:0] : center_qy[7:0];
      column[path]  <= position_x[8:2];
      phase_x[path] <= position_x[1:0];
      row[path]     <= position_y[7:2];
      phase_y[path] <= position_y[1:0];
    end
  end

  // block size in groups of eight samples
  logic [2:0] groups;
  logic [5:0] width;
  logic [7:0] total_groups;
  logic [1:0] group_mask;

  assign groups       = 3'd1 << width_code;
  assign width        = 6'd8 << width_code;
  assign total_groups = 8'd8 << (3'(height_code) + 3'(width_code));
  assign group_mask   = 2'(groups - 3'd1);

  // build timer
  logic       busy;
  logic [7:0] cycle;
  logic       finish;
  logic       timer_clk;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (build_start)
      busy <= 1'b1;
    else if (busy && finish)
      busy <= 1'b0;
  end

  clock_gate u_gate_timer (
    .clk(clk),
    .enable(rst || build_start || busy),
    .test_enable(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst)
      cycle <= '0;
    else if (build_start)
      cycle <= '0;
    else
      cycle <= cycle + 8'd1;
  end

  // Row k is read in cycle k * groups + 1 and its second segment a cycle
  // later, so an 8-wide build reads two banks in one cycle.
  logic [5:0] fetch_row;
  logic       fetch;

  assign fetch_row = 6'(cycle >> width_code);
  assign fetch     = busy && ((cycle[1:0] & group_mask) == 2'd0) && ((cycle >> width_code) <= (8'd8 << height_code));

  logic [PATHS-1:0] first_read;
  logic [1:0]       first_bank [PATHS];
  logic [5:0]       first_word [PATHS];
  logic [PATHS-1:0] second_needed;

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      logic [5:0] window_row;
      window_row          = row[path] + fetch_row;
      first_read[path]    = fetch && path_on[path];
      first_bank[path]    = window_row[1:0];
      first_word[path]    = {window_row[5:2], column[path][6:5]};
      second_needed[path] = (6'(column[path][4:0]) + width) > 6'd31;
    end
  end

  logic [PATHS-1:0] second_read;
  logic [1:0]       second_bank [PATHS];
  logic [5:0]       second_word [PATHS];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_read <= '0;
    end else begin
      for (int path = 0; path < PATHS; path++)
        second_read[path] <= first_read[path] && second_needed[path];
    end
    for (int path = 0; path < PATHS; path++) begin
      second_bank[path] <= first_bank[path];
      second_word[path] <= first_word[path] + 6'd1;
    end
  end

  logic [7:0] read_enable;
  logic [5:0] read_word [8];

  always_comb begin
    read_enable = '0;
    for (int bank = 0; bank < 8; bank++)
      read_word[bank] = '0;
    for (int path = 0; path < PATHS; path++) begin
      if (first_read[path]) begin
        read_enable[{1'(path), first_bank[path]}] = 1'b1;
        read_word[{1'(path), first_bank[path]}]   = first_word[path];
      end
      if (second_read[path]) begin
        read_enable[{1'(path), second_bank[path]}] = 1'b1;
        read_word[{1'(path), second_bank[path]}]   = second_word[path];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bld_ce       <= '0;
      bld_addr     <= '0;
      bld_win_read <= 1'b0;
    end else begin
      bld_ce       <= read_enable;
      bld_win_read <= |read_enable;
      for (int bank = 0; bank < 8; bank++)
        if (read_enable[bank])
          bld_addr[bank] <= read_word[bank];
    end
  end

  // read data tracking
  logic [PATHS-1:0] arrive_first [3];
  logic [1:0]       arrive_bank [PATHS][3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 3; stage++)
        arrive_first[stage] <= '0;
    end else begin
      arrive_first[0] <= first_read;
      arrive_first[1] <= arrive_first[0];
      arrive_first[2] <= arrive_first[1];
    end
    for (int path = 0; path < PATHS; path++) begin
      arrive_bank[path][0] <= first_bank[path];
      arrive_bank[path][1] <= arrive_bank[path][0];
      arrive_bank[path][2] <= arrive_bank[path][1];
    end
  end

  // Segments of blocks 16 and 32 wide arrive one a cycle and share one bank
  // select. An 8-wide block takes both segments in the same cycle, but
  // needs only the first eight samples of the second.
  logic [255:0] arriving [PATHS];
  logic [63:0]  arriving_narrow [PATHS];
  logic [255:0] second_segment [PATHS];

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      arriving[path]        = win_rd[{1'(path), arrive_first[1][path] ? arrive_bank[path][1] : arrive_bank[path][2]}];
      arriving_narrow[path] = win_rd[{1'(path), arrive_bank[path][2]}][63:0];
      second_segment[path]  = {arriving[path][255:64], (width_code == 2'd0) ? arriving_narrow[path] : arriving[path][63:0]};
    end
  end

  // aligned row: 33 samples from the block's column
  logic [255:0]     first_segment [PATHS];
  logic [32:0][7:0] lower [PATHS];

  // Each path's registers are declared in its own generate block, since
  // they take different gated clocks: an unpacked array whose elements are
  // clocked apart is read as a memory with clashing write clocks.
  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic             first_segment_clk;
    logic             lower_clk;
    logic [255:0]     first_segment_q;
    logic [32:0][7:0] lower_q;

    clock_gate u_gate_first_segment (
      .clk(clk),
      .enable(arrive_first[1][path]),
      .test_enable(scan_en),
      .gated_clk(first_segment_clk)
    );

    clock_gate u_gate_lower (
      .clk(clk),
      .enable(arrive_first[2][path]),
      .test_enable(scan_en),
      .gated_clk(lower_clk)
    );

    always_ff @(posedge first_segment_clk)
      first_segment_q <= arriving[path];

    // The second segment is aligned straight from the macro output to
    // save a 512-bit holding register.
    always_ff @(posedge lower_clk)
      lower_q <= align_row({second_segment[path], first_segment_q}, column[path][4:0]);

    assign first_segment[path] = first_segment_q;
    assign lower[path]         = lower_q;
  end

  // Horizontal results are kept per column group, so the next block row
  // takes them as its upper row and each row is interpolated once.
  logic [1:0]       row_group;
  logic [1:0]       column_group;
  logic [7:0][9:0]  row_blend [PATHS];
  logic [7:0][9:0]  upper_blend [PATHS][4];

  assign row_group = cycle[1:0] & group_mask;

  always_ff @(posedge clk) begin
    column_group <= row_group;
    for (int path = 0; path < PATHS; path++)
      for (int sample = 0; sample < 8; sample++)
        row_blend[path][sample] <= blend_row(lower[path][8 * row_group + sample], lower[path][8 * row_group + sample + 1], phase_x[path]);
  end

  // upper rows
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic             upper_blend_clk;
    logic [7:0][9:0]  upper_blend_q [PATHS];

    clock_gate u_gate_upper_blend (
      .clk(clk),
      .enable(busy && column_group == 2'(group)),
      .test_enable(scan_en),
      .gated_clk(upper_blend_clk)
    );

    always_ff @(posedge upper_blend_clk)
      for (int path = 0; path < PATHS; path++)
        upper_blend_q[path] <= row_blend[path];

    for (genvar path = 0; path < PATHS; path++) begin : g_path
      assign upper_blend[path][group] = upper_blend_q[path];
    end
  end

  // vertical interpolation
  logic [7:0] prediction [PATHS][8];

  always_ff @(posedge clk) begin
    for (int path = 0; path < PATHS; path++)
      for (int sample = 0; sample < 8; sample++)
        prediction[path][sample] <= blend_column(upper_blend[path][column_group][sample], row_blend[path][sample], phase_y[path]);
  end

  // group issue
  logic       issue;
  logic [7:0] issue_group;

  assign issue_group = cycle - 8'(groups) - 8'd3;
  assign issue       = busy && (cycle >= 8'(groups) + 8'd3) && (issue_group < total_groups);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_ce   <= '0;
      cur_addr <= '0;
    end else begin
      cur_ce   <= issue ? (slot ? 2'b10 : 2'b01) : 2'b00;
      cur_addr <= issue ? issue_group[6:0] : cur_addr;
    end
  end

  // group pipeline tags
  logic [5:0] valid_tag;
  logic [5:0] last_tag;
  logic [6:0] group_tag [4];

  always_ff @(posedge clk) begin
    if (rst || build_start) begin
      valid_tag <= '0;
      last_tag  <= '0;
    end else begin
      valid_tag <= {valid_tag[4:0], issue};
      last_tag  <= {last_tag[4:0], issue && (issue_group == total_groups - 8'd1)};
    end
    group_tag[0] <= issue_group[6:0];
    group_tag[1] <= group_tag[0];
    group_tag[2] <= group_tag[1];
    group_tag[3] <= group_tag[2];
  end

  // current samples
  logic [7:0] current [8];

  always_ff @(posedge clk)
    for (int sample = 0; sample < 8; sample++)
      current[sample] <= cur_rd[slot][8 * sample +: 8];

  // target samples, T = 2C - P
  logic [15:0] target [8];

  always_comb begin
    for (int sample = 0; sample < 8; sample++)
      target[sample] = {7'd0, current[sample], 1'b0} - {8'd0, prediction[fixed_list][sample]};
  end

  // target words
  logic [127:0] low_half;
  logic [127:0] target_group;
  logic         target_word_clk;
  logic         low_half_clk;

  always_comb begin
    for (int sample = 0; sample < 8; sample++)
      target_group[16 * sample +: 16] = target[sample];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tgt_we    <= 1'b0;
      tgt_waddr <= '0;
    end else begin
      tgt_we <= 1'b0;
      if (valid_tag[2]) begin
        if (width_code == 2'd0) begin
          tgt_we    <= 1'b1;
          tgt_waddr <= group_tag[2][5:0];
        end else if (group_tag[2][0]) begin
          tgt_we    <= 1'b1;
          tgt_waddr <= group_tag[2][6:1];
        end
      end
    end
  end

  clock_gate u_gate_target_word (
    .clk(clk),
    .enable(valid_tag[2] && (width_code == 2'd0 || group_tag[2][0])),
    .test_enable(scan_en),
    .gated_clk(target_word_clk)
  );

  clock_gate u_gate_low_half (
    .clk(clk),
    .enable(valid_tag[2] && width_code != 2'd0 && !group_tag[2][0]),
    .test_enable(scan_en),
    .gated_clk(low_half_clk)
  );

  always_ff @(posedge target_word_clk) begin
    if (width_code == 2'd0)
      tgt_wd <= {128'd0, target_group};
    else
      tgt_wd <= {target_group, low_half};
  end

  always_ff @(posedge low_half_clk)
    low_half <= target_group;

  // initial SAD
  logic signed [10:0] center_difference [8];
  logic [9:0]         center_magnitude [8];
  logic [11:0]        center_partial [2];

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 8; sample++) begin
      center_difference[sample] <= 11'(target[sample]) - {3'd0, prediction[1][sample]};
      center_magnitude[sample]  <= center_difference[sample][10] ? 10'(-center_difference[sample])
                                                                 : center_difference[sample][9:0];
    end
    for (int half = 0; half < 2; half++)
      center_partial[half] <= 12'(center_magnitude[4 * half]) + 12'(center_magnitude[4 * half + 1])
                            + 12'(center_magnitude[4 * half + 2]) + 12'(center_magnitude[4 * half + 3]);
  end

  logic center_sad_clk;

  clock_gate u_gate_center_sad (
    .clk(clk),
    .enable(build_start || valid_tag[5]),
    .test_enable(scan_en),
    .gated_clk(center_sad_clk)
  );

  always_ff @(posedge center_sad_clk) begin
    if (build_start)
      center_sad <= '0;
    else
      center_sad <= center_sad + 20'(center_partial[0]) + 20'(center_partial[1]);
  end

  // done after the last write or sum
  assign finish = with_center ? last_tag[5] : last_tag[3];

  always_ff @(posedge clk) begin
    if (rst)
      build_done <= 1'b0;
    else
      build_done <= busy && finish;
  end

endmodule
