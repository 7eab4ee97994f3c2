module cand_lane (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             take,
  input  logic             open,
  input  logic             narrow,
  input  logic [3:0]       offset,
  input  logic [1:0]       phase_x,
  input  logic [1:0]       phase_y,
  input  logic [24:0][7:0] top_row,
  input  logic [24:0][7:0] bottom_row,
  input  logic [15:0][10:0] target,
  output logic [19:0]      sad
);

  function automatic logic [9:0] blend_across(input logic [7:0] left, input logic [7:0] right, input logic [1:0] phase);
    logic [9:0] pair_sum;
    logic [9:0] weighted;
    pair_sum = 10'(left) + 10'(right);
    case (phase)
      2'd0: weighted = {left, 2'b00};
      2'd1: weighted = {1'b0, left, 1'b0} + pair_sum;
      2'd2: weighted = {pair_sum[8:0], 1'b0};
      default: weighted = {1'b0, right, 1'b0} + pair_sum;
    endcase
    return weighted;
  endfunction

  function automatic logic [7:0] blend_down(input logic [9:0] upper, input logic [9:0] lower, input logic [1:0] phase);
    logic [11:0] pair_sum;
    logic [11:0] weighted;
    pair_sum = 12'(upper) + 12'(lower);
    case (phase)
      2'd0: weighted = {upper, 2'b00};
      2'd1: weighted = {1'b0, upper, 1'b0} + pair_sum;
      2'd2: weighted = {pair_sum[10:0], 1'b0};
      default: weighted = {1'b0, lower, 1'b0} + pair_sum;
    endcase
    weighted = weighted + 12'd8;
    return weighted[11:4];
  endfunction

  logic [5:1]       stage_valid;
  logic [5:1]       stage_open;

  logic [16:0][7:0] top_window;
  logic [16:0][7:0] bottom_window;
  logic [16:0][7:0] top_samples;
  logic [16:0][7:0] bottom_samples;
  logic [1:0]       select_phase_x;
  logic [1:0]       select_phase_y;

  logic [15:0][9:0] top_blend;
  logic [15:0][9:0] bottom_blend;
  logic [1:0]       blend_phase_y;

  logic [15:0][7:0] prediction;

  logic [15:0][10:0] difference;
  logic [15:0][9:0] magnitude;
  logic [15:0]      negative;

  logic [3:0][11:0] quad_sum;
  logic [19:0]      sad_base;

  logic             blend_clk;
  logic             prediction_clk;
  logic             magnitude_clk;
  logic             quad_sum_clk;
  logic             sad_clk;

  // control pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], take};
    end
    stage_open <= {stage_open[4:1], open};
  end

  // offset select, offsets 0 to 8
  always_comb begin
    top_window = top_row[16:0];
    bottom_window = bottom_row[16:0];
    for (int o = 1; o < 9; o++) begin
      if (offset == 4'(o)) begin
        top_window = top_row[o +: 17];
        bottom_window = bottom_row[o +: 17];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      top_samples <= top_window;
      bottom_samples <= bottom_window;
      select_phase_x <= phase_x;
      select_phase_y <= phase_y;
    end
  end

  // horizontal interpolation
  clock_gate u_gate_blend (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(scan_en),
    .gated_clk(blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    for (int c = 0; c < 16; c++) begin
      top_blend[c] <= blend_across(top_samples[c], top_samples[c + 1], select_phase_x);
      bottom_blend[c] <= blend_across(bottom_samples[c], bottom_samples[c + 1], select_phase_x);
    end
    blend_phase_y <= select_phase_y;
  end

  // vertical interpolation
  clock_gate u_gate_prediction (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk(prediction_clk)
  );

  always_ff @(posedge prediction_clk) begin
    for (int c = 0; c < 16; c++) begin
      prediction[c] <= blend_down(top_blend[c], bottom_blend[c], blend_phase_y);
    end
  end

  // absolute difference, kept as ones' complement and a sign that the tree adds back
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      difference[c] = target[c] - {3'b000, prediction[c]};
    end
  end

  clock_gate u_gate_magnitude (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(scan_en),
    .gated_clk(magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    for (int c = 0; c < 16; c++) begin
      if (narrow && c >= 8) begin
        magnitude[c] <= '0;
        negative[c] <= 1'b0;
      end else begin
        magnitude[c] <= difference[c][9:0] ^ {10{difference[c][10]}};
        negative[c] <= difference[c][10];
      end
    end
  end

  // adder tree
  clock_gate u_gate_quad_sum (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk(quad_sum_clk)
  );

  always_ff @(posedge quad_sum_clk) begin
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] <= 12'(magnitude[4 * i]) + 12'(magnitude[4 * i + 1]) + 12'(magnitude[4 * i + 2]) + 12'(magnitude[4 * i + 3]) + 12'(negative[4 * i]) + 12'(negative[4 * i + 1]) + 12'(negative[4 * i + 2]) + 12'(negative[4 * i + 3]);
    end
  end

  // second tree level and accumulate
  // the quad sums are added straight into the accumulator to save a cycle, which a
  // step with a skipped pass needs to report within ten cycles of its last window read
  assign sad_base = stage_open[5] ? 20'd0 : sad;

  clock_gate u_gate_sad (
    .clk(clk),
    .enable(stage_valid[5]),
    .test_enable(scan_en),
    .gated_clk(sad_clk)
  );

  always_ff @(posedge sad_clk) begin
    sad <= sad_base + 20'(quad_sum[0]) + 20'(quad_sum[1]) + 20'(quad_sum[2]) + 20'(quad_sum[3]);
  end

endmodule
