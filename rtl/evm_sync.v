// Two-flop synchronizer
module evm_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= {WIDTH{1'b0}};
      sync <= {WIDTH{1'b0}};
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
