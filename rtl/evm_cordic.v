// Iterative CORDIC: magnitude and angle of a 24-bit vector, or the turn of an angle
//
// A start pulse loads (x, y), folded into the right half-plane, and sixteen
// iterations follow. Each takes two cycles, the shifts in the first and the adds
// in the second, so no barrel shifter sits in front of an adder. The done pulse
// comes 32 edges after the start edge; magnitude (1.6468 times the true one,
// uncorrected) and angle (65,536ths of a turn) then hold until the next start.
// With rotate set at the start, the unit turns (9949, 0) by angle_in instead and
// leaves about 16384 (cos, sin) in cosine and sine; the same adds serve both
// modes, steered by the sign of z rather than of y.
module evm_cordic (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               start,
  input  wire               rotate,
  input  wire signed [23:0] x_in,
  input  wire signed [23:0] y_in,
  input  wire        [15:0] angle_in,
  output reg                busy,
  output reg                done,
  output wire        [24:0] magnitude,
  output wire        [15:0] angle,
  output wire        [15:0] cosine,
  output wire        [15:0] sine
);

  reg signed [25:0] x;
  reg signed [25:0] y;
  reg        [15:0] z;
  reg signed [25:0] x_shifted;
  reg signed [25:0] y_shifted;
  reg        [3:0]  iteration;
  reg               adding;
  reg        [15:0] arctangent;
  reg               rotating;

  wire signed [25:0] x_wide = {{2{x_in[23]}}, x_in};
  wire signed [25:0] y_wide = {{2{y_in[23]}}, y_in};
  wire               y_negative = y[25];
  wire               turn_back = rotating ? ~z[15] : y_negative;

  // rotation start, folded to within a quarter turn
  localparam signed [25:0] ROTATION_START = 26'sd9949;
  wire angle_wide = (angle_in[15:14] == 2'b10) | ((angle_in[15:14] == 2'b01) & (angle_in[13:0] != 14'd0));

  // arctangent table
  always @* begin
    case (iteration)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotating <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= 4'd0;
      adding <= 1'b0;
    end else begin
      done <= busy & adding & (iteration == 4'd15);
      if (start) begin
        rotating <= rotate;
        busy <= 1'b1;
        iteration <= 4'd0;
        adding <= 1'b0;
      end else if (busy) begin
        adding <= ~adding;
        if (adding) begin
          busy <= (iteration != 4'd15);
          iteration <= iteration + 4'd1;
        end
      end
    end
  end

  // shifts of this iteration
  always @(posedge clk) begin
    if (busy & ~adding) begin
      x_shifted <= x >>> iteration;
      y_shifted <= y >>> iteration;
    end
  end

  // vector; a left half-plane input, or an angle beyond a quarter turn, starts half a turn round
  always @(posedge clk) begin
    if (start & rotate) begin
      x <= angle_wide ? -ROTATION_START : ROTATION_START;
      y <= 26'sd0;
      z <= {angle_in[15] ^ angle_wide, angle_in[14:0]};
    end else if (start) begin
      if (x_in[23]) begin
        x <= -x_wide;
        y <= -y_wide;
        z <= 16'h8000;
      end else begin
        x <= x_wide;
        y <= y_wide;
        z <= 16'h0000;
      end
    end else if (busy & adding) begin
      if (turn_back) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end
    end
  end

  assign magnitude = x[24:0];
  assign angle = z;
  assign cosine = x[15:0];
  assign sine = y[15:0];

endmodule
