// Kogge-Stone adder with carry-in, for sums that must close in one cycle
module evm_prefix_adder #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum
);

  // prefix levels: enough doublings to span the carry-in and every bit
  function integer level_count;
    input integer span;
    integer reach;
    begin
      level_count = 0;
      for (reach = 1; reach < span; reach = reach * 2) begin
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(WIDTH + 1);

  // bit 0 of each level stands for the carry-in, so the sum bits sit at 1..WIDTH
  wire [WIDTH:0] generate_level [0:LEVELS];
  wire [WIDTH:0] propagate_level [0:LEVELS];

  assign generate_level[0] = {a & b, carry_in};
  assign propagate_level[0] = {a ^ b, 1'b0};

  genvar level;
  genvar bit_index;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_prefix
      for (bit_index = 0; bit_index <= WIDTH; bit_index = bit_index + 1) begin : g_bit
        if (bit_index >= (1 << level)) begin : g_combine
          assign generate_level[level + 1][bit_index] = generate_level[level][bit_index]
                                                      | (propagate_level[level][bit_index]
                                                         & generate_level[level][bit_index - (1 << level)]);
          assign propagate_level[level + 1][bit_index] = propagate_level[level][bit_index]
                                                       & propagate_level[level][bit_index - (1 << level)];
        end else begin : g_pass
          assign generate_level[level + 1][bit_index] = generate_level[level][bit_index];
          assign propagate_level[level + 1][bit_index] = propagate_level[level][bit_index];
        end
      end
    end
  endgenerate

  assign sum = propagate_level[0][WIDTH:1] ^ generate_level[LEVELS][WIDTH-1:0];

endmodule
