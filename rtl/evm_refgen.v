// Cell-specific reference sequence: sign bits of the reference elements
//
// A load forms cinit from slot, symbol and cell identity by shift and add, then
// steps both Gold registers past the first 1,600 bits and the 2 m0 bits before
// element 0, eight bits a cycle, and keeps that state for rewinds. During a pass
// the state steps two bits per reference element, or 2q bits when only every
// q-th element is used.
module evm_refgen (
  input  wire       clk,
  input  wire       rst_n,

  // sequence start
  input  wire       load,
  input  wire [4:0] slot,
  input  wire [2:0] symbol,
  input  wire [8:0] cell_id,
  input  wire [7:0] m0,
  output reg        ready,

  // element stepping
  input  wire       rewind,
  input  wire       advance,
  input  wire [1:0] stride,
  output wire       sign_a,
  output wire       sign_b
);

  localparam PHASE_IDLE     = 2'd0;
  localparam PHASE_MULTIPLY = 2'd1;
  localparam PHASE_SKIP     = 2'd2;

  reg [1:0]  phase;
  reg [7:0]  factor;
  reg [2:0]  factor_bits;
  reg [11:0] remaining;
  reg [30:0] x1;
  reg [30:0] x2;
  reg [30:0] x1_element0;
  reg [30:0] x2_element0;

  // Step sizes are 2, 4, 6 or 8 bits (size code 0 to 3). Both recurrences look
  // at most ten bits ahead, so eight new bits come from the present state.
  function [30:0] step_x1;
    input [30:0] x;
    input [1:0]  size;
    reg   [38:0] extended;
    integer      r;
    begin
      extended[30:0] = x;
      for (r = 0; r < 8; r = r + 1)
        extended[31 + r] = x[3 + r] ^ x[r];
      case (size)
        2'd0:    step_x1 = extended[32:2];
        2'd1:    step_x1 = extended[34:4];
        2'd2:    step_x1 = extended[36:6];
        default: step_x1 = extended[38:8];
      endcase
    end
  endfunction

  function [30:0] step_x2;
    input [30:0] x;
    input [1:0]  size;
    reg   [38:0] extended;
    integer      r;
    begin
      extended[30:0] = x;
      for (r = 0; r < 8; r = r + 1)
        extended[31 + r] = x[3 + r] ^ x[2 + r] ^ x[1 + r] ^ x[r];
      case (size)
        2'd0:    step_x2 = extended[32:2];
        2'd1:    step_x2 = extended[34:4];
        2'd2:    step_x2 = extended[36:6];
        default: step_x2 = extended[38:8];
      endcase
    end
  endfunction

  // cinit
  // The product is formed MSB first in x2[27:10] while x2[9:0] holds 2 N + 1.
  wire [7:0]  symbol_factor = {slot, 3'b000} - {3'b000, slot} + {5'd0, symbol} + 8'd8;
  wire [9:0]  cell_factor = {cell_id, 1'b1};
  wire [17:0] product_step;

  evm_prefix_adder #(.WIDTH(18)) u_product_step (
    .a        ({x2[26:10], 1'b0}),
    .b        (factor[7] ? {8'd0, x2[9:0]} : 18'd0),
    .carry_in (1'b0),
    .sum      (product_step)
  );

  // step size
  wire        skipping = (phase == PHASE_SKIP);
  wire [1:0]  step_size = ~skipping ? stride - 2'd1 : (remaining[11:3] != 9'd0) ? 2'd3 : remaining[2:1] - 2'd1;
  wire [30:0] x1_stepped = step_x1(x1, step_size);
  wire [30:0] x2_stepped = step_x2(x2, step_size);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      ready <= 1'b0;
      factor <= 8'd0;
      factor_bits <= 3'd0;
      remaining <= 12'd0;
    end else if (load) begin
      phase <= PHASE_MULTIPLY;
      ready <= 1'b0;
      factor <= symbol_factor;
      factor_bits <= 3'd7;
      remaining <= 12'd1600 + {3'd0, m0, 1'b0};
    end else begin
      case (phase)
        PHASE_MULTIPLY: begin
          factor <= {factor[6:0], 1'b0};
          factor_bits <= factor_bits - 3'd1;
          if (factor_bits == 3'd0)
            phase <= PHASE_SKIP;
        end
        PHASE_SKIP: begin
          if (remaining[11:3] != 9'd0) begin
            remaining <= remaining - 12'd8;
          end else begin
            remaining <= 12'd0;
            phase <= PHASE_IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Gold registers
  always @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= {21'd0, cell_factor};
    end else if (phase == PHASE_MULTIPLY) begin
      x2[27:10] <= product_step;
    end else if (skipping) begin
      if (remaining != 12'd0) begin
        x1 <= x1_stepped;
        x2 <= x2_stepped;
      end
    end else if (rewind) begin
      x1 <= x1_element0;
      x2 <= x2_element0;
    end else if (advance) begin
      x1 <= x1_stepped;
      x2 <= x2_stepped;
    end
  end

  // element 0 state
  always @(posedge clk) begin
    if (skipping && (remaining[11:3] == 9'd0)) begin
      x1_element0 <= (remaining == 12'd0) ? x1 : x1_stepped;
      x2_element0 <= (remaining == 12'd0) ? x2 : x2_stepped;
    end
  end

  assign sign_a = x1[0] ^ x2[0];
  assign sign_b = x1[1] ^ x2[1];

endmodule
