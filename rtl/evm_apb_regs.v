// APB3 slave with the configuration, status and memory crossings to the core
//
// Configuration registers live in the pclk domain. APPLY copies them into a held
// shadow and hands it to the core through a four-phase handshake, so the core's
// copies (cfg_*) only ever change at once, from a word that cannot move. Status
// comes back the same way as a repeated snapshot, and a memory access is carried
// to the core as a held request, with apb_pready low until the core answers.
module evm_apb_regs (
  input  wire        pclk,
  input  wire        presetn,
  input  wire [13:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  input  wire        clk,
  input  wire        rst_n,
  output wire        cfg_run,
  output wire        cfg_nr_mode,
  output wire        cfg_track,
  output wire [27:0] cfg_nco_step,
  output wire [4:0]  cfg_window,
  output wire [17:0] cfg_frame_offset,
  output wire [1:0]  cfg_comb_code,
  output wire [7:0]  cfg_ref_start,
  output wire [8:0]  cfg_cell_id,
  output wire [97:0] cfg_symtab,
  output wire [24:0] cfg_rb_mask,
  output wire [9:0]  cfg_meas_len,
  output wire        cfg_update,
  output wire        cmd_start,

  output wire        mem_req,
  output wire        mem_sel,
  output wire        mem_we,
  output wire [8:0]  mem_addr,
  output wire [31:0] mem_wdata,
  input  wire        mem_ack,
  input  wire [31:0] mem_rdata,

  input  wire        est_valid,
  input  wire        meas_armed,
  input  wire        meas_running,
  input  wire        dump_busy,
  input  wire        grid_running,
  input  wire        overrun,
  input  wire [15:0] dropped,
  input  wire [15:0] symbols
);

  localparam [31:0] IDENTITY = 32'h0E7A0600;

  localparam [9:0] WORD_ID       = 10'd0;
  localparam [9:0] WORD_CTRL     = 10'd1;
  localparam [9:0] WORD_NCO_STEP = 10'd2;
  localparam [9:0] WORD_WINDOW   = 10'd3;
  localparam [9:0] WORD_FRAME    = 10'd4;
  localparam [9:0] WORD_REF      = 10'd5;
  localparam [9:0] WORD_RB_MASK  = 10'd6;
  localparam [9:0] WORD_MEAS_LEN = 10'd7;
  localparam [9:0] WORD_APPLY    = 10'd8;
  localparam [9:0] WORD_STATUS   = 10'd9;
  localparam [9:0] WORD_DROPPED  = 10'd10;
  localparam [9:0] WORD_SYMBOLS  = 10'd11;

  localparam CONFIG_WIDTH = 207;
  localparam STATUS_WIDTH = 38;
  localparam MEMORY_WIDTH = 43;

  // core configuration after reset, the registers' reset values without start
  localparam [CONFIG_WIDTH-1:0] CONFIG_RESET = {1'b0, 10'd1, 25'h1FFFFFF, 98'd0, 9'd0, 8'h55,
                                                2'd3, 18'd0, 5'd8, 28'd0, 3'd0};

  // ready flags
  // Each side counts two edges after its reset before it acts, so that its own
  // synchronizers hold the other side's levels again. The flag also tells the
  // other side that this one is out of reset.
  reg  [1:0] apb_settle;
  reg  [1:0] core_settle;
  wire       apb_ready = apb_settle[1];
  wire       core_ready = core_settle[1];
  wire       apb_ready_synced;
  wire       core_ready_synced;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_settle <= 2'b00;
    else
      apb_settle <= {apb_settle[0], 1'b1};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_settle <= 2'b00;
    else
      core_settle <= {core_settle[0], 1'b1};
  end

  evm_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ready),
    .q     (core_ready_synced)
  );

  evm_sync u_apb_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_ready),
    .q     (apb_ready_synced)
  );

  // configuration registers
  reg        ctrl_run;
  reg        ctrl_nr_mode;
  reg        ctrl_track;
  reg [27:0] nco_step;
  reg [4:0]  window;
  reg [17:0] frame_offset;
  reg [1:0]  comb_code;
  reg [7:0]  ref_start;
  reg [8:0]  cell_id;
  reg [24:0] rb_mask;
  reg [9:0]  meas_len;
  wire [97:0] symtab;
  wire [6:0]  symtab_row [0:13];

  // access decode
  // Every access is decided in its setup phase, which APB3 allows because the
  // address, direction and write data are valid there. apb_penable is not needed.
  wire       memory_busy;
  wire [9:0] word = apb_paddr[11:2];
  wire       region_registers = (apb_paddr[13:12] == 2'd0);
  wire       region_memory = (apb_paddr[13:12] == 2'd1) | (apb_paddr[13:12] == 2'd2);
  wire       handle = apb_psel & ~apb_pready & ~memory_busy & apb_ready;
  wire       register_write = handle & region_registers & apb_pwrite;
  wire       symtab_word = (word[9:4] == 6'd1) & (word[3:0] < 4'd14);
  wire [3:0] symtab_index = word[3:0];

  // WINDOW values above 16 are stored as 16
  wire [4:0] window_written = (apb_pwdata[4] & (apb_pwdata[3:0] != 4'd0)) ? 5'd16 : apb_pwdata[4:0];

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_run <= 1'b0;
      ctrl_nr_mode <= 1'b0;
      ctrl_track <= 1'b0;
      nco_step <= 28'd0;
      window <= 5'd8;
      frame_offset <= 18'd0;
      comb_code <= 2'd3;
      ref_start <= 8'h55;
      cell_id <= 9'd0;
      rb_mask <= 25'h1FFFFFF;
      meas_len <= 10'd1;
    end else if (register_write) begin
      case (word)
        WORD_CTRL: begin
          ctrl_run <= apb_pwdata[0];
          ctrl_nr_mode <= apb_pwdata[1];
          ctrl_track <= apb_pwdata[2];
        end
        WORD_NCO_STEP:
          nco_step <= apb_pwdata[27:0];
        WORD_WINDOW:
          window <= window_written;
        WORD_FRAME:
          frame_offset <= apb_pwdata[17:0];
        WORD_REF: begin
          comb_code <= apb_pwdata[1:0];
          ref_start <= apb_pwdata[15:8];
          cell_id <= apb_pwdata[24:16];
        end
        WORD_RB_MASK:
          rb_mask <= apb_pwdata[24:0];
        WORD_MEAS_LEN:
          meas_len <= apb_pwdata[9:0];
        default: ;
      endcase
    end
  end

  // symbol table, row t at bits 7t+6:7t
  // One register per row with a constant slice: Yosys's reading of a write to
  // symtab[7*index +: 7] put the row in the wrong place.
  genvar row;
  generate
    for (row = 0; row < 14; row = row + 1) begin : g_symtab
      reg [6:0] value;

      always @(posedge pclk or negedge presetn) begin
        if (!presetn)
          value <= 7'd0;
        else if (register_write & symtab_word & (symtab_index == row))
          value <= apb_pwdata[6:0];
      end

      assign symtab[7*row +: 7] = value;
      assign symtab_row[row] = value;
    end
  endgenerate

  // configuration crossing
  wire                    config_idle;
  wire [CONFIG_WIDTH-1:0] config_core;
  wire                    config_valid;
  wire                    apply_write = register_write & (word == WORD_APPLY);
  wire                    apply_refused = ~core_ready_synced | ~config_idle;
  wire                    apply_send = apply_write & ~apply_refused & (apb_pwdata[1:0] != 2'd0);

  // MEAS_LEN reads back as written, but 0 reaches the core as 1
  wire [9:0] meas_len_acting = (meas_len == 10'd0) ? 10'd1 : meas_len;

  evm_cdc_handshake #(
    .WIDTH       (CONFIG_WIDTH),
    .RESET_VALUE (CONFIG_RESET)
  ) u_config_cross (
    .src_clk        (pclk),
    .src_rst_n      (presetn),
    .src_peer_ready (core_ready_synced),
    .src_send       (apply_send),
    .src_data       ({apb_pwdata[1], meas_len_acting, rb_mask, symtab, cell_id, ref_start,
                      comb_code, frame_offset, window, nco_step, ctrl_track, ctrl_nr_mode, ctrl_run}),
    .src_idle       (config_idle),
    .src_busy       (),
    .src_done       (),
    .src_abort      (),
    .dst_clk        (clk),
    .dst_rst_n      (rst_n),
    .dst_ready      (core_ready),
    .dst_valid      (config_valid),
    .dst_data       (config_core),
    .dst_done       (config_valid)
  );

  assign cfg_run = config_core[0];
  assign cfg_nr_mode = config_core[1];
  assign cfg_track = config_core[2];
  assign cfg_nco_step = config_core[30:3];
  assign cfg_window = config_core[35:31];
  assign cfg_frame_offset = config_core[53:36];
  assign cfg_comb_code = config_core[55:54];
  assign cfg_ref_start = config_core[63:56];
  assign cfg_cell_id = config_core[72:64];
  assign cfg_symtab = config_core[170:73];
  assign cfg_rb_mask = config_core[195:171];
  assign cfg_meas_len = config_core[205:196];
  assign cfg_update = config_valid;
  assign cmd_start = config_valid & config_core[206];

  // status crossing
  // The core sends a fresh snapshot whenever the last one has been taken.
  wire                    status_idle;
  wire                    status_send = status_idle & core_ready & apb_ready_synced;
  wire                    status_valid;
  wire [STATUS_WIDTH-1:0] status_apb;

  evm_cdc_handshake #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_cross (
    .src_clk        (clk),
    .src_rst_n      (rst_n),
    .src_peer_ready (apb_ready_synced),
    .src_send       (status_send),
    .src_data       ({symbols, dropped, overrun, grid_running, dump_busy, meas_running, meas_armed,
                      est_valid}),
    .src_idle       (status_idle),
    .src_busy       (),
    .src_done       (),
    .src_abort      (),
    .dst_clk        (pclk),
    .dst_rst_n      (presetn),
    .dst_ready      (apb_ready),
    .dst_valid      (status_valid),
    .dst_data       (status_apb),
    .dst_done       (status_valid)
  );

  // While the core is in reset its status reads as cleared, not as last seen.
  wire [STATUS_WIDTH-1:0] status_core = status_apb & {STATUS_WIDTH{core_ready_synced}};
  wire [7:0]              status_word = {status_core[5:0], ~core_ready_synced, ~config_idle};

  // memory crossing
  wire                    memory_idle;
  wire                    memory_done;
  wire                    memory_abort;
  wire                    memory_access = handle & region_memory;
  wire                    memory_refused = memory_access & ~core_ready_synced;
  wire                    memory_send = memory_access & core_ready_synced & memory_idle;
  wire [MEMORY_WIDTH-1:0] memory_core;
  reg  [31:0]             memory_reply;

  evm_cdc_handshake #(
    .WIDTH (MEMORY_WIDTH)
  ) u_memory_cross (
    .src_clk        (pclk),
    .src_rst_n      (presetn),
    .src_peer_ready (core_ready_synced),
    .src_send       (memory_send),
    .src_data       ({apb_paddr[13], apb_pwrite, apb_paddr[10:2], apb_pwdata}),
    .src_idle       (memory_idle),
    .src_busy       (memory_busy),
    .src_done       (memory_done),
    .src_abort      (memory_abort),
    .dst_clk        (clk),
    .dst_rst_n      (rst_n),
    .dst_ready      (core_ready),
    .dst_valid      (mem_req),
    .dst_data       (memory_core),
    .dst_done       (mem_ack)
  );

  assign mem_sel = memory_core[42];
  assign mem_we = memory_core[41];
  assign mem_addr = memory_core[40:32];
  assign mem_wdata = memory_core[31:0];

  // Read data waits in a core register, held from mem_ack until the next
  // access, for the APB side to copy once it sees the acknowledge.
  always @(posedge clk) begin
    if (mem_req & mem_ack)
      memory_reply <= mem_rdata;
  end

  // read data
  reg [31:0] register_value;

  always @* begin
    register_value = 32'd0;
    if (symtab_word) begin
      register_value[6:0] = symtab_row[symtab_index];
    end else begin
      case (word)
        WORD_ID:       register_value = IDENTITY;
        WORD_CTRL:     register_value[2:0] = {ctrl_track, ctrl_nr_mode, ctrl_run};
        WORD_NCO_STEP: register_value[27:0] = nco_step;
        WORD_WINDOW:   register_value[4:0] = window;
        WORD_FRAME:    register_value[17:0] = frame_offset;
        WORD_REF:      register_value[24:0] = {cell_id, ref_start, 6'd0, comb_code};
        WORD_RB_MASK:  register_value[24:0] = rb_mask;
        WORD_MEAS_LEN: register_value[9:0] = meas_len;
        WORD_STATUS:   register_value[7:0] = status_word;
        WORD_DROPPED:  register_value[15:0] = status_core[21:6];
        WORD_SYMBOLS:  register_value[15:0] = status_core[37:22];
        default:       register_value = 32'd0;
      endcase
    end
  end

  // response
  // Register accesses answer in the first access cycle. A memory access that
  // the core cannot take answers at once with an error.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (memory_done) begin
      apb_pready <= 1'b1;
      if (~apb_pwrite)
        apb_prdata <= memory_reply;
    end else if (memory_abort) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (handle & ~region_memory) begin
      apb_pready <= 1'b1;
      apb_pslverr <= apply_write & apply_refused;
      if (~apb_pwrite & region_registers)
        apb_prdata <= register_value;
      else if (~apb_pwrite)
        apb_prdata <= 32'd0;
    end else if (memory_refused) begin
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end
  end

endmodule
