module result_out (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data,
  output logic        res_room,
  input  logic        res_post,
  output logic        result_idle,
  output logic        prm_req,
  output logic        prm_we,
  output logic [7:0]  prm_addr,
  output logic [63:0] prm_wd,
  input  logic        prm_gnt,
  input  logic [63:0] prm_rd
);

  logic        transfer;
  logic        out_free;
  logic [1:0]  staged;
  logic [1:0]  staged_next;
  logic [1:0]  unread;
  logic [1:0]  unread_pending;
  logic        read_entry;
  logic        read_word;
  logic        raise;
  logic [1:0]  credit;
  logic [1:0]  credit_free;
  logic        arriving;
  logic        arriving_last;
  logic        spare_valid;
  logic        spare_last;
  logic [63:0] spare_data;

  assign transfer = res_valid & res_ready;
  assign out_free = ~res_valid | res_ready;

  // staging entries
  assign staged_next = staged + {1'b0, res_post} - {1'b0, transfer & res_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 2'd0;
      res_room <= 1'b0;
    end else begin
      staged <= staged_next;
      res_room <= (staged_next != 2'd2);
    end
  end

  assign result_idle = (staged == 2'd0);

  // parameter macro reads
  // Credit counts beats requested and not yet transferred, so a read is
  // issued only when the output and spare registers can take its data.
  assign unread_pending = unread + {1'b0, res_post};
  assign credit_free = credit - {1'b0, transfer};
  assign raise = ~(prm_req & ~prm_gnt) & (unread_pending != 2'd0) & (credit_free != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      unread <= 2'd0;
      read_entry <= 1'b0;
      read_word <= 1'b0;
      credit <= 2'd0;
      prm_req <= 1'b0;
      arriving <= 1'b0;
    end else begin
      unread <= unread_pending - {1'b0, raise & read_word};
      read_word <= read_word ^ raise;
      read_entry <= read_entry ^ (raise & read_word);
      credit <= credit_free + {1'b0, raise};
      prm_req <= raise | (prm_req & ~prm_gnt);
      arriving <= prm_req & prm_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (raise)
      prm_addr <= {6'b010010, read_entry, read_word};
    arriving_last <= prm_addr[0];
  end

  assign prm_we = 1'b0;
  assign prm_wd = 64'd0;

  // spare register behind the port
  always_ff @(posedge clk) begin
    if (rst)
      spare_valid <= 1'b0;
    else if (out_free)
      spare_valid <= spare_valid & arriving;
    else
      spare_valid <= spare_valid | arriving;
  end

  always_ff @(posedge clk) begin
    if (arriving & (spare_valid | ~out_free)) begin
      spare_last <= arriving_last;
      spare_data <= prm_rd;
    end
  end

  // output registers, held by res_ready
  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (out_free) begin
      res_valid <= spare_valid | arriving;
      res_last <= spare_valid ? spare_last : (arriving & arriving_last);
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & (spare_valid | arriving))
      res_data <= spare_valid ? spare_data : prm_rd;
  end

endmodule
