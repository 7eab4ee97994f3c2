module cfg_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_port,
  input  logic        rst_ring,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,
  input  logic        clk,
  input  logic        rst_core,
  input  logic        bist_active,
  input  logic        st_lambda_loaded,
  input  logic        st_win_loaded,
  input  logic        st_bist_running,
  input  logic        st_bist_done,
  input  logic        st_bist_fail,
  input  logic        st_core_reset,
  input  logic        st_job_error,
  output logic        job_error_clear,
  output logic        lambda_loaded,
  input  logic        lambda_clear,
  output logic        prm_req,
  output logic        prm_we,
  output logic [7:0]  prm_addr,
  output logic [63:0] prm_wd,
  input  logic        prm_gnt
);

  typedef enum logic [2:0] {
    HEADER,
    FORWARD_DATA,
    EXECUTE_DATA,
    CROSS_IDLE,
    CROSS_ACK,
    RESPONSE_HEADER,
    RESPONSE_DATA
  } node_state_t;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CLEAR = 10'h002;
  localparam logic [15:0] ID_VALUE = 16'h4D45;
  localparam int CLEAR_JOB_ERROR = 6;

  // ring port
  logic        in_valid_q;
  logic [15:0] in_data_q;
  logic        ready_seen;
  logic        in_beat;

  // skid buffer
  logic [1:0][15:0] skid_data;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  logic [15:0] head_data;
  logic        take;
  logic        push;
  logic        pop_skid;
  logic        room;
  logic        crossing;

  // frame execution
  node_state_t node_state;
  node_state_t node_state_next;
  logic        out_load;
  logic        emit;
  logic [15:0] emit_data;
  logic [1:0]  head_op;
  logic [3:0]  head_hop;
  logic        head_forward;
  logic        exec_write;
  logic [9:0]  exec_addr;
  logic [15:0] exec_data;
  logic        exec_lambda;
  logic        exec_cross;
  logic [6:0]  status_sync;
  logic [15:0] read_value;

  // ring to core handshake
  logic        req;
  logic        ack_sync;
  logic        cross_lambda;
  logic [5:0]  cross_qp;
  logic [15:0] cross_data;
  logic        cross_write_clk;

  // core half
  logic        core_busy;
  logic        perform;
  logic        req_sync;
  logic        ack;
  logic        req_dropped;
  logic        core_lambda;
  logic [5:0]  core_qp;
  logic [15:0] core_data;
  logic        core_write_clk;
  logic        written;
  logic [63:0] lambda_mask;

  // port registers take the pins with no logic in front
  always_ff @(posedge clk_ring) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring_port)
      ready_seen <= 1'b0;
    else
      ready_seen <= ring_in_ready;
  end

  assign in_beat = in_valid_q && ready_seen;

  // the buffer head is the oldest stored word, else the word in the port register
  assign head_valid = (skid_count != 2'd0) || in_beat;
  assign head_data = (skid_count != 2'd0) ? skid_data[0] : in_data_q;
  assign pop_skid = take && (skid_count != 2'd0);
  assign push = in_beat && !(take && skid_count == 2'd0);

  always_comb begin
    skid_count_next = skid_count;
    if (pop_skid)
      skid_count_next = skid_count_next - 2'd1;
    if (push)
      skid_count_next = skid_count_next + 2'd1;
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  always_ff @(posedge clk_ring) begin
    if (pop_skid)
      skid_data[0] <= skid_data[1];
    if (push && skid_count_next == 2'd1)
      skid_data[0] <= in_data_q;
    if (push && skid_count_next == 2'd2)
      skid_data[1] <= in_data_q;
  end

  // ready is decided a cycle ahead, so it allows for the word that the
  // current cycle may still deliver
  assign room = ({1'b0, skid_count_next} + {2'b00, ring_in_ready}) <= 3'd1;
  assign crossing = (node_state_next == CROSS_IDLE) || (node_state_next == CROSS_ACK);

  always_ff @(posedge clk_ring) begin
    if (rst_ring_port)
      ring_in_ready <= 1'b0;
    else
      ring_in_ready <= room && !crossing;
  end

  // header decode
  assign head_op = head_data[15:14];
  assign head_hop = head_data[13:10];
  assign head_forward = head_op[1] || (head_hop != 4'd0);
  assign exec_lambda = exec_addr[9:6] == 4'b0100;
  assign exec_cross = exec_write && (exec_lambda || exec_addr == ADDR_CLEAR);

  always_comb begin
    case (exec_addr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_STATUS: read_value = {9'd0, status_sync};
      default:     read_value = 16'd0;
    endcase
  end

  assign out_load = !ring_out_valid || ring_out_ready;

  // frame sequence
  always_comb begin
    node_state_next = node_state;
    take = 1'b0;
    emit = 1'b0;
    emit_data = head_data;
    case (node_state)
      HEADER: begin
        if (head_valid && head_forward) begin
          take = out_load;
          emit = out_load;
          emit_data = {head_op, head_op[1] ? head_hop : head_hop - 4'd1, head_data[9:0]};
          if (out_load)
            node_state_next = FORWARD_DATA;
        end else if (head_valid) begin
          take = 1'b1;
          node_state_next = EXECUTE_DATA;
        end
      end
      FORWARD_DATA: begin
        take = head_valid && out_load;
        emit = take;
        if (take)
          node_state_next = HEADER;
      end
      EXECUTE_DATA: begin
        take = head_valid;
        if (head_valid)
          node_state_next = exec_cross ? CROSS_IDLE : RESPONSE_HEADER;
      end
      CROSS_IDLE: begin
        if (!ack_sync)
          node_state_next = CROSS_ACK;
      end
      CROSS_ACK: begin
        if (ack_sync)
          node_state_next = RESPONSE_HEADER;
      end
      RESPONSE_HEADER: begin
        emit = out_load;
        emit_data = {OP_RESPONSE, 4'd0, exec_addr};
        if (out_load)
          node_state_next = RESPONSE_DATA;
      end
      RESPONSE_DATA: begin
        emit = out_load;
        emit_data = exec_write ? exec_data : read_value;
        if (out_load)
          node_state_next = HEADER;
      end
      default: node_state_next = HEADER;
    endcase
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring)
      node_state <= HEADER;
    else
      node_state <= node_state_next;
  end

  always_ff @(posedge clk_ring) begin
    if (node_state == HEADER && take && !head_forward) begin
      exec_write <= head_op == OP_WRITE;
      exec_addr <= head_data[9:0];
    end
    if (node_state == EXECUTE_DATA && take)
      exec_data <= head_data;
  end

  // output registers, held by ring_out_ready
  always_ff @(posedge clk_ring) begin
    if (rst_ring_port)
      ring_out_valid <= 1'b0;
    else if (out_load)
      ring_out_valid <= emit;
  end

  always_ff @(posedge clk_ring) begin
    if (out_load && emit)
      ring_out_data <= emit_data;
  end

  // request side of the handshake
  // the held registers have no reset, so a ring reset cannot change the
  // word that the core may be taking
  always_ff @(posedge clk_ring) begin
    if (rst_ring)
      req <= 1'b0;
    else if (node_state == CROSS_IDLE && !ack_sync)
      req <= 1'b1;
    else if (node_state == CROSS_ACK && ack_sync)
      req <= 1'b0;
  end

  clock_gate u_gate_cross_write (
    .clk         (clk_ring),
    .enable      (node_state == CROSS_IDLE && !ack_sync),
    .test_enable (scan_en),
    .gated_clk   (cross_write_clk)
  );

  always_ff @(posedge cross_write_clk) begin
    cross_lambda <= exec_lambda;
    cross_qp <= exec_addr[5:0];
    cross_data <= exec_data;
  end

  sync_cell u_sync_ack (
    .clk (clk_ring),
    .rst (rst_ring),
    .d   (ack),
    .q   (ack_sync)
  );

  // status into the ring domain
  sync_cell u_sync_lambda_loaded (.clk(clk_ring), .rst(rst_ring), .d(st_lambda_loaded), .q(status_sync[0]));
  sync_cell u_sync_win_loaded    (.clk(clk_ring), .rst(rst_ring), .d(st_win_loaded),    .q(status_sync[1]));
  sync_cell u_sync_bist_running  (.clk(clk_ring), .rst(rst_ring), .d(st_bist_running),  .q(status_sync[2]));
  sync_cell u_sync_bist_done     (.clk(clk_ring), .rst(rst_ring), .d(st_bist_done),     .q(status_sync[3]));
  sync_cell u_sync_bist_fail     (.clk(clk_ring), .rst(rst_ring), .d(st_bist_fail),     .q(status_sync[4]));
  sync_cell u_sync_core_reset    (.clk(clk_ring), .rst(rst_ring), .d(st_core_reset),    .q(status_sync[5]));
  sync_cell u_sync_job_error     (.clk(clk_ring), .rst(rst_ring), .d(st_job_error),     .q(status_sync[6]));

  // acknowledge side of the handshake
  // the request synchronizer ignores the core reset, because the acknowledge
  // below follows the request through a core reset
  sync_cell u_sync_req (
    .clk (clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  assign perform = core_busy && !bist_active && !rst_core;
  assign prm_req = perform && core_lambda;
  assign prm_we = 1'b1;
  assign prm_addr = {2'b00, core_qp};
  assign prm_wd = {48'd0, core_data};
  assign written = perform && (!core_lambda || prm_gnt);

  always_ff @(posedge clk) begin
    if (rst_core)
      core_busy <= 1'b0;
    else if (!core_busy && req_sync && !ack)
      core_busy <= 1'b1;
    else if (written)
      core_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!core_busy)
      req_dropped <= 1'b0;
    else if (!req_sync)
      req_dropped <= 1'b1;
  end

  // acknowledge is kept through a core reset while the request is high, so
  // a write that has taken effect is not done again. a request that fell
  // while its write waited came from a ring that was reset, so that write
  // completes without an acknowledge.
  always_ff @(posedge clk) begin
    if (!req_sync)
      ack <= 1'b0;
    else if (written && !req_dropped)
      ack <= 1'b1;
  end

  // the held words are stable for several ring cycles once req_sync is seen
  clock_gate u_gate_core_write (
    .clk         (clk),
    .enable      (!core_busy && req_sync && !ack),
    .test_enable (scan_en),
    .gated_clk   (core_write_clk)
  );

  always_ff @(posedge core_write_clk) begin
    core_lambda <= cross_lambda;
    core_qp <= cross_qp;
    core_data <= cross_data;
  end

  always_ff @(posedge clk) begin
    if (rst_core)
      job_error_clear <= 1'b0;
    else
      job_error_clear <= written && !core_lambda && core_data[CLEAR_JOB_ERROR];
  end

  // lambda-loaded mask
  always_ff @(posedge clk) begin
    if (rst_core || lambda_clear) begin
      lambda_mask <= '0;
      lambda_loaded <= 1'b0;
    end else begin
      if (written && core_lambda)
        lambda_mask[core_qp] <= 1'b1;
      lambda_loaded <= &lambda_mask;
    end
  end

endmodule
