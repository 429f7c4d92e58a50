// Unit testbench for evm_apb_regs with both reset synchronizers and a core model
`timescale 1ns / 1ps

module tb_apb_regs;

  // clocks and resets
  reg pclk = 1'b0;
  reg clk = 1'b0;
  reg presetn_port = 1'b0;
  reg rst_n_port = 1'b0;

  always #10.0 pclk = ~pclk;
  reg clk_running = 1'b1;

  // the core clock can be stopped to hold a request in the crossing
  always #6.51 clk = ~clk & clk_running;

  wire apb_rst_n;
  wire core_srst_n;
  wire core_rst_n;

  evm_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn_port),
    .test_mode (1'b0),
    .srst_n    (),
    .rst_n     (apb_rst_n)
  );

  evm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n_port),
    .test_mode (1'b0),
    .srst_n    (core_srst_n),
    .rst_n     (core_rst_n)
  );

  // APB master signals
  reg  [13:0] paddr = 14'd0;
  reg         psel = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite = 1'b0;
  reg  [31:0] pwdata = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  // core side
  wire        cfg_run;
  wire        cfg_nr_mode;
  wire        cfg_track;
  wire [27:0] cfg_nco_step;
  wire [4:0]  cfg_window;
  wire [17:0] cfg_frame_offset;
  wire [1:0]  cfg_comb_code;
  wire [7:0]  cfg_ref_start;
  wire [8:0]  cfg_cell_id;
  wire [97:0] cfg_symtab;
  wire [24:0] cfg_rb_mask;
  wire [9:0]  cfg_meas_len;
  wire        cfg_update;
  wire        cmd_start;
  wire        mem_req;
  wire        mem_sel;
  wire        mem_we;
  wire [8:0]  mem_addr;
  wire [31:0] mem_wdata;
  reg         mem_ack;
  reg  [31:0] mem_rdata;

  reg         est_valid = 1'b0;
  reg         meas_armed = 1'b0;
  reg         meas_running = 1'b0;
  reg         dump_busy = 1'b0;
  reg         grid_running = 1'b0;
  reg         overrun = 1'b0;
  reg  [15:0] dropped = 16'd0;
  reg  [15:0] symbols = 16'd0;

  evm_apb_regs u_apb (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .apb_paddr        (paddr),
    .apb_psel         (psel),
    .apb_pwrite       (pwrite),
    .apb_pwdata       (pwdata),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_run          (cfg_run),
    .cfg_nr_mode      (cfg_nr_mode),
    .cfg_track        (cfg_track),
    .cfg_nco_step     (cfg_nco_step),
    .cfg_window       (cfg_window),
    .cfg_frame_offset (cfg_frame_offset),
    .cfg_comb_code    (cfg_comb_code),
    .cfg_ref_start    (cfg_ref_start),
    .cfg_cell_id      (cfg_cell_id),
    .cfg_symtab       (cfg_symtab),
    .cfg_rb_mask      (cfg_rb_mask),
    .cfg_meas_len     (cfg_meas_len),
    .cfg_update       (cfg_update),
    .cmd_start        (cmd_start),
    .mem_req          (mem_req),
    .mem_sel          (mem_sel),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack),
    .mem_rdata        (mem_rdata),
    .est_valid        (est_valid),
    .meas_armed       (meas_armed),
    .meas_running     (meas_running),
    .dump_busy        (dump_busy),
    .grid_running     (grid_running),
    .overrun          (overrun),
    .dropped          (dropped),
    .symbols          (symbols)
  );

  integer errors = 0;

  task automatic fail(input [8*96-1:0] what);
    begin
      errors = errors + 1;
      $display("ERROR %0t: %0s", $realtime, what);
    end
  endtask

  // core model
  // It answers a held memory request after core_delay cycles and counts every
  // request it serves, so a request served twice or lost shows up.
  reg  [31:0] channel_memory [0:511];
  reg  [31:0] accumulator_memory [0:511];
  integer     core_delay = 3;
  integer     core_wait = 0;
  integer     served = 0;
  reg  [42:0] held_request;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_ack <= 1'b0;
      core_wait <= 0;
    end else begin
      mem_ack <= 1'b0;
      if (mem_req & ~mem_ack) begin
        if (core_wait == 0)
          held_request <= {mem_sel, mem_we, mem_addr, mem_wdata};
        else if (held_request !== {mem_sel, mem_we, mem_addr, mem_wdata})
          fail("memory request changed while held");
        if (core_wait >= core_delay) begin
          mem_ack <= 1'b1;
          core_wait <= 0;
          served = served + 1;
          if (mem_we & ~mem_sel)
            channel_memory[mem_addr] <= mem_wdata;
          if (mem_we & mem_sel)
            accumulator_memory[mem_addr] <= mem_wdata;
          mem_rdata <= mem_sel ? accumulator_memory[mem_addr] : channel_memory[mem_addr];
        end else begin
          core_wait <= core_wait + 1;
        end
      end
    end
  end

  // configuration monitor
  // The core copies may change only with cfg_update or in a core reset.
  wire [205:0] cfg_vector = {cfg_meas_len, cfg_rb_mask, cfg_symtab, cfg_cell_id, cfg_ref_start,
                             cfg_comb_code, cfg_frame_offset, cfg_window, cfg_nco_step, cfg_track,
                             cfg_nr_mode, cfg_run};
  reg  [205:0] cfg_previous;
  integer      updates = 0;
  integer      starts = 0;

  always @(posedge clk) begin
    #0.5;
    if (core_rst_n === 1'b1 && cfg_vector !== cfg_previous && cfg_update !== 1'b1)
      fail("core configuration changed without cfg_update");
    if (cmd_start === 1'b1 && cfg_update !== 1'b1)
      fail("cmd_start without cfg_update");
    if (cfg_update === 1'b1)
      updates = updates + 1;
    if (cmd_start === 1'b1)
      starts = starts + 1;
    cfg_previous = cfg_vector;
  end

  // APB master
  reg [31:0] read_data;
  reg        read_error;
  integer    wait_states;

  // apb_transfer starts its setup phase after the next pclk edge, apb_transfer_now
  // at once (for an access in the same cycle as a reset release)
  task automatic apb_transfer(input [13:0] address, input write, input [31:0] data);
    begin
      @(posedge pclk);
      #1;
      apb_transfer_now(address, write, data);
    end
  endtask

  task automatic apb_transfer_now(input [13:0] address, input write, input [31:0] data);
    integer timeout;
    begin
      psel = 1'b1;
      penable = 1'b0;
      paddr = address;
      pwrite = write;
      pwdata = data;
      @(posedge pclk);
      #1;
      penable = 1'b1;
      wait_states = 0;
      timeout = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && timeout < 5000) begin
        wait_states = wait_states + 1;
        timeout = timeout + 1;
        @(posedge pclk);
      end
      if (timeout >= 5000)
        fail("APB transfer timed out");
      read_data = prdata;
      read_error = pslverr;
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic write_expect(input [13:0] address, input [31:0] data, input error_expected);
    begin
      apb_transfer(address, 1'b1, data);
      if (read_error !== error_expected) begin
        $display("  write 0x%04h: pslverr %b, expected %b", address, read_error, error_expected);
        fail("write response");
      end
    end
  endtask

  task automatic read_expect(input [13:0] address, input [31:0] expected, input error_expected);
    begin
      apb_transfer(address, 1'b0, 32'd0);
      if (read_error !== error_expected || (!error_expected && read_data !== expected)) begin
        $display("  read 0x%04h: 0x%08h pslverr %b, expected 0x%08h pslverr %b", address, read_data,
                 read_error, expected, error_expected);
        fail("read response");
      end
    end
  endtask

  task automatic register_no_wait(input [13:0] address);
    begin
      apb_transfer(address, 1'b0, 32'd0);
      if (wait_states != 0) begin
        $display("  read 0x%04h took %0d wait states", address, wait_states);
        fail("register access not in the first access cycle");
      end
    end
  endtask

  task automatic wait_pending_clear;
    integer guard;
    begin
      guard = 0;
      apb_transfer(14'h024, 1'b0, 32'd0);
      while (read_data[0] && guard < 100) begin
        guard = guard + 1;
        apb_transfer(14'h024, 1'b0, 32'd0);
      end
      if (guard >= 100)
        fail("STATUS.pending never cleared");
    end
  endtask

  task automatic wait_core_ready;
    integer guard;
    begin
      guard = 0;
      apb_transfer(14'h024, 1'b0, 32'd0);
      while (read_data[1] && guard < 100) begin
        guard = guard + 1;
        apb_transfer(14'h024, 1'b0, 32'd0);
      end
      if (guard >= 100)
        fail("STATUS core in reset never cleared");
    end
  endtask

  // register map
  localparam [13:0] ID       = 14'h000;
  localparam [13:0] CTRL     = 14'h004;
  localparam [13:0] NCO_STEP = 14'h008;
  localparam [13:0] WINDOW   = 14'h00C;
  localparam [13:0] FRAME    = 14'h010;
  localparam [13:0] REF      = 14'h014;
  localparam [13:0] RB_MASK  = 14'h018;
  localparam [13:0] MEAS_LEN = 14'h01C;
  localparam [13:0] APPLY    = 14'h020;
  localparam [13:0] STATUS   = 14'h024;
  localparam [13:0] DROPPED  = 14'h028;
  localparam [13:0] SYMBOLS  = 14'h02C;
  localparam [13:0] SYMTAB   = 14'h040;
  localparam [13:0] CHANNEL  = 14'h1000;
  localparam [13:0] ACCUMULATOR = 14'h2000;

  task automatic check_reset_values;
    integer row;
    begin
      read_expect(ID, 32'h0E7A0600, 1'b0);
      read_expect(CTRL, 32'd0, 1'b0);
      read_expect(NCO_STEP, 32'd0, 1'b0);
      read_expect(WINDOW, 32'd8, 1'b0);
      read_expect(FRAME, 32'd0, 1'b0);
      read_expect(REF, 32'h5503, 1'b0);
      read_expect(RB_MASK, 32'h1FFFFFF, 1'b0);
      read_expect(MEAS_LEN, 32'd1, 1'b0);
      read_expect(APPLY, 32'd0, 1'b0);
      for (row = 0; row < 14; row = row + 1)
        read_expect(SYMTAB + 4 * row, 32'd0, 1'b0);
    end
  endtask

  // a full configuration, as written and as the core must see it
  reg [205:0] expected_core;

  task automatic write_configuration(input [31:0] seed);
    integer row;
    reg [31:0] value;
    reg [97:0] symtab_value;
    begin
      value = seed;
      write_expect(CTRL, value, 1'b0);
      expected_core[2:0] = value[2:0];
      value = value * 32'd1103515245 + 32'd12345;
      write_expect(NCO_STEP, value, 1'b0);
      expected_core[30:3] = value[27:0];
      write_expect(WINDOW, {27'd0, seed[4:0] % 5'd17}, 1'b0);
      expected_core[35:31] = seed[4:0] % 5'd17;
      value = value * 32'd1103515245 + 32'd12345;
      write_expect(FRAME, value, 1'b0);
      expected_core[53:36] = value[17:0];
      value = value * 32'd1103515245 + 32'd12345;
      write_expect(REF, value, 1'b0);
      expected_core[55:54] = value[1:0];
      expected_core[63:56] = value[15:8];
      expected_core[72:64] = value[24:16];
      for (row = 0; row < 14; row = row + 1) begin
        value = value * 32'd1103515245 + 32'd12345;
        write_expect(SYMTAB + 4 * row, value, 1'b0);
        symtab_value[7*row +: 7] = value[6:0];
      end
      expected_core[170:73] = symtab_value;
      value = value * 32'd1103515245 + 32'd12345;
      write_expect(RB_MASK, value, 1'b0);
      expected_core[195:171] = value[24:0];
      write_expect(MEAS_LEN, {22'd0, seed[9:0]}, 1'b0);
      expected_core[205:196] = (seed[9:0] == 10'd0) ? 10'd1 : seed[9:0];
    end
  endtask

  task automatic check_core_configuration(input [205:0] expected, input [8*48-1:0] what);
    begin
      if (cfg_vector !== expected) begin
        $display("  core 0x%052h", cfg_vector);
        $display("  want 0x%052h", expected);
        fail(what);
      end
    end
  endtask

  localparam [205:0] CORE_RESET = {10'd1, 25'h1FFFFFF, 98'd0, 9'd0, 8'h55, 2'd3, 18'd0, 5'd8, 28'd0, 3'd0};

  integer    row;
  integer    delay_cycles;
  integer    served_before;
  integer    updates_before;
  integer    starts_before;
  reg [31:0] value;
  reg [205:0] first_configuration;
  reg [205:0] second_configuration;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (row = 0; row < 512; row = row + 1) begin
      channel_memory[row] = 32'hC0000000 | row;
      accumulator_memory[row] = 32'hA0000000 | row;
    end
    cfg_previous = 206'd0;

    // power-up with both resets low
    repeat (6) @(posedge pclk);
    #3;
    presetn_port = 1'b1;
    rst_n_port = 1'b1;
    repeat (4) @(posedge pclk);

    // reset values
    $display("test reset values");
    check_reset_values;
    wait_core_ready;
    read_expect(STATUS, 32'd0, 1'b0);
    read_expect(DROPPED, 32'd0, 1'b0);
    read_expect(SYMBOLS, 32'd0, 1'b0);
    check_core_configuration(CORE_RESET, "core copies after reset");

    // register accesses
    $display("test register access");
    register_no_wait(ID);
    register_no_wait(STATUS);
    write_expect(CTRL, 32'hFFFFFFFF, 1'b0);
    read_expect(CTRL, 32'd7, 1'b0);
    write_expect(NCO_STEP, 32'hFFFFFFFF, 1'b0);
    read_expect(NCO_STEP, 32'h0FFFFFFF, 1'b0);
    write_expect(FRAME, 32'hFFFFFFFF, 1'b0);
    read_expect(FRAME, 32'h3FFFF, 1'b0);
    write_expect(REF, 32'hFFFFFFFF, 1'b0);
    read_expect(REF, 32'h1FFFF03, 1'b0);
    write_expect(RB_MASK, 32'hFFFFFFFF, 1'b0);
    read_expect(RB_MASK, 32'h1FFFFFF, 1'b0);
    write_expect(RB_MASK, 32'h0, 1'b0);
    read_expect(RB_MASK, 32'h0, 1'b0);
    write_expect(MEAS_LEN, 32'hFFFFFFFF, 1'b0);
    read_expect(MEAS_LEN, 32'h3FF, 1'b0);
    write_expect(MEAS_LEN, 32'h0, 1'b0);
    read_expect(MEAS_LEN, 32'h0, 1'b0);
    for (row = 0; row < 14; row = row + 1) begin
      write_expect(SYMTAB + 4 * row, 32'hFFFFFF80 | (row * 9), 1'b0);
    end
    for (row = 0; row < 14; row = row + 1) begin
      read_expect(SYMTAB + 4 * row, (row * 9) & 32'h7F, 1'b0);
    end

    // window clamp
    write_expect(WINDOW, 32'd16, 1'b0);
    read_expect(WINDOW, 32'd16, 1'b0);
    write_expect(WINDOW, 32'd17, 1'b0);
    read_expect(WINDOW, 32'd16, 1'b0);
    write_expect(WINDOW, 32'hFFFFFFFF, 1'b0);
    read_expect(WINDOW, 32'd16, 1'b0);
    write_expect(WINDOW, 32'd15, 1'b0);
    read_expect(WINDOW, 32'd15, 1'b0);
    write_expect(WINDOW, 32'd0, 1'b0);
    read_expect(WINDOW, 32'd0, 1'b0);

    // read-only and undefined offsets
    write_expect(ID, 32'h12345678, 1'b0);
    read_expect(ID, 32'h0E7A0600, 1'b0);
    write_expect(DROPPED, 32'hFFFF, 1'b0);
    read_expect(DROPPED, 32'd0, 1'b0);
    write_expect(SYMBOLS, 32'hFFFF, 1'b0);
    read_expect(SYMBOLS, 32'd0, 1'b0);
    write_expect(14'h030, 32'hFFFFFFFF, 1'b0);
    read_expect(14'h030, 32'd0, 1'b0);
    read_expect(14'h078, 32'd0, 1'b0);
    read_expect(14'h07C, 32'd0, 1'b0);
    read_expect(14'h0FC, 32'd0, 1'b0);
    read_expect(14'h3000, 32'd0, 1'b0);
    write_expect(14'h3FFC, 32'hFFFFFFFF, 1'b0);
    read_expect(14'h3FFC, 32'd0, 1'b0);
    read_expect(14'h007, 32'd7, 1'b0);
    read_expect(14'h017, 32'h1FFFF03, 1'b0);
    if (updates != 0)
      fail("core configuration changed without APPLY");

    // apply
    $display("test apply");
    write_configuration(32'h0000_0135);
    first_configuration = expected_core;
    updates_before = updates;
    starts_before = starts;
    write_expect(APPLY, 32'd1, 1'b0);
    read_expect(STATUS, 32'd1, 1'b0);
    wait_pending_clear;
    if (updates != updates_before + 1 || starts != starts_before)
      fail("apply gave the wrong number of updates or starts");
    check_core_configuration(first_configuration, "core copies after apply");

    // apply and start
    updates_before = updates;
    write_expect(APPLY, 32'd2, 1'b0);
    wait_pending_clear;
    if (updates != updates_before + 1 || starts != starts_before + 1)
      fail("start gave the wrong number of updates or starts");

    // neither bit does nothing
    updates_before = updates;
    write_expect(APPLY, 32'hFFFFFFFC, 1'b0);
    read_expect(STATUS, 32'd0, 1'b0);
    repeat (20) @(posedge pclk);
    if (updates != updates_before)
      fail("APPLY with neither bit applied");

    // APPLY while pending, and register writes while pending
    $display("test apply while pending");
    write_configuration(32'h0000_02E6);
    second_configuration = expected_core;
    updates_before = updates;
    @(negedge clk);
    clk_running = 1'b0;
    write_expect(APPLY, 32'd1, 1'b0);
    write_expect(CTRL, 32'd2, 1'b0);
    write_expect(APPLY, 32'd3, 1'b1);
    read_expect(STATUS, 32'd1, 1'b0);
    write_expect(APPLY, 32'd1, 1'b1);
    clk_running = 1'b1;
    wait_pending_clear;
    if (updates != updates_before + 1)
      fail("APPLY while pending took effect");
    check_core_configuration(second_configuration, "core took a register written while pending");
    read_expect(CTRL, 32'd2, 1'b0);
    write_configuration(32'h0000_0000);
    // MEAS_LEN of 0 reaches the core as 1
    write_expect(APPLY, 32'd1, 1'b0);
    wait_pending_clear;
    check_core_configuration(expected_core, "core copies after the second apply");
    if (cfg_meas_len !== 10'd1)
      fail("MEAS_LEN of 0 did not act as 1");
    read_expect(MEAS_LEN, 32'd0, 1'b0);

    // status crossing
    $display("test status crossing");
    est_valid = 1'b1;
    meas_running = 1'b1;
    grid_running = 1'b1;
    dropped = 16'hBEEF;
    symbols = 16'h1234;
    repeat (20) @(posedge pclk);
    read_expect(STATUS, 32'h54, 1'b0);
    read_expect(DROPPED, 32'hBEEF, 1'b0);
    read_expect(SYMBOLS, 32'h1234, 1'b0);
    est_valid = 1'b0;
    meas_running = 1'b0;
    grid_running = 1'b0;
    meas_armed = 1'b1;
    dump_busy = 1'b1;
    overrun = 1'b1;
    dropped = 16'h0001;
    symbols = 16'hFFFF;
    repeat (20) @(posedge pclk);
    read_expect(STATUS, 32'hA8, 1'b0);
    read_expect(DROPPED, 32'h0001, 1'b0);
    read_expect(SYMBOLS, 32'hFFFF, 1'b0);
    meas_armed = 1'b0;
    dump_busy = 1'b0;
    overrun = 1'b0;

    // memory window
    $display("test memory window");
    for (core_delay = 0; core_delay < 400; core_delay = core_delay + 57) begin
      served_before = served;
      read_expect(CHANNEL + 4 * 5, 32'hC0000005, 1'b0);
      if (core_delay > 10 && wait_states < core_delay * 13 / 20)
        fail("memory read answered before the core");
      read_expect(ACCUMULATOR + 4 * 511, 32'hA00001FF, 1'b0);
      write_expect(CHANNEL + 4 * (core_delay + 1), 32'h11110000 + core_delay, 1'b0);
      read_expect(CHANNEL + 4 * (core_delay + 1), 32'h11110000 + core_delay, 1'b0);
      write_expect(ACCUMULATOR + 4 * core_delay, 32'h22220000 + core_delay, 1'b0);
      read_expect(ACCUMULATOR + 4 * core_delay, 32'h22220000 + core_delay, 1'b0);
      if (served != served_before + 6)
        fail("core served the wrong number of memory requests");
    end
    core_delay = 2;
    // words above 511 alias
    read_expect(CHANNEL + 4 * 512 + 4 * 5, 32'hC0000005, 1'b0);
    write_expect(ACCUMULATOR + 4 * 1023, 32'h33333333, 1'b0);
    if (accumulator_memory[511] !== 32'h33333333)
      fail("accumulator word 1023 did not alias to 511");
    // a register access right after a memory access
    read_expect(CHANNEL + 4 * 7, 32'hC0000007, 1'b0);
    register_no_wait(ID);

    // core reset during a memory access
    $display("test core reset during a memory access");
    core_delay = 300;
    served_before = served;
    fork
      begin
        read_expect(CHANNEL + 4 * 9, 32'd0, 1'b1);
      end
      begin
        repeat (40) @(posedge clk);
        #2;
        rst_n_port = 1'b0;
        repeat (5) @(posedge clk);
        #2;
        rst_n_port = 1'b1;
      end
    join
    if (served != served_before)
      fail("memory request served across the core reset");
    core_delay = 2;
    check_core_configuration(CORE_RESET, "core copies after a core reset");

    // The shortest core reset. The core is ready again before the APB side has
    // seen the reset, while the request it dropped is still up.
    $display("test short core reset during a memory access");
    wait_core_ready;
    core_delay = 300;
    served_before = served;
    fork
      begin
        read_expect(CHANNEL + 4 * 11, 32'd0, 1'b1);
      end
      begin
        repeat (40) @(posedge clk);
        #2;
        rst_n_port = 1'b0;
        @(posedge clk);
        #2;
        rst_n_port = 1'b1;
      end
    join
    repeat (700) @(posedge clk);
    if (served != served_before)
      fail("memory request served again after a short core reset");
    core_delay = 2;

    // core reset alone, with registers served and memory and APPLY refused
    $display("test core reset alone");
    est_valid = 1'b1;
    grid_running = 1'b1;
    dropped = 16'd3;
    symbols = 16'd4;
    repeat (20) @(posedge pclk);
    read_expect(STATUS, 32'h44, 1'b0);
    read_expect(DROPPED, 32'd3, 1'b0);
    rst_n_port = 1'b0;
    repeat (8) @(posedge pclk);
    read_expect(STATUS, 32'd2, 1'b0);
    read_expect(DROPPED, 32'd0, 1'b0);
    read_expect(SYMBOLS, 32'd0, 1'b0);
    est_valid = 1'b0;
    grid_running = 1'b0;
    dropped = 16'd0;
    symbols = 16'd0;
    write_expect(CTRL, 32'd5, 1'b0);
    read_expect(CTRL, 32'd5, 1'b0);
    served_before = served;
    updates_before = updates;
    read_expect(CHANNEL, 32'd0, 1'b1);
    write_expect(ACCUMULATOR + 4 * 10, 32'hDEADBEEF, 1'b1);
    write_expect(APPLY, 32'd1, 1'b1);
    read_expect(STATUS, 32'd2, 1'b0);
    // an access in the first pclk cycle after rst_n rises still sees the core in reset
    @(posedge pclk);
    #1;
    rst_n_port = 1'b1;
    read_expect(CHANNEL, 32'd0, 1'b1);
    wait_core_ready;
    read_expect(ACCUMULATOR + 4 * 10, 32'hA000000A, 1'b0);
    if (served != served_before + 1 || updates != updates_before)
      fail("core acted on a request refused in reset");
    if (accumulator_memory[10] !== 32'hA000000A)
      fail("a refused memory write took effect");
    repeat (40) @(posedge clk);
    if (updates != updates_before)
      fail("core took the configuration again after its reset");
    check_core_configuration(CORE_RESET, "core copies after the release");

    // core reset with an apply pending
    write_configuration(32'h0000_0077);
    rst_n_port = 1'b0;
    apb_transfer(APPLY, 1'b1, 32'd1);
    repeat (3) @(posedge pclk);
    #1;
    rst_n_port = 1'b1;
    wait_core_ready;
    wait_pending_clear;
    write_expect(APPLY, 32'd1, 1'b0);
    wait_pending_clear;
    check_core_configuration(expected_core, "apply after a core reset");

    // presetn alone in mid-traffic, during a held memory write
    $display("test presetn alone");
    core_delay = 30;
    served_before = served;
    updates_before = updates;
    second_configuration = cfg_vector;
    fork
      begin
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        paddr = CHANNEL + 4 * 100;
        pwrite = 1'b1;
        pwdata = 32'h5A5A5A5A;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        repeat (6) @(posedge pclk);
        #1;
        presetn_port = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        if (pready !== 1'b0)
          fail("memory write completed before the core answered");
      end
    join
    repeat (4) @(posedge pclk);
    // an access in the first cycle after presetn rises completes normally
    #1;
    presetn_port = 1'b1;
    apb_transfer_now(ID, 1'b0, 32'd0);
    if (read_error !== 1'b0 || read_data !== 32'h0E7A0600)
      fail("register read in the first cycle after presetn");
    // The slave leaves reset three edges after presetn rises and decides two
    // edges later, once its synchronizers hold the core's levels again.
    if (wait_states != 5)
      fail("wait states of the first access after presetn");
    $display("  register read in the first cycle after presetn: %0d wait states", wait_states);
    check_reset_values;
    read_expect(STATUS, 32'd0, 1'b0);
    repeat (60) @(posedge clk);
    if (served != served_before + 1)
      fail("a memory write in flight at presetn was served twice or lost");
    if (channel_memory[100] !== 32'h5A5A5A5A)
      fail("memory write held across presetn did not land");
    check_core_configuration(second_configuration, "core configuration changed at presetn");
    if (updates != updates_before)
      fail("presetn gave a cfg_update");
    core_delay = 2;
    read_expect(CHANNEL + 4 * 100, 32'h5A5A5A5A, 1'b0);
    read_expect(CHANNEL + 4 * 101, 32'hC0000065, 1'b0);

    // presetn in the middle of a memory read that the core is still serving
    core_delay = 200;
    served_before = served;
    fork
      begin
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        paddr = CHANNEL + 4 * 102;
        pwrite = 1'b0;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        repeat (12) @(posedge pclk);
        #1;
        presetn_port = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        repeat (2) @(posedge pclk);
        #1;
        presetn_port = 1'b1;
      end
    join
    if (served != served_before)
      fail("core answered a read of 200 cycles within 14 pclk cycles");
    // The first access after presetn reads another word while the core is
    // still serving the abandoned one.
    apb_transfer_now(CHANNEL + 4 * 103, 1'b0, 32'd0);
    if (read_error !== 1'b0 || read_data !== 32'hC0000067)
      fail("memory read in the first cycle after presetn");
    if (served != served_before + 2)
      fail("an abandoned memory read was not served exactly once");
    core_delay = 2;
    read_expect(ACCUMULATOR + 4 * 3, 32'hA0000003, 1'b0);

    // presetn with an apply pending, which the core takes whole or not at all
    $display("test presetn with an apply pending");
    for (delay_cycles = 0; delay_cycles < 8; delay_cycles = delay_cycles + 1) begin
      write_configuration(32'h0000_0300 + 37 * delay_cycles);
      second_configuration = expected_core;
      first_configuration = cfg_vector;
      updates_before = updates;
      write_expect(APPLY, 32'd1, 1'b0);
      repeat (delay_cycles) @(posedge clk);
      #1;
      presetn_port = 1'b0;
      repeat (3) @(posedge pclk);
      #1;
      presetn_port = 1'b1;
      repeat (40) @(posedge pclk);
      if (updates == updates_before)
        check_core_configuration(first_configuration, "shadow partly taken at presetn");
      else if (updates == updates_before + 1)
        check_core_configuration(second_configuration, "shadow partly taken at presetn");
      else
        fail("shadow taken twice at presetn");
      read_expect(STATUS, 32'd0, 1'b0);
    end

    // both resets together
    $display("test both resets");
    presetn_port = 1'b0;
    rst_n_port = 1'b0;
    repeat (5) @(posedge pclk);
    #1;
    presetn_port = 1'b1;
    rst_n_port = 1'b1;
    // the core leaves reset at about the same time, so either answer is right
    apb_transfer_now(CHANNEL + 4 * 6, 1'b0, 32'd0);
    if (read_error === 1'b0 && read_data !== 32'hC0000006)
      fail("memory read in the first cycle after both resets");
    $display("  memory read in the first cycle after both resets: pslverr %b", read_error);
    check_reset_values;
    wait_core_ready;
    check_core_configuration(CORE_RESET, "core copies after both resets");
    read_expect(CHANNEL + 4 * 100, 32'h5A5A5A5A, 1'b0);

    if (errors == 0)
      $display("PASS tb_apb_regs");
    else
      $display("FAIL tb_apb_regs: %0d errors", errors);
    $finish;
  end

endmodule
