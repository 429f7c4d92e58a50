// CORDIC against the reference model, vectoring then rotating, one input at a time
`timescale 1ns / 1ps

module tb_cordic;

  localparam MAX_VECTORS = 1024;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 clk = ~clk;

  reg         start = 1'b0;
  reg  [23:0] x_in = 24'd0;
  reg  [23:0] y_in = 24'd0;
  reg         rotate = 1'b0;
  reg  [15:0] angle_in = 16'd0;
  wire [15:0] cosine;
  wire [15:0] sine;
  wire        busy;
  wire        done;
  wire [24:0] magnitude;
  wire [15:0] angle;

  evm_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .rotate    (rotate),
    .x_in      (x_in),
    .y_in      (y_in),
    .angle_in  (angle_in),
    .busy      (busy),
    .done      (done),
    .magnitude (magnitude),
    .angle     (angle),
    .cosine    (cosine),
    .sine      (sine)
  );

  reg [91:0] vectors [0:MAX_VECTORS-1];
  reg [47:0] turns [0:MAX_VECTORS-1];
  string     path;
  string     turn_path;
  integer    turn_count;
  integer    count;
  integer    index;
  integer    edges;
  integer    errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL tb_cordic: no +vectors=");
      $finish;
    end
    for (index = 0; index < MAX_VECTORS; index = index + 1) begin
      vectors[index] = {92{1'bx}};
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && vectors[count][0] !== 1'bx) begin
      count = count + 1;
    end

    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    for (index = 0; index < count; index = index + 1) begin
      @(negedge clk);
      x_in = vectors[index][91:68];
      y_in = vectors[index][67:44];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      x_in = 24'hxxxxxx;
      y_in = 24'hxxxxxx;
      edges = 1;
      while (!done) begin
        @(negedge clk);
        edges = edges + 1;
      end
      if (edges != 33 || magnitude !== vectors[index][40:16] || angle !== vectors[index][15:0]) begin
        if (errors < 10) begin
          $display("ERROR vector %0d (%0d, %0d): magnitude %0d angle %0d after %0d edges, expected %0d %0d",
                   index, $signed(vectors[index][91:68]), $signed(vectors[index][67:44]), magnitude,
                   $signed(angle), edges, vectors[index][40:16], $signed(vectors[index][15:0]));
        end
        errors = errors + 1;
      end
    end

    // rotating mode, with the vector inputs left unknown
    if (!$value$plusargs("turns=%s", turn_path)) begin
      $display("FAIL tb_cordic: no +turns=");
      $finish;
    end
    for (index = 0; index < MAX_VECTORS; index = index + 1) begin
      turns[index] = {48{1'bx}};
    end
    $readmemh(turn_path, turns);
    turn_count = 0;
    while (turn_count < MAX_VECTORS && turns[turn_count][0] !== 1'bx) begin
      turn_count = turn_count + 1;
    end
    for (index = 0; index < turn_count; index = index + 1) begin
      @(negedge clk);
      angle_in = turns[index][47:32];
      rotate = 1'b1;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      rotate = 1'bx;
      angle_in = 16'hxxxx;
      edges = 1;
      while (!done) begin
        @(negedge clk);
        edges = edges + 1;
      end
      if (edges != 33 || cosine !== turns[index][31:16] || sine !== turns[index][15:0]) begin
        if (errors < 10) begin
          $display("ERROR angle %0d: (%0d, %0d) after %0d edges, expected (%0d, %0d)",
                   $signed(turns[index][47:32]), $signed(cosine), $signed(sine), edges,
                   $signed(turns[index][31:16]), $signed(turns[index][15:0]));
        end
        errors = errors + 1;
      end
    end

    $display("CASE cordic: %0d vectors, %0d angles, %0d errors", count, turn_count, errors);
    if (errors == 0 && count > 0 && turn_count > 0) begin
      $display("PASS tb_cordic");
    end else begin
      $display("FAIL tb_cordic");
    end
    $finish;
  end

endmodule
