class me_job;
  int wcode;
  int hcode;
  int prec;
  int qp;
  bit wlast;
  int bx;
  int by;
  int tag;
  int mv[2][2];
  int mvp[2][2];
  byte unsigned current[32][32];

  // beat with job_last set (-2 for the final beat, -1 for none)
  int last_flag_beat;

  bit expect_given;
  logic [63:0] expect_beat0;
  logic [63:0] expect_beat1;
  bit every_candidate_inside;
  real header_ns;
  bit has_alternative;
  logic [63:0] alternative_beat0;
  logic [63:0] alternative_beat1;

  function new();
    last_flag_beat = -2;
    expect_given = 0;
    has_alternative = 0;
  endfunction

  function int width();
    return 8 << ((wcode > 2) ? 2 : wcode);
  endfunction

  function int height();
    return 8 << ((hcode > 2) ? 2 : hcode);
  endfunction

  function int step_index();
    return (prec > 4) ? 4 : prec;
  endfunction

  function int beat_count();
    return 2 + width() * height() / 16;
  endfunction

  function bit last_flag(int n);
    if (last_flag_beat == -2)
      return n == beat_count() - 1;
    return n == last_flag_beat;
  endfunction

  function logic [127:0] beat(int n);
    logic [127:0] data;
    int w;
    int sample;
    data = '0;
    if (n == 0) begin
      data[1:0] = 2'(wcode);
      data[3:2] = 2'(hcode);
      data[6:4] = 3'(prec);
      data[12:7] = 6'(qp);
      data[13] = wlast;
      data[22:16] = 7'(bx);
      data[29:24] = 6'(by);
      data[39:32] = 8'(tag);
      data[79:64] = 16'(mv[0][0]);
      data[95:80] = 16'(mv[0][1]);
      data[111:96] = 16'(mv[1][0]);
      data[127:112] = 16'(mv[1][1]);
    end else if (n == 1) begin
      data[15:0] = 16'(mvp[0][0]);
      data[31:16] = 16'(mvp[0][1]);
      data[47:32] = 16'(mvp[1][0]);
      data[63:48] = 16'(mvp[1][1]);
    end else begin
      w = width();
      for (int k = 0; k < 16; k++) begin
        sample = (n - 2) * 16 + k;
        data[8*k +: 8] = current[sample / w][sample % w];
      end
    end
    return data;
  endfunction

  function void set_beat(int n, logic [127:0] data);
    int w;
    int sample;
    if (n == 0) begin
      wcode = int'(data[1:0]);
      hcode = int'(data[3:2]);
      prec = int'(data[6:4]);
      qp = int'(data[12:7]);
      wlast = data[13];
      bx = int'(data[22:16]);
      by = int'(data[29:24]);
      tag = int'(data[39:32]);
      mv[0][0] = int'($signed(data[79:64]));
      mv[0][1] = int'($signed(data[95:80]));
      mv[1][0] = int'($signed(data[111:96]));
      mv[1][1] = int'($signed(data[127:112]));
    end else if (n == 1) begin
      mvp[0][0] = int'($signed(data[15:0]));
      mvp[0][1] = int'($signed(data[31:16]));
      mvp[1][0] = int'($signed(data[47:32]));
      mvp[1][1] = int'($signed(data[63:48]));
    end else begin
      w = width();
      for (int k = 0; k < 16; k++) begin
        sample = (n - 2) * 16 + k;
        current[sample / w][sample % w] = data[8*k +: 8];
      end
    end
  endfunction
endclass
