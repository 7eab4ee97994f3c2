class me_ref_model;
  byte unsigned windows[4][2][64][128];
  int active;
  int lambda_table[64];

  function logic [255:0] window_beat(int source, int address);
    logic [255:0] data;
    int list;
    int row;
    int segment;
    list = address >> 8;
    row = (address >> 2) & 63;
    segment = address & 3;
    for (int k = 0; k < 32; k++)
      data[8*k +: 8] = windows[source][list][row][32*segment + k];
    return data;
  endfunction

  function void make_smooth_window(int index, int shift_x, int shift_y, int noise);
    int coarse[12][20];
    int x;
    int y;
    int cx;
    int cy;
    int fx;
    int fy;
    int top;
    int bottom;
    int value;
    for (int i = 0; i < 12; i++)
      for (int j = 0; j < 20; j++)
        coarse[i][j] = $urandom_range(255);
    for (int list = 0; list < 2; list++)
      for (int row = 0; row < 64; row++)
        for (int column = 0; column < 128; column++) begin
          x = column + ((list == 1) ? shift_x : 0) + 4;
          y = row + ((list == 1) ? shift_y : 0) + 4;
          cx = x / 8;
          cy = y / 8;
          fx = x % 8;
          fy = y % 8;
          top = coarse[cy][cx] * (8 - fx) + coarse[cy][cx + 1] * fx;
          bottom = coarse[cy + 1][cx] * (8 - fx) + coarse[cy + 1][cx + 1] * fx;
          value = (top * (8 - fy) + bottom * fy) / 64;
          if (noise > 0)
            value += int'($urandom_range(2 * noise)) - noise;
          windows[index][list][row][column] = byte'((value < 0) ? 0 : (value > 255) ? 255 : value);
        end
  endfunction

  function bit within_window(int qx, int qy, int w, int h);
    int ix;
    int iy;
    ix = qx >>> 2;
    iy = qy >>> 2;
    return ix >= 0 && ix + w <= 127 && iy >= 0 && iy + h <= 63;
  endfunction

  function int predict(int list, int qx, int qy, int r, int c);
    int ix;
    int iy;
    int fx;
    int fy;
    int h0;
    int h1;
    ix = qx >>> 2;
    iy = qy >>> 2;
    fx = qx & 3;
    fy = qy & 3;
    h0 = (4 - fx) * int'(windows[active][list][iy + r][ix + c]) + fx * int'(windows[active][list][iy + r][ix + c + 1]);
    h1 = (4 - fx) * int'(windows[active][list][iy + r + 1][ix + c]) + fx * int'(windows[active][list][iy + r + 1][ix + c + 1]);
    return ((4 - fy) * h0 + fy * h1 + 8) >>> 4;
  endfunction

  function int bin_count(int difference);
    int magnitude;
    int log2;
    magnitude = (difference < 0) ? -difference : difference;
    if (magnitude == 0)
      return 1;
    if (magnitude == 1)
      return 3;
    if (magnitude == 2)
      return 4;
    log2 = 0;
    while ((magnitude - 2) >> (log2 + 1) != 0)
      log2++;
    return 4 + 2 * log2 + 1;
  endfunction

  function int rate(int v0x, int v0y, int v1x, int v1y, me_job job, int lambda);
    int bits;
    int k;
    k = job.step_index();
    bits = bin_count((v0x - job.mvp[0][0]) >>> k) + bin_count((v0y - job.mvp[0][1]) >>> k)
         + bin_count((v1x - job.mvp[1][0]) >>> k) + bin_count((v1y - job.mvp[1][1]) >>> k);
    return int'((longint'(lambda) * longint'(bits)) >>> 4);
  endfunction

  function void refine(me_job job);
    int w;
    int h;
    int step;
    int lambda;
    int vector[2][2];
    int target[32][32];
    int cost;
    int best_cost;
    int best_x;
    int best_y;
    bit found;
    bit kept;
    bit kept_before;
    bit converged;
    int iterations;
    int searched;
    int fixed;
    int candidate_x;
    int candidate_y;
    int qx;
    int qy;
    int total;
    int difference;
    int pair[2][2];
    int dx[8];
    int dy[8];

    dx = '{-1, 0, 1, -1, 1, -1, 0, 1};
    dy = '{-1, -1, -1, 0, 0, 1, 1, 1};
    w = job.width();
    h = job.height();
    step = 1 << job.step_index();
    lambda = lambda_table[job.qp] & 16'hFFFF;
    vector = job.mv;
    job.every_candidate_inside = 1;

    // initial pair
    if (!within_window(4 * job.bx + vector[0][0], 4 * job.by + vector[0][1], w, h)
        || !within_window(4 * job.bx + vector[1][0], 4 * job.by + vector[1][1], w, h)) begin
      set_result(job, vector, 24'hFFFFFF, 0, 0, 1);
      return;
    end
    total = 0;
    for (int r = 0; r < h; r++)
      for (int c = 0; c < w; c++) begin
        difference = 2 * int'(job.current[r][c])
                   - predict(0, 4 * job.bx + vector[0][0], 4 * job.by + vector[0][1], r, c)
                   - predict(1, 4 * job.bx + vector[1][0], 4 * job.by + vector[1][1], r, c);
        total += (difference < 0) ? -difference : difference;
      end
    cost = total + rate(vector[0][0], vector[0][1], vector[1][0], vector[1][1], job, lambda);

    kept_before = 0;
    converged = 0;
    iterations = 0;
    for (int iteration = 1; iteration <= 4; iteration++) begin
      iterations = iteration;
      searched = iteration % 2;
      fixed = 1 - searched;

      // target from the fixed list
      for (int r = 0; r < h; r++)
        for (int c = 0; c < w; c++)
          target[r][c] = 2 * int'(job.current[r][c])
                       - predict(fixed, 4 * job.bx + vector[fixed][0], 4 * job.by + vector[fixed][1], r, c);

      // eight neighbours
      found = 0;
      best_cost = 0;
      best_x = 0;
      best_y = 0;
      for (int n = 0; n < 8; n++) begin
        candidate_x = vector[searched][0] + dx[n] * step;
        candidate_y = vector[searched][1] + dy[n] * step;
        qx = 4 * job.bx + candidate_x;
        qy = 4 * job.by + candidate_y;
        if (!within_window(qx, qy, w, h)) begin
          job.every_candidate_inside = 0;
          continue;
        end
        total = 0;
        for (int r = 0; r < h; r++)
          for (int c = 0; c < w; c++) begin
            difference = target[r][c] - predict(searched, qx, qy, r, c);
            total += (difference < 0) ? -difference : difference;
          end
        pair = vector;
        pair[searched][0] = candidate_x;
        pair[searched][1] = candidate_y;
        total += rate(pair[0][0], pair[0][1], pair[1][0], pair[1][1], job, lambda);
        if (!found || total < best_cost) begin
          found = 1;
          best_cost = total;
          best_x = candidate_x;
          best_y = candidate_y;
        end
      end

      kept = !found || best_cost >= cost;
      if (!kept) begin
        vector[searched][0] = best_x;
        vector[searched][1] = best_y;
        cost = best_cost;
      end
      if (kept && kept_before) begin
        converged = 1;
        break;
      end
      kept_before = kept;
    end
    set_result(job, vector, cost, iterations, converged, 0);
  endfunction

  function void set_result(me_job job, int vector[2][2], int cost, int iterations, bit converged,
                           bit outside);
    job.expect_beat0 = {16'(vector[1][1]), 16'(vector[1][0]), 16'(vector[0][1]), 16'(vector[0][0])};
    job.expect_beat1 = '0;
    job.expect_beat1[23:0] = 24'(cost);
    job.expect_beat1[31:24] = 8'(job.tag);
    job.expect_beat1[34:32] = 3'(iterations);
    job.expect_beat1[35] = converged;
    job.expect_beat1[36] = outside;
  endfunction
endclass
