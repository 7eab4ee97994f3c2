localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_TEST_CTRL = 4'b1010;

// tms and tdi change on the falling edge, tdo is sampled on the rising edge
task automatic tap_step(input logic mode, input logic data, output logic sampled);
  @(negedge tck);
  tms = mode;
  tdi = data;
  @(posedge tck);
  sampled = tdo;
endtask

task automatic tap_reset();
  logic ignored;
  repeat (5)
    tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
endtask

// from Run-Test/Idle through a scan of the selected register and back
task automatic tap_scan(input logic instruction, input int length, input logic [31:0] data_in,
                        output logic [31:0] data_out);
  logic ignored;
  data_out = '0;
  tap_step(1'b1, 1'b0, ignored);
  if (instruction)
    tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
  for (int i = 0; i < length; i++)
    tap_step(i == length - 1, data_in[i], data_out[i]);
  tap_step(1'b1, 1'b0, ignored);
  tap_step(1'b0, 1'b0, ignored);
endtask

task automatic tap_instruction(input logic [3:0] code);
  logic [31:0] ignored;
  tap_scan(1'b1, 4, {28'd0, code}, ignored);
endtask

task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
  tap_scan(1'b0, length, data_in, data_out);
endtask
