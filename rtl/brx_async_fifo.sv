// Sixteen-entry asynchronous FIFO with Gray pointers and two-flop synchronisers
module brx_async_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             write_clk,
  input  logic             write_clk_gated,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_request,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       write_free,
  input  logic             read_clk,
  input  logic             read_clk_gated,
  input  logic             read_rst_n,
  input  logic             write_pointer_valid,
  input  logic             stop_push,
  input  logic [3:0]       stop_push_index,
  input  logic [3:0]       stop_head_index,
  input  logic             stop_enable,
  output logic             stop_current,
  input  logic             read_request,
  output logic [WIDTH-1:0] read_data,
  output logic             read_available
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int position = 3; position >= 0; position--)
      result[position] = result[position+1] ^ value[position];
    return result;
  endfunction

  logic [WIDTH-1:0] storage [16];
  logic [4:0]       write_pointer;
  logic [4:0]       write_pointer_gray;
  logic [4:0]       write_pointer_seen;
  logic [4:0]       read_pointer;
  logic [4:0]       read_pointer_gray;
  logic [4:0]       read_pointer_seen;

  // Write side
  logic [4:0] read_pointer_binary;
  logic [4:0] write_used;
  logic       write_accept;

  assign read_pointer_binary = from_gray(read_pointer_seen);
  assign write_used = write_pointer - read_pointer_binary;
  assign write_free = 5'd16 - write_used;
  assign write_accept = write_request & (write_used != 5'd16) & ~write_clear;

  // The storage has no reset, since an entry is only read after its pointer has crossed.
  always_ff @(posedge write_clk_gated)
    if (write_accept)
      storage[write_pointer[3:0]] <= write_data;

  // The write pointer has no reset either, so that the entries written before an rx reset stay
  // readable. It is unknown at power-up until the reset handshake clears it.
  always_ff @(posedge write_clk)
    if (write_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 5'd1;
      write_pointer_gray <= to_gray(write_pointer + 5'd1);
    end

  brx_sync #(
    .WIDTH (5)
  ) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_seen)
  );

  // Read side
  // Each rx reset leaves a stop, the write pointer seen when it was taken, in a queue that the
  // owner indexes. While stop_enable is high the read side reads only up to the stop at the head.
  // stop_current compares with the stop pushed last. The stops need no reset, since one is only
  // used after it has been pushed.
  logic [4:0] write_pointer_stops [16];
  logic [4:0] write_pointer_last_stop;
  logic [4:0] write_pointer_limit;

  always_ff @(posedge read_clk)
    if (stop_push) begin
      write_pointer_stops[stop_push_index] <= write_pointer_seen;
      write_pointer_last_stop <= write_pointer_seen;
    end

  assign write_pointer_limit = stop_enable ? write_pointer_stops[stop_head_index] : write_pointer_seen;
  assign stop_current = write_pointer_seen == write_pointer_last_stop;
  assign read_available = write_pointer_valid & (read_pointer_gray != write_pointer_limit);
  assign read_data = storage[read_pointer[3:0]];

  always_ff @(posedge read_clk_gated or negedge read_rst_n)
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_request) begin
      read_pointer <= read_pointer + 5'd1;
      read_pointer_gray <= to_gray(read_pointer + 5'd1);
    end

  brx_sync #(
    .WIDTH (5)
  ) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_seen)
  );

endmodule
