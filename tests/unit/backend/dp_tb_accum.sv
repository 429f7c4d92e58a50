// Unit testbench for the slicer and error accumulation (evm_slicer, evm_evm_accum) against the reference model
`timescale 1ns / 1ps

module dp_tb_accum;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg srst_n = 1'b0;

  always #6.51 clk = ~clk;

  reg         x_valid = 1'b0;
  reg         x_start = 1'b0;
  reg         x_last = 1'b0;
  reg  [8:0]  x_index = 9'd0;
  reg  [1:0]  x_class = 2'd0;
  reg  [1:0]  x_mod = 2'd0;
  reg         x_first = 1'b0;
  reg         x_meas = 1'b0;
  reg  [31:0] x_value = 32'd0;

  wire        slice_valid;
  wire        slice_start;
  wire        slice_last;
  wire [8:0]  slice_index;
  wire [1:0]  slice_class;
  wire [1:0]  slice_mod;
  wire        slice_first;
  wire        slice_meas;
  wire [31:0] slice_error;
  wire [9:0]  slice_decision;

  wire        acc_en;
  wire        acc_we;
  wire [8:0]  acc_addr;
  wire [31:0] acc_wdata;
  wire [31:0] acc_rdata;
  wire [47:0] err_sum;
  wire [47:0] ref_sum;
  wire        accum_done;

  // bench access to the memory when the data pass leaves the port free
  reg         bench_en = 1'b0;
  reg         bench_we = 1'b0;
  reg  [8:0]  bench_addr = 9'd0;
  reg  [31:0] bench_wdata = 32'd0;

  evm_slicer u_slicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .x_valid        (x_valid),
    .x_start        (x_start),
    .x_last         (x_last),
    .x_index        (x_index),
    .x_class        (x_class),
    .x_mod          (x_mod),
    .x_first        (x_first),
    .x_meas         (x_meas),
    .x_value        (x_value),
    .slice_valid    (slice_valid),
    .slice_start    (slice_start),
    .slice_last     (slice_last),
    .slice_index    (slice_index),
    .slice_class    (slice_class),
    .slice_mod      (slice_mod),
    .slice_first    (slice_first),
    .slice_meas     (slice_meas),
    .slice_error    (slice_error),
    .slice_decision (slice_decision)
  );

  evm_evm_accum u_accum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slice_valid    (slice_valid),
    .slice_start    (slice_start),
    .slice_last     (slice_last),
    .slice_index    (slice_index),
    .slice_class    (slice_class),
    .slice_mod      (slice_mod),
    .slice_first    (slice_first),
    .slice_meas     (slice_meas),
    .slice_error    (slice_error),
    .slice_decision (slice_decision),
    .acc_en         (acc_en),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .err_sum        (err_sum),
    .ref_sum        (ref_sum),
    .accum_done     (accum_done)
  );

  wire [31:0] unused_rdata;

  evm_sram_512x32 u_memory (
    .clk       (clk),
    .srst_n    (srst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .p0_en     (acc_en | bench_en),
    .p0_we     (acc_en ? acc_we : bench_we),
    .p0_addr   (acc_en ? acc_addr : bench_addr),
    .p0_wdata  (acc_en ? acc_wdata : bench_wdata),
    .p0_rdata  (acc_rdata),
    .p1_en     (1'b0),
    .p1_addr   (9'd0),
    .p1_rdata  (unused_rdata)
  );

  localparam ELEMENTS = 300;
  localparam MAX_PASSES = 16;

  reg [63:0]  stimulus [0:MAX_PASSES*ELEMENTS-1];
  reg [63:0]  expect_slice [0:MAX_PASSES*ELEMENTS-1];
  reg [95:0]  expect_sums [0:MAX_PASSES-1];
  reg [32:0]  preload [0:MAX_PASSES*ELEMENTS-1];
  reg [31:0]  expect_memory [0:MAX_PASSES*ELEMENTS-1];
  string      cases;
  integer     passes;
  integer     pass;
  integer     element;
  integer     sliced = 0;
  integer     errors = 0;
  integer     done_count = 0;
  integer     cycle = 0;
  integer     last_write_cycle = 0;
  integer     done_cycle = 0;
  reg [2:0]   port_use = 3'd0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // slicer outputs
  always @(posedge clk) begin
    if (slice_valid) begin
      if ({slice_decision, slice_error} !== expect_slice[sliced][41:0]) begin
        if (errors < 20)
          $display("ERROR element %0d (index %0d): decision %03h error %08h, expected %011h", sliced, slice_index,
                   slice_decision, slice_error, expect_slice[sliced][41:0]);
        errors = errors + 1;
      end
      sliced = sliced + 1;
    end
  end

  // port use by the data pass: at most two of any three cycles
  always @(posedge clk) begin
    port_use <= {port_use[1:0], acc_en};
    if (acc_en & port_use[0] & port_use[1]) begin
      $display("ERROR accumulator port used three cycles running at cycle %0d", cycle);
      errors = errors + 1;
    end
    if (acc_en & acc_we)
      last_write_cycle = cycle;
    if (accum_done) begin
      done_count = done_count + 1;
      done_cycle = cycle;
    end
  end

  task automatic bench_access(input reg write, input reg [8:0] address, input reg [31:0] data);
    begin
      bench_en <= 1'b1;
      bench_we <= write;
      bench_addr <= address;
      bench_wdata <= data;
      @(posedge clk);
      bench_en <= 1'b0;
      bench_we <= 1'b0;
    end
  endtask

  task automatic check_memory(input integer pass_number);
    integer m;
    begin
      for (m = 0; m < ELEMENTS; m = m + 1) begin
        bench_access(1'b0, m[8:0], 32'd0);
        @(posedge clk);
        @(posedge clk);
        #1;
        if (acc_rdata !== expect_memory[pass_number * ELEMENTS + m]) begin
          if (errors < 20)
            $display("ERROR pass %0d word %0d: %08h, expected %08h", pass_number, m, acc_rdata,
                     expect_memory[pass_number * ELEMENTS + m]);
          errors = errors + 1;
        end
      end
    end
  endtask

  task automatic send_pass(input integer pass_number, input integer elements);
    integer m;
    integer n;
    begin
      for (m = 0; m < elements; m = m + 1) begin
        n = pass_number * ELEMENTS + m;
        x_valid <= 1'b1;
        x_start <= stimulus[n][63];
        x_last <= stimulus[n][62];
        x_class <= stimulus[n][61:60];
        x_index <= stimulus[n][59:51];
        x_mod <= stimulus[n][50:49];
        x_first <= stimulus[n][33];
        x_meas <= stimulus[n][32];
        x_value <= stimulus[n][31:0];
        @(posedge clk);
        x_valid <= 1'b0;
        x_value <= 32'hxxxxxxxx;
        repeat (2) @(posedge clk);
      end
    end
  endtask

  task automatic check_pass(input integer pass_number);
    begin
      @(posedge clk);
      if (done_cycle <= last_write_cycle) begin
        $display("ERROR pass %0d: accum_done at cycle %0d, last write at %0d", pass_number, done_cycle,
                 last_write_cycle);
        errors = errors + 1;
      end
      if ({err_sum, ref_sum} !== expect_sums[pass_number]) begin
        $display("ERROR pass %0d sums: err %0d ref %0d, expected err %0d ref %0d", pass_number, err_sum, ref_sum,
                 expect_sums[pass_number][95:48], expect_sums[pass_number][47:0]);
        errors = errors + 1;
      end
      check_memory(pass_number);
    end
  endtask

  // control outputs are known whenever the core is out of reset
  always @(posedge clk) begin
    if (rst_n & ((^{slice_valid, slice_start, slice_last, slice_index, slice_class, slice_mod, slice_first,
                   slice_meas, acc_en, acc_we, acc_addr, accum_done, err_sum, ref_sum}) === 1'bx)) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = ".";
    if (!$value$plusargs("accumulator_passes=%d", passes))
      passes = 0;
    $readmemh({cases, "/acc_stimulus.hex"}, stimulus);
    $readmemh({cases, "/acc_slices.hex"}, expect_slice);
    $readmemh({cases, "/acc_sums.hex"}, expect_sums);
    $readmemh({cases, "/acc_preload.hex"}, preload);
    $readmemh({cases, "/acc_memory.hex"}, expect_memory);

    repeat (4) @(posedge clk);
    srst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // The words before the first pass are whatever the bench writes; the
    // model starts from the same random contents.
    for (element = 0; element < ELEMENTS; element = element + 1)
      bench_access(1'b1, element[8:0], preload[element][31:0]);

    for (pass = 0; pass < passes; pass = pass + 1) begin
      if (pass > 0) begin
        for (element = 0; element < ELEMENTS; element = element + 1) begin
          if (preload[pass * ELEMENTS + element][32])
            bench_access(1'b1, element[8:0], preload[pass * ELEMENTS + element][31:0]);
        end
      end
      repeat (5) @(posedge clk);

      send_pass(pass, ELEMENTS);

      wait (done_count == pass + 1);
      check_pass(pass);
    end

    // core reset in the middle of a first-symbol pass, then the whole pass again
    sliced = 5 * ELEMENTS;
    send_pass(5, 120);
    srst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    if ((acc_en !== 1'b0) | (slice_valid !== 1'b0) | (accum_done !== 1'b0)) begin
      $display("ERROR outputs active in reset");
      errors = errors + 1;
    end
    srst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    sliced = 5 * ELEMENTS;
    send_pass(5, ELEMENTS);
    wait (done_count == passes + 1);
    check_pass(5);

    repeat (10) @(posedge clk);
    if (done_count != passes + 1) begin
      $display("ERROR %0d accum_done pulses for %0d passes", done_count, passes + 1);
      errors = errors + 1;
    end
    if (sliced != 6 * ELEMENTS) begin
      $display("ERROR %0d elements sliced, the last pass ends at %0d", sliced, 6 * ELEMENTS);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS dp_tb_accum %0d passes", passes);
    else
      $display("FAIL dp_tb_accum %0d errors", errors);
    $finish;
  end

endmodule
