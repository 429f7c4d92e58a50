// Slicer and error vector
module evm_slicer (
  input  wire        clk,
  input  wire        rst_n,

  // equalized elements
  input  wire        x_valid,
  input  wire        x_start,
  input  wire        x_last,
  input  wire [8:0]  x_index,
  input  wire [1:0]  x_class,
  input  wire [1:0]  x_mod,
  input  wire        x_first,
  input  wire        x_meas,
  input  wire [31:0] x_value,

  // decisions and errors
  output reg         slice_valid,
  output reg         slice_start,
  output reg         slice_last,
  output reg  [8:0]  slice_index,
  output reg  [1:0]  slice_class,
  output reg  [1:0]  slice_mod,
  output reg         slice_first,
  output reg         slice_meas,
  output reg  [31:0] slice_error,
  output reg  [9:0]  slice_decision
);

  // outermost level R - 1 per axis
  reg [3:0] limit;

  always @* begin
    case (x_mod)
      2'd0: limit = 4'd1;
      2'd1: limit = 4'd3;
      2'd2: limit = 4'd7;
      default: limit = 4'd15;
    endcase
  end

  // d = clamp(2 (x >> 9) + 1, -(R - 1), R - 1), e = x - 256 d
  function [20:0] slice_axis;
    input signed [15:0] value;
    input        [3:0]  outer;
    reg   signed [7:0]  level;
    reg   signed [7:0]  highest;
    reg   signed [4:0]  decision;
    reg   signed [15:0] error;
    begin
      level = {value[15:9], 1'b1};
      highest = {4'd0, outer};
      if (level > highest)
        decision = highest[4:0];
      else if (level < -highest)
        decision = -highest[4:0];
      else
        decision = level[4:0];
      error = value - {decision[4], decision[4], decision[4], decision, 8'd0};
      slice_axis = {decision, error};
    end
  endfunction

  wire [20:0] axis_i = slice_axis(x_value[15:0], limit);
  wire [20:0] axis_q = slice_axis(x_value[31:16], limit);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slice_valid <= 1'b0;
    else
      slice_valid <= x_valid;
  end

  // Outputs hold until the next element, so the symbol-level flags stay put
  // for the whole pass.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_start <= 1'b0;
      slice_last <= 1'b0;
      slice_index <= 9'd0;
      slice_class <= 2'd0;
      slice_mod <= 2'd0;
      slice_first <= 1'b0;
      slice_meas <= 1'b0;
      slice_error <= 32'd0;
      slice_decision <= 10'd0;
    end else if (x_valid) begin
      slice_start <= x_start;
      slice_last <= x_last;
      slice_index <= x_index;
      slice_class <= x_class;
      slice_mod <= x_mod;
      slice_first <= x_first;
      slice_meas <= x_meas;
      slice_error <= {axis_q[15:0], axis_i[15:0]};
      slice_decision <= {axis_q[20:16], axis_i[20:16]};
    end
  end

endmodule
