module job_intake (
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_last,
  input  logic         quiesce,
  input  logic [127:0] job_data,
  input  logic         win_loaded,
  input  logic         lambda_loaded,
  input  logic         win_release,
  output logic         job_avail,
  input  logic         job_take,
  output logic         job_slot,
  output logic [1:0]   job_wcode,
  output logic [1:0]   job_hcode,
  output logic [2:0]   job_prec,
  output logic [5:0]   job_qp,
  output logic         job_wlast,
  output logic [7:0]   job_tag,
  output logic [6:0]   job_bx,
  output logic [5:0]   job_by,
  output logic [15:0]  job_mv0x,
  output logic [15:0]  job_mv0y,
  output logic [15:0]  job_mv1x,
  output logic [15:0]  job_mv1y,
  input  logic         slot_release,
  input  logic         slot_release_id,
  output logic         intake_idle,
  output logic         job_error,
  input  logic         job_error_clear,
  output logic [1:0]   cur_we,
  output logic [6:0]   cur_waddr,
  output logic [63:0]  cur_wd,
  output logic         prm_req,
  output logic         prm_we,
  output logic [7:0]   prm_addr,
  output logic [63:0]  prm_wd,
  input  logic         prm_gnt
);

  localparam logic [1:0] KindHead = 2'd0;
  localparam logic [1:0] KindPredictor = 2'd1;
  localparam logic [1:0] KindSample = 2'd2;
  localparam logic [1:0] KindFinal = 2'd3;

  localparam int BeatWidth = 130;

  logic                 port_valid;
  logic                 port_taken;
  logic                 port_last;
  logic [127:0]         port_data;
  logic                 beat_in;

  logic [1:0]           frame_state;
  logic [1:0]           frame_state_next;
  logic [6:0]           frame_left;
  logic [6:0]           frame_left_next;
  logic [1:0]           port_kind;
  logic [1:0]           port_wcode;
  logic [1:0]           port_hcode;
  logic [6:0]           port_samples;
  logic                 port_slot;
  logic                 port_slot_next;
  logic [1:0]           slot_busy;
  logic [1:0]           slot_busy_next;
  logic                 wlast_taken;
  logic                 wlast_taken_next;
  logic                 head_possible;
  logic                 head_allowed;
  logic                 ready_next;

  logic [1:0]           entry_valid;
  logic [BeatWidth-1:0] entry_beat [2];
  logic [BeatWidth-1:0] port_beat;
  logic [1:0]           valid_next;
  logic                 load_low_shift;
  logic                 load_low_port;
  logic                 load_high_port;

  logic                 head_valid;
  logic [BeatWidth-1:0] head_beat;
  logic [1:0]           head_kind;
  logic [127:0]         head_data;
  logic                 head_open;
  logic                 pop;

  logic                 parse_slot;
  logic                 second_half;
  logic                 second_final;
  logic [63:0]          high_word;
  logic [5:0]           sample_index;
  logic                 final_write;

  logic                 pend_valid;
  logic                 pend_loaded;
  logic                 pend_slot;
  logic [1:0]           pend_wcode;
  logic [1:0]           pend_hcode;
  logic [2:0]           pend_prec;
  logic [5:0]           pend_qp;
  logic                 pend_wlast;
  logic [7:0]           pend_tag;
  logic [6:0]           pend_bx;
  logic [5:0]           pend_by;
  logic [15:0]          pend_mv0x;
  logic [15:0]          pend_mv0y;
  logic [15:0]          pend_mv1x;
  logic [15:0]          pend_mv1y;
  logic                 pend_move;
  logic                 descriptor_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (rst_port) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= job_valid;
      port_taken <= job_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_last <= job_last;
    port_data <= job_data;
  end

  assign beat_in = port_valid & port_taken;

  // framing by the header's beat count
  assign port_wcode = (port_data[1:0] == 2'd3) ? 2'd2 : port_data[1:0];
  assign port_hcode = (port_data[3:2] == 2'd3) ? 2'd2 : port_data[3:2];
  assign port_samples = 7'd4 << ({1'b0, port_wcode} + {1'b0, port_hcode});

  always_comb begin
    port_kind = KindHead;
    if (frame_state == KindPredictor)
      port_kind = KindPredictor;
    else if (frame_state == KindSample)
      port_kind = (frame_left == 7'd1) ? KindFinal : KindSample;
  end

  always_comb begin
    frame_state_next = frame_state;
    frame_left_next = frame_left;
    if (beat_in) begin
      case (port_kind)
        KindHead: begin
          frame_state_next = KindPredictor;
          frame_left_next = port_samples;
        end
        KindPredictor: begin
          frame_state_next = KindSample;
        end
        KindSample: begin
          frame_left_next = frame_left - 7'd1;
        end
        KindFinal: begin
          frame_state_next = KindHead;
          frame_left_next = 7'd0;
        end
      endcase
    end
  end

  // job slots, allocated in order as headers arrive
  assign port_slot_next = port_slot ^ (beat_in & (port_kind == KindHead));

  always_comb begin
    slot_busy_next = slot_busy;
    if (slot_release)
      slot_busy_next[slot_release_id] = 1'b0;
    if (beat_in & (port_kind == KindHead))
      slot_busy_next[port_slot] = 1'b1;
  end

  assign wlast_taken_next = (wlast_taken & ~win_release)
                          | (beat_in & (port_kind == KindHead) & port_data[13]);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= KindHead;
      frame_left <= 7'd0;
      port_slot <= 1'b0;
      slot_busy <= 2'b00;
      wlast_taken <= 1'b0;
      job_error <= 1'b0;
    end else begin
      frame_state <= frame_state_next;
      frame_left <= frame_left_next;
      port_slot <= port_slot_next;
      slot_busy <= slot_busy_next;
      wlast_taken <= wlast_taken_next;
      job_error <= (job_error & ~job_error_clear)
                 | (beat_in & (port_last ^ (port_kind == KindFinal)));
    end
  end

  // ready
  // The beat on its way while ready is high may be the final one of a job,
  // so the header conditions apply from that cycle on.
  assign head_possible = (frame_state_next == KindHead)
                       | ((frame_state_next == KindSample) & (frame_left_next == 7'd1) & job_ready);
  assign head_allowed = win_loaded
                      & ~win_release
                      & ~wlast_taken_next
                      & lambda_loaded
                      & ~slot_busy_next[port_slot_next];
  assign ready_next = ~valid_next[1]
                    & ~(valid_next[0] & job_ready)
                    & (~head_possible | head_allowed);

  always_ff @(posedge clk) begin
    if (rst_port)
      job_ready <= 1'b0;
    else
      job_ready <= ready_next & ~quiesce;
  end

  // skid buffer
  assign port_beat = {port_kind, port_data};
  assign head_valid = entry_valid[0] | beat_in;
  assign head_beat = entry_valid[0] ? entry_beat[0] : port_beat;
  assign head_kind = head_beat[129:128];
  assign head_data = head_beat[127:0];

  always_comb begin
    head_open = ~second_half;
    if (head_kind == KindHead)
      head_open = ~pend_valid;
    else if (head_kind == KindPredictor)
      head_open = ~prm_req;
  end

  assign pop = head_valid & head_open;

  always_comb begin
    valid_next = entry_valid;
    load_low_shift = 1'b0;
    load_low_port = 1'b0;
    load_high_port = 1'b0;
    if (pop) begin
      valid_next[0] = entry_valid[1] | (entry_valid[0] & beat_in);
      valid_next[1] = entry_valid[1] & beat_in;
      load_low_shift = entry_valid[1];
      load_low_port = ~entry_valid[1];
      load_high_port = entry_valid[1];
    end else if (beat_in) begin
      valid_next[0] = 1'b1;
      valid_next[1] = entry_valid[0];
      load_low_port = ~entry_valid[0];
      load_high_port = entry_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      entry_valid <= 2'b00;
    else
      entry_valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    if (load_low_shift)
      entry_beat[0] <= entry_beat[1];
    else if (load_low_port)
      entry_beat[0] <= port_beat;
    if (load_high_port)
      entry_beat[1] <= port_beat;
  end

  // header of the job being loaded
  always_ff @(posedge clk) begin
    if (pop & (head_kind == KindHead)) begin
      pend_slot <= parse_slot;
      pend_wcode <= (head_data[1:0] == 2'd3) ? 2'd2 : head_data[1:0];
      pend_hcode <= (head_data[3:2] == 2'd3) ? 2'd2 : head_data[3:2];
      pend_prec <= (head_data[6:4] > 3'd4) ? 3'd4 : head_data[6:4];
      pend_qp <= head_data[12:7];
      pend_wlast <= head_data[13];
      pend_bx <= head_data[22:16];
      pend_by <= head_data[29:24];
      pend_tag <= head_data[39:32];
      pend_mv0x <= head_data[79:64];
      pend_mv0y <= head_data[95:80];
      pend_mv1x <= head_data[111:96];
      pend_mv1y <= head_data[127:112];
    end
  end

  assign pend_move = pend_valid & pend_loaded & ~prm_req & (~job_avail | job_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_slot <= 1'b0;
      pend_valid <= 1'b0;
      pend_loaded <= 1'b0;
    end else begin
      if (pop & (head_kind == KindHead)) begin
        parse_slot <= ~parse_slot;
        pend_valid <= 1'b1;
        pend_loaded <= 1'b0;
      end else if (pend_move) begin
        pend_valid <= 1'b0;
      end
      if (final_write)
        pend_loaded <= 1'b1;
    end
  end

  // predictors into the parameter macro
  always_ff @(posedge clk) begin
    if (rst)
      prm_req <= 1'b0;
    else if (pop & (head_kind == KindPredictor))
      prm_req <= 1'b1;
    else if (prm_gnt)
      prm_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pop & (head_kind == KindPredictor)) begin
      prm_addr <= {7'b0100000, pend_slot};
      prm_wd <= head_data[63:0];
    end
  end

  assign prm_we = 1'b1;

  // current samples, one 64-bit word a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      second_half <= 1'b0;
      second_final <= 1'b0;
      final_write <= 1'b0;
      sample_index <= 6'd0;
      cur_we <= 2'b00;
    end else begin
      final_write <= second_half & second_final;
      if (pop & (head_kind == KindHead))
        sample_index <= 6'd0;
      else if (second_half)
        sample_index <= sample_index + 6'd1;
      if (second_half) begin
        second_half <= 1'b0;
        cur_we <= pend_slot ? 2'b10 : 2'b01;
      end else if (pop & head_kind[1]) begin
        second_half <= 1'b1;
        second_final <= (head_kind == KindFinal);
        cur_we <= pend_slot ? 2'b10 : 2'b01;
      end else begin
        cur_we <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      cur_waddr <= {sample_index, 1'b1};
      cur_wd <= high_word;
    end else if (pop & head_kind[1]) begin
      cur_waddr <= {sample_index, 1'b0};
      cur_wd <= head_data[63:0];
      high_word <= head_data[127:64];
    end
  end

  // descriptor offered to the controller
  always_ff @(posedge clk) begin
    if (rst)
      job_avail <= 1'b0;
    else if (pend_move)
      job_avail <= 1'b1;
    else if (job_take)
      job_avail <= 1'b0;
  end

  clock_gate u_gate_descriptor (
    .clk(clk),
    .enable(pend_move),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    job_slot <= pend_slot;
    job_wcode <= pend_wcode;
    job_hcode <= pend_hcode;
    job_prec <= pend_prec;
    job_qp <= pend_qp;
    job_wlast <= pend_wlast;
    job_tag <= pend_tag;
    job_bx <= pend_bx;
    job_by <= pend_by;
    job_mv0x <= pend_mv0x;
    job_mv0y <= pend_mv0y;
    job_mv1x <= pend_mv1x;
    job_mv1y <= pend_mv1y;
  end

  assign intake_idle = ~slot_busy[0] & ~slot_busy[1] & ~beat_in;

endmodule
