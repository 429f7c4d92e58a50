// Iterative vectoring CORDIC: magnitude and angle of a 24-bit vector
//
// A start pulse loads (x, y), folded into the right half-plane, and sixteen
// iterations follow. Each takes two cycles, the shifts in the first and the adds
// in the second, so no barrel shifter sits in front of an adder. The done pulse
// comes 32 edges after the start edge; magnitude (1.6468 times the true one,
// uncorrected) and angle (65,536ths of a turn) then hold until the next start.
module evm_cordic (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               start,
  input  wire signed [23:0] x_in,
  input  wire signed [23:0] y_in,
  output reg                busy,
  output reg                done,
  output wire        [24:0] magnitude,
  output wire        [15:0] angle
);

  reg signed [25:0] x;
  reg signed [25:0] y;
  reg        [15:0] z;
  reg signed [25:0] x_shifted;
  reg signed [25:0] y_shifted;
  reg        [3:0]  iteration;
  reg               adding;
  reg        [15:0] arctangent;

  wire signed [25:0] x_wide = {{2{x_in[23]}}, x_in};
  wire signed [25:0] y_wide = {{2{y_in[23]}}, y_in};
  wire               y_negative = y[25];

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
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= 4'd0;
      adding <= 1'b0;
    end else begin
      done <= busy & adding & (iteration == 4'd15);
      if (start) begin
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

  // vector; a left half-plane input starts half a turn round
  always @(posedge clk) begin
    if (start) begin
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
      if (y_negative) begin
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

endmodule
