// Unit testbench for evm_fft against the reference model's bank images
`timescale 1ns / 1ps

module tb_fft;

  parameter TWIDDLE_MULTIPLIERS = 3;
  // 0: behavioural banks with request checks; 1: evm_symbol_buffer with the macro models
  parameter REAL_BUFFER = 0;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.51 clk = ~clk;

  reg          start = 1'b0;
  reg  [15:0]  start_max = 16'd0;
  wire         busy;
  wire         done;
  wire [3:0]   exponent;
  wire [3:0]   fft_rd_en;
  wire [31:0]  fft_rd_addr;
  wire [127:0] fft_rd_data;
  wire [3:0]   fft_wr_en;
  wire [31:0]  fft_wr_addr;
  wire [127:0] fft_wr_data;

  evm_fft #(
    .TWIDDLE_MULTIPLIERS (TWIDDLE_MULTIPLIERS)
  ) u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_max   (start_max),
    .busy        (busy),
    .done        (done),
    .exponent    (exponent),
    .fft_rd_en   (fft_rd_en),
    .fft_rd_addr (fft_rd_addr),
    .fft_rd_data (fft_rd_data),
    .fft_wr_en   (fft_wr_en),
    .fft_wr_addr (fft_wr_addr),
    .fft_wr_data (fft_wr_data)
  );

  // Every case starts from this image of the transforming buffer and leaves its result here.
  reg [31:0] banks [0:1023];
  reg        capture_sel = 1'b0;
  event      load_event;
  event      dump_event;

  integer collisions = 0;
  integer idle_requests = 0;

  generate
    if (REAL_BUFFER) begin : g_buffer

      evm_symbol_buffer u_symbol_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .srst_n      (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .capture_sel (capture_sel),
        .cap_we      (1'b0),
        .cap_bank    (2'd0),
        .cap_addr    (8'd0),
        .cap_data    (32'd0),
        .cp_re       (1'b0),
        .cp_bank     (2'd0),
        .cp_addr     (8'd0),
        .cp_rdata    (),
        .fft_rd_en   (fft_rd_en),
        .fft_rd_addr (fft_rd_addr),
        .fft_rd_data (fft_rd_data),
        .fft_wr_en   (fft_wr_en),
        .fft_wr_addr (fft_wr_addr),
        .fft_wr_data (fft_wr_data),
        .be_rd_en    (1'b0),
        .be_rd_bank  (2'd0),
        .be_rd_addr  (8'd0),
        .be_rd_data  ()
      );

      // the transforming buffer is B when capture_sel is 0
      always @(load_event) begin : load
        integer address;
        for (address = 0; address < 256; address = address + 1) begin
          if (capture_sel) begin
            u_symbol_buffer.u_bank_a0.u_sram.mem[address] = banks[address];
            u_symbol_buffer.u_bank_a1.u_sram.mem[address] = banks[256 + address];
            u_symbol_buffer.u_bank_a2.u_sram.mem[address] = banks[512 + address];
            u_symbol_buffer.u_bank_a3.u_sram.mem[address] = banks[768 + address];
          end else begin
            u_symbol_buffer.u_bank_b0.u_sram.mem[address] = banks[address];
            u_symbol_buffer.u_bank_b1.u_sram.mem[address] = banks[256 + address];
            u_symbol_buffer.u_bank_b2.u_sram.mem[address] = banks[512 + address];
            u_symbol_buffer.u_bank_b3.u_sram.mem[address] = banks[768 + address];
          end
        end
      end

      always @(dump_event) begin : dump
        integer address;
        for (address = 0; address < 256; address = address + 1) begin
          if (capture_sel) begin
            banks[address] = u_symbol_buffer.u_bank_a0.u_sram.mem[address];
            banks[256 + address] = u_symbol_buffer.u_bank_a1.u_sram.mem[address];
            banks[512 + address] = u_symbol_buffer.u_bank_a2.u_sram.mem[address];
            banks[768 + address] = u_symbol_buffer.u_bank_a3.u_sram.mem[address];
          end else begin
            banks[address] = u_symbol_buffer.u_bank_b0.u_sram.mem[address];
            banks[256 + address] = u_symbol_buffer.u_bank_b1.u_sram.mem[address];
            banks[512 + address] = u_symbol_buffer.u_bank_b2.u_sram.mem[address];
            banks[768 + address] = u_symbol_buffer.u_bank_b3.u_sram.mem[address];
          end
        end
      end

    end else begin : g_model

      // Four banks with the symbol buffer's latency: a request sampled at edge E reaches the macro at
      // E+2, and read data is returned right after E+4. Reads that return nothing give X.
      reg [3:0]   mux_rd_en;
      reg [31:0]  mux_rd_addr;
      reg [3:0]   mux_wr_en;
      reg [31:0]  mux_wr_addr;
      reg [127:0] mux_wr_data;
      reg [3:0]   pin_rd_en;
      reg [31:0]  pin_rd_addr;
      reg [3:0]   pin_wr_en;
      reg [31:0]  pin_wr_addr;
      reg [127:0] pin_wr_data;
      reg [127:0] macro_rd_data;
      reg [127:0] wrapper_rd_data;
      reg [127:0] buffer_rd_data;

      assign fft_rd_data = buffer_rd_data;

      always @(posedge clk) begin : banks_model
        integer bank;
        reg [7:0] rd_address;
        reg [7:0] wr_address;
        mux_rd_en <= fft_rd_en;
        mux_rd_addr <= fft_rd_addr;
        mux_wr_en <= fft_wr_en;
        mux_wr_addr <= fft_wr_addr;
        mux_wr_data <= fft_wr_data;
        pin_rd_en <= mux_rd_en;
        pin_rd_addr <= mux_rd_addr;
        pin_wr_en <= mux_wr_en;
        pin_wr_addr <= mux_wr_addr;
        pin_wr_data <= mux_wr_data;
        for (bank = 0; bank < 4; bank = bank + 1) begin
          rd_address = pin_rd_addr[8*bank +: 8];
          wr_address = pin_wr_addr[8*bank +: 8];
          if (pin_rd_en[bank] && pin_wr_en[bank] && rd_address == wr_address) begin
            collisions = collisions + 1;
            $display("ERROR bank %0d address %0d read and written at one macro edge, %0t", bank, rd_address, $time);
          end
          if (pin_rd_en[bank])
            macro_rd_data[32*bank +: 32] <= banks[256*bank + rd_address];
          else
            macro_rd_data[32*bank +: 32] <= 32'bx;
          if (pin_wr_en[bank])
            banks[256*bank + wr_address] <= pin_wr_data[32*bank +: 32];
        end
        wrapper_rd_data <= macro_rd_data;
        buffer_rd_data <= wrapper_rd_data;
      end

    end
  endgenerate

  // no request outside a transform
  always @(posedge clk)
    if (!busy && !done && (fft_rd_en != 4'b0000 || fft_wr_en != 4'b0000))
      idle_requests = idle_requests + 1;

  // cases
  reg [31:0] input_image [0:1023];
  reg [31:0] expected_image [0:1023];
  reg [31:0] case_info [0:1];

  integer case_count;
  integer case_index;
  integer location;
  integer mismatches;
  integer failures = 0;
  integer start_edge;
  integer cycles;
  integer edge_count = 0;
  string  folder;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task load_case(input integer index);
    begin
      $readmemh($sformatf("%s/case%0d_in.hex", folder, index), input_image);
      $readmemh($sformatf("%s/case%0d_out.hex", folder, index), expected_image);
      $readmemh($sformatf("%s/case%0d_info.hex", folder, index), case_info);
      for (location = 0; location < 1024; location = location + 1)
        banks[location] = input_image[location];
      -> load_event;
    end
  endtask

  // one transform; a second start while busy must be ignored
  task run_case(input integer index, input reg stray_start);
    begin
      capture_sel = index[0];
      load_case(index);
      start_max <= case_info[0][15:0];
      start <= 1'b1;
      @(posedge clk);
      start_edge = edge_count;
      start <= 1'b0;
      start_max <= 16'hxxxx;
      @(posedge clk);
      if (stray_start) begin
        repeat (300) @(posedge clk);
        start_max <= 16'h0000;
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        start_max <= 16'hxxxx;
      end
      while (!done)
        @(posedge clk);
      // done is seen here one edge after it was set
      cycles = edge_count - start_edge - 1;

      // the last write reaches the macro two edges after done
      repeat (4) @(posedge clk);
      -> dump_event;
      #1;
      mismatches = 0;
      for (location = 0; location < 1024; location = location + 1) begin
        if (banks[location] !== expected_image[location]) begin
          if (mismatches < 8)
            $display("  bank %0d address %0d: got %08h, expected %08h", location / 256, location % 256,
                     banks[location], expected_image[location]);
          mismatches = mismatches + 1;
        end
      end
      if (exponent !== case_info[1][3:0]) begin
        $display("  exponent %0d, expected %0d", exponent, case_info[1][3:0]);
        mismatches = mismatches + 1;
      end
      if (mismatches != 0)
        failures = failures + 1;
      $display("CASE %0d buffer %0d multipliers %0d cycles %0d exponent %0d mismatches %0d", index, REAL_BUFFER, TWIDDLE_MULTIPLIERS,
               cycles, exponent, mismatches);
      repeat (5) @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      folder = ".";
    if (!$value$plusargs("count=%d", case_count))
      case_count = 1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (case_index = 0; case_index < case_count; case_index = case_index + 1)
      run_case(case_index, case_index == 1);

    // a core reset in mid-transform leaves the unit idle, and the next transform is whole
    load_case(0);
    start_max <= case_info[0][15:0];
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_max <= 16'hxxxx;
    repeat (700) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    if (busy !== 1'b0 || done !== 1'b0 || fft_rd_en !== 4'b0000 || fft_wr_en !== 4'b0000) begin
      $display("  outputs active in reset");
      failures = failures + 1;
    end
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    run_case(0, 1'b0);

    if (collisions != 0 || idle_requests != 0)
      failures = failures + 1;
    if (failures == 0)
      $display("PASS tb_fft buffer %0d multipliers %0d", REAL_BUFFER, TWIDDLE_MULTIPLIERS);
    else
      $display("FAIL tb_fft buffer %0d multipliers %0d: %0d failures, %0d collisions, %0d idle requests",
               REAL_BUFFER, TWIDDLE_MULTIPLIERS, failures, collisions, idle_requests);
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("FAIL tb_fft buffer %0d multipliers %0d: timeout", REAL_BUFFER, TWIDDLE_MULTIPLIERS);
    $finish;
  end

endmodule
