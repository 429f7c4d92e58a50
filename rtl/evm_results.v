// Result stream of per-symbol records and accumulator dump words, through a 16-word FIFO
//
// A record arrives as one pulse and is admitted whole when 7 words are free,
// then written one word a cycle from a latch. Dump words enter only while 8
// words are free, so a dump can never push out a record. res_data is the
// FIFO's 16th word, a register that reloads from the 15-word storage whenever
// its word moves.
module evm_results (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        grid_running,

  input  wire        rec_valid,
  input  wire [15:0] rec_number,
  input  wire [4:0]  rec_slot,
  input  wire [2:0]  rec_symbol,
  input  wire [1:0]  rec_mod,
  input  wire [1:0]  rec_type,
  input  wire        rec_meas,
  input  wire        rec_meas_first,
  input  wire        rec_meas_last,
  input  wire        rec_est_valid,
  input  wire [9:0]  rec_meas_index,
  input  wire [15:0] rec_timing,
  input  wire [15:0] rec_freq,
  input  wire [15:0] rec_cpe,
  input  wire [3:0]  rec_exponent,
  input  wire [47:0] rec_err,
  input  wire [47:0] rec_ref,
  input  wire [47:0] rec_pc,
  input  wire [47:0] rec_pl,
  input  wire [47:0] rec_pu,

  input  wire        dump_valid,
  output wire        dump_ready,
  input  wire [8:0]  dump_index,
  input  wire [31:0] dump_value,

  output reg  [63:0] res_data,
  output reg         res_valid,
  input  wire        res_ready,

  output reg  [15:0] dropped,
  output reg  [15:0] symbols
);

  localparam [3:0] TYPE_HEADER = 4'd1;
  localparam [3:0] TYPE_FIELD  = 4'd2;
  localparam [3:0] TYPE_DUMP   = 4'd3;

  localparam [3:0] LAST_ENTRY = 4'd14;

  reg [63:0] storage [0:14];
  reg [3:0]  head;
  reg [3:0]  tail;
  reg [3:0]  stored;
  reg [2:0]  record_left;

  // admission
  // Space is counted from registers alone, so res_ready reaches no admission
  // decision and a word leaving frees its place one cycle later.
  wire [4:0] committed = {1'b0, stored} + {4'd0, res_valid} + {2'd0, record_left};
  wire       writing_record = (record_left != 3'd0);
  wire       record_admit = rec_valid & ~writing_record & (committed <= 5'd9);
  wire       record_drop = rec_valid & ~record_admit;

  assign dump_ready = ~writing_record & (committed <= 5'd8);

  // record latch
  reg [15:0] number;
  reg [4:0]  slot;
  reg [2:0]  symbol;
  reg [1:0]  modulation;
  reg [1:0]  symbol_type;
  reg [3:0]  flags;
  reg [9:0]  meas_index;
  reg [47:0] angles;
  reg [3:0]  exponent;
  reg [47:0] error_power;
  reg [47:0] reference_power;
  reg [47:0] carrier_power;
  reg [47:0] lower_power;
  reg [47:0] upper_power;

  always @(posedge clk) begin
    if (record_admit) begin
      number <= rec_number;
      slot <= rec_slot;
      symbol <= rec_symbol;
      modulation <= rec_mod;
      symbol_type <= rec_type;
      flags <= {rec_meas, rec_meas_first, rec_meas_last, rec_est_valid};
      meas_index <= rec_meas_index;
      angles <= {rec_timing, rec_freq, rec_cpe};
      exponent <= rec_exponent;
      error_power <= rec_err;
      reference_power <= rec_ref;
      carrier_power <= rec_pc;
      lower_power <= rec_pl;
      upper_power <= rec_pu;
    end
  end

  // word to write
  reg  [63:0] record_word;
  wire [3:0]  field_number = {1'b0, 3'd7 - record_left};

  always @* begin
    case (record_left)
      3'd7:    record_word = {TYPE_HEADER, 12'd0, number, slot, symbol, modulation, symbol_type, flags,
                              6'd0, meas_index};
      3'd6:    record_word = {TYPE_FIELD, field_number, 8'd0, angles};
      3'd5:    record_word = {TYPE_FIELD, field_number, 4'd0, exponent, error_power};
      3'd4:    record_word = {TYPE_FIELD, field_number, 8'd0, reference_power};
      3'd3:    record_word = {TYPE_FIELD, field_number, 8'd0, carrier_power};
      3'd2:    record_word = {TYPE_FIELD, field_number, 8'd0, lower_power};
      default: record_word = {TYPE_FIELD, field_number, 8'd0, upper_power};
    endcase
  end

  wire        dump_push = dump_valid & dump_ready;
  wire        push = writing_record | dump_push;
  wire [63:0] push_word = writing_record ? record_word : {TYPE_DUMP, 19'd0, dump_index, dump_value};

  // storage
  always @(posedge clk) begin
    if (push)
      storage[tail] <= push_word;
  end

  // output register
  // res_ready selects only between ready-made next states, to keep its short
  // input budget.
  wire       load = (stored != 4'd0) & (~res_valid | res_ready);
  wire [3:0] stored_kept = stored + {3'd0, push};
  wire [3:0] stored_loaded = stored_kept - 4'd1;
  wire [3:0] head_next = (head == LAST_ENTRY) ? 4'd0 : head + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else begin
      res_valid <= (stored != 4'd0) | (res_valid & ~res_ready);
      if (load)
        res_data <= storage[head];
    end
  end

  // pointers and counts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      stored <= 4'd0;
      record_left <= 3'd0;
    end else begin
      if (load)
        head <= head_next;
      if (push)
        tail <= (tail == LAST_ENTRY) ? 4'd0 : tail + 4'd1;
      stored <= load ? stored_loaded : stored_kept;
      if (record_admit)
        record_left <= 3'd7;
      else if (writing_record)
        record_left <= record_left - 3'd1;
    end
  end

  // counters
  // The symbol count restarts when the grid starts. grid_running comes from the
  // front end, across the block, so it is registered before the edge is taken.
  reg  grid_seen;
  reg  grid_seen_last;
  wire grid_begin = grid_seen & ~grid_seen_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_seen <= 1'b0;
      grid_seen_last <= 1'b0;
      dropped <= 16'd0;
      symbols <= 16'd0;
    end else begin
      grid_seen <= grid_running;
      grid_seen_last <= grid_seen;
      if (record_drop & (dropped != 16'hFFFF))
        dropped <= dropped + 16'd1;
      if (grid_begin)
        symbols <= {15'd0, record_admit};
      else if (record_admit)
        symbols <= symbols + 16'd1;
    end
  end

endmodule
