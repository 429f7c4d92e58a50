// Four-phase request handshake between two asynchronous clock domains
//
// The source raises a request level over a held word, and the destination
// copies the word at one edge behind its request synchronizer, serves it, and
// raises an acknowledge level until the request falls. Each side is cleared by
// its own reset only. A source gives up its request when its peer is not ready,
// and a destination serves no request level that was up before it was ready or
// that fell while being served, so no request is served twice.
module evm_cdc_handshake #(
  parameter             WIDTH       = 1,
  parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
  input  wire             src_clk,
  input  wire             src_rst_n,
  input  wire             src_peer_ready,
  input  wire             src_send,
  input  wire [WIDTH-1:0] src_data,
  output wire             src_idle,
  output reg              src_busy,
  output wire             src_done,
  output wire             src_abort,

  input  wire             dst_clk,
  input  wire             dst_rst_n,
  input  wire             dst_ready,
  output reg              dst_valid,
  output reg  [WIDTH-1:0] dst_data,
  input  wire             dst_done
);

  reg [WIDTH-1:0] request_data;
  reg             acknowledge;
  reg             request_open;

  wire acknowledge_synced;
  wire request_synced;

  // source side
  evm_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign src_idle = ~src_busy & ~acknowledge_synced;
  assign src_done = src_busy & acknowledge_synced & src_peer_ready;
  assign src_abort = src_busy & ~src_peer_ready;

  // src_send is given only while src_idle and src_peer_ready are high
  always @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      src_busy <= 1'b0;
    else if (src_send)
      src_busy <= 1'b1;
    else if (src_done | src_abort)
      src_busy <= 1'b0;
  end

  // The held word takes no reset. The destination may still copy it up to two
  // of its edges after a source reset has dropped the request.
  always @(posedge src_clk) begin
    if (src_send)
      request_data <= src_data;
  end

  // destination side
  evm_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_busy),
    .q     (request_synced)
  );

  wire take = request_synced & ~request_open & ~dst_valid;
  wire serve_done = dst_valid & dst_done;

  // request_open is set from reset or a take until the request is seen low,
  // which stops a request level from being taken twice
  always @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_open <= 1'b1;
      dst_valid <= 1'b0;
      acknowledge <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      if (take) begin
        request_open <= 1'b1;
        dst_valid <= 1'b1;
        dst_data <= request_data;
      end else begin
        if (dst_ready & ~request_synced)
          request_open <= 1'b0;
        if (serve_done)
          dst_valid <= 1'b0;
      end

      if (serve_done)
        acknowledge <= request_open & request_synced;
      else if (~request_synced)
        acknowledge <= 1'b0;
    end
  end

endmodule
