module rate_est (
  input  logic clk, input logic rst,
  input  logic        scan_en,
  input  logic        rate_start,
  input  logic [15:0] rate_cx, rate_cy, rate_px, rate_py,
  input  logic [15:0] rate_fx, rate_fy, rate_qx, rate_qy,
  input  logic [2:0]  rate_prec,
  input  logic [15:0] rate_lambda,
  output logic        rate_valid,
  output logic [7:0][21:0] rate_cost,
  output logic [21:0] rate_center_cost
);

  localparam int LENGTHS = 8;

  function automatic logic [5:0] bin_length(input logic [16:0] magnitude);
    logic [16:0] excess;
    logic [5:0]  length;
    excess = magnitude - 17'd2;
    length = 6'd5;
    for (int position = 1; position < 17; position++)
      if (excess[position])
        length = 6'(5 + 2 * position);
    if (magnitude == 17'd0)
      length = 6'd1;
    else if (magnitude == 17'd1)
      length = 6'd3;
    else if (magnitude == 17'd2)
      length = 6'd4;
    return length;
  endfunction

  // command, searched then fixed
  logic [15:0] vector [4];
  logic [15:0] predictor [4];
  logic [2:0]  prec;
  logic [15:0] lambda;
  logic        command_clk;

  clock_gate u_gate_command (
    .clk(clk),
    .enable(rate_start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    vector[0]    <= rate_cx;
    vector[1]    <= rate_cy;
    vector[2]    <= rate_fx;
    vector[3]    <= rate_fy;
    predictor[0] <= rate_px;
    predictor[1] <= rate_py;
    predictor[2] <= rate_qx;
    predictor[3] <= rate_qy;
    prec         <= rate_prec;
    lambda       <= rate_lambda;
  end

  // A new command restarts the tokens, so a stale one never sets rate_valid.
  logic [9:0] token;

  always_ff @(posedge clk) begin
    if (rst)
      token <= '0;
    else if (rate_start)
      token <= 10'd1;
    else
      token <= {token[8:0], 1'b0};
  end

  // scaled differences
  logic signed [16:0] difference [4];
  logic signed [16:0] scaled [4];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 4; axis++) begin
      difference[axis] <= {vector[axis][15], vector[axis]} - {predictor[axis][15], predictor[axis]};
      scaled[axis]     <= difference[axis] >>> prec;
    end
  end

  // A neighbour one step away moves the scaled difference by exactly one,
  // because the step equals the shift. Lengths 0 to 2 are the searched x at
  // -1, 0 and +1 steps, 3 to 5 the searched y, 6 and 7 the fixed x and y.
  logic signed [17:0] neighbour [LENGTHS];
  logic [16:0]        magnitude [LENGTHS];

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      neighbour[offset]     = 18'(scaled[0]) + 18'(offset - 1);
      neighbour[offset + 3] = 18'(scaled[1]) + 18'(offset - 1);
    end
    neighbour[6] = 18'(scaled[2]);
    neighbour[7] = 18'(scaled[3]);
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < LENGTHS; index++)
      magnitude[index] <= neighbour[index][17] ? 17'(-neighbour[index]) : neighbour[index][16:0];
  end

  // binarized length
  logic [5:0] length [LENGTHS];

  always_ff @(posedge clk) begin
    for (int index = 0; index < LENGTHS; index++)
      length[index] <= bin_length(magnitude[index]);
  end

  logic [6:0] fixed_length;

  always_ff @(posedge clk)
    fixed_length <= 7'(length[6]) + 7'(length[7]);

  // one neighbourhood column a cycle
  logic [1:0] column;
  logic [7:0] bits [3];

  always_comb begin
    column = 2'd0;
    if (token[6])
      column = 2'd1;
    if (token[7])
      column = 2'd2;
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++)
      bits[row] <= 8'(length[{1'b0, column}]) + 8'(length[row + 3]) + 8'(fixed_length);
  end

  // nibble products
  logic [19:0] product_low [3];
  logic [19:0] product_high [3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      product_low[row]  <= lambda * bits[row][3:0];
      product_high[row] <= lambda * bits[row][7:4];
    end
  end

  // write back by raster position
  logic [23:0] product [3];

  always_comb begin
    for (int row = 0; row < 3; row++)
      product[row] = 24'(product_low[row]) + {product_high[row], 4'b0000};
  end

  // Columns are written on tokens 7, 8 and 9, and where tokens overlap the
  // latest one wins, so each column's enable masks the later tokens.
  logic left_costs_clk;
  logic middle_costs_clk;
  logic right_costs_clk;

  clock_gate u_gate_left_costs (
    .clk(clk),
    .enable(token[7] && !token[8] && !token[9]),
    .test_enable(scan_en),
    .gated_clk(left_costs_clk)
  );

  clock_gate u_gate_middle_costs (
    .clk(clk),
    .enable(token[8] && !token[9]),
    .test_enable(scan_en),
    .gated_clk(middle_costs_clk)
  );

  clock_gate u_gate_right_costs (
    .clk(clk),
    .enable(token[9]),
    .test_enable(scan_en),
    .gated_clk(right_costs_clk)
  );

  always_ff @(posedge left_costs_clk) begin
    rate_cost[0] <= 22'(product[0][23:4]);
    rate_cost[3] <= 22'(product[1][23:4]);
    rate_cost[5] <= 22'(product[2][23:4]);
  end

  always_ff @(posedge middle_costs_clk) begin
    rate_cost[1]     <= 22'(product[0][23:4]);
    rate_center_cost <= 22'(product[1][23:4]);
    rate_cost[6]     <= 22'(product[2][23:4]);
  end

  always_ff @(posedge right_costs_clk) begin
    rate_cost[2] <= 22'(product[0][23:4]);
    rate_cost[4] <= 22'(product[1][23:4]);
    rate_cost[7] <= 22'(product[2][23:4]);
  end

  always_ff @(posedge clk) begin
    if (rst || rate_start)
      rate_valid <= 1'b0;
    else if (token[9])
      rate_valid <= 1'b1;
  end

endmodule
