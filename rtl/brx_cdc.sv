// The data and descriptor FIFOs carry framed bursts from clk_rx_d4 to hclk, and both streams leave
// from registers. A reset of either domain reaches the other only as a request, held until it is
// acknowledged and seen through a synchroniser, so neither side misses a short reset. An rx reset
// alone keeps the FIFO contents: the hclk side queues the write pointers as a stop and acknowledges,
// so new bursts can be written at once, then delivers the words up to each stop in turn, closes the
// burst that its reset cut with a zero word and an aborted descriptor, and reads on. After hresetn the
// hclk side trusts nothing in the FIFOs and the write side clears them at once.
module brx_cdc (
  input  logic        clk_rx_d4,
  input  logic        rst_rx_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic        data_write,
  input  logic [31:0] data_word,
  input  logic        data_last,
  input  logic        desc_write,
  input  logic [31:0] desc_word,
  input  logic        desc_last,
  output logic [4:0]  data_free,
  output logic [4:0]  desc_free,
  output logic        fifo_ready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic [31:0] desc_tdata,
  output logic        desc_tvalid,
  output logic        desc_tlast,
  input  logic        desc_tready
);

  // Flags of a descriptor closed by a reset
  localparam logic [7:0] ABORTED_FLAGS = 8'h02;

  typedef enum logic [1:0] {
    READ_WAIT,
    READ_RUN,
    READ_DRAIN,
    READ_CLOSE
  } read_state_t;

  logic clk_write;
  logic clk_read;

  // Reset handshake flags
  logic rx_running;
  logic rx_running_seen;
  logic rx_reset_request;
  logic rx_reset_request_seen;
  logic rx_reset_ack;
  logic rx_reset_ack_seen;
  logic hclk_reset_request;
  logic hclk_reset_request_seen;
  logic hclk_reset_ack;
  logic hclk_reset_ack_seen;
  logic write_ready;
  logic write_ready_seen;
  logic write_clear;

  // FIFO connections
  logic [4:0]  data_fifo_free;
  logic [4:0]  desc_fifo_free;
  logic [32:0] data_read_data;
  logic [32:0] desc_read_data;
  logic        data_available;
  logic        desc_available;
  logic        data_pop;
  logic        desc_pop;
  logic        read_trusted;
  logic        stop_take;
  logic        stop_queue;
  logic        stop_push;
  logic        stop_pop;
  logic [4:0]  stop_count;
  logic [3:0]  stop_head;
  logic [3:0]  stop_tail;
  logic        stop_enable;
  logic        data_stop_current;
  logic        desc_stop_current;

  read_state_t read_state;

  // Write side clock gate
  // Every write opens the gate itself, so a burst's last word and descriptor are stored even when
  // en_datapath has already fallen.
  brx_clock_gate u_gate_write (
    .clk         (clk_rx_d4),
    .enable      (write_enable | data_write | desc_write),
    .test_enable (scan_en),
    .clk_gated   (clk_write)
  );

  // Write side reset handshake
  // The pointers are cleared only for an hclk reset. write_ready rises once both handshakes are idle,
  // a round trip through both synchronisers after the pointers last changed, so the hclk side never
  // takes a write pointer that is still crossing, and every word after an rx reset lands behind the
  // stop that the hclk side took for it.
  assign write_clear = hclk_reset_request_seen;

  always_ff @(posedge clk_rx_d4 or negedge rst_rx_n)
    if (!rst_rx_n) begin
      rx_running <= 1'b0;
      rx_reset_request <= 1'b1;
      hclk_reset_ack <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      rx_running <= 1'b1;
      if (rx_reset_ack_seen)
        rx_reset_request <= 1'b0;
      hclk_reset_ack <= hclk_reset_request_seen;
      if (write_ready)
        write_ready <= ~hclk_reset_request_seen;
      else
        write_ready <= ~rx_reset_request & ~rx_reset_ack_seen & ~write_clear & ~hclk_reset_ack;
    end

  a_write_after_stop : assert property (@(posedge clk_rx_d4) disable iff (!rst_rx_n || scan_en)
    !write_ready || (!rx_reset_request && !rx_reset_ack_seen && !hclk_reset_ack));

  brx_sync u_sync_rx_reset_ack (
    .clk   (clk_rx_d4),
    .rst_n (rst_rx_n),
    .d     (rx_reset_ack),
    .q     (rx_reset_ack_seen)
  );

  brx_sync u_sync_hclk_reset_request (
    .clk   (clk_rx_d4),
    .rst_n (rst_rx_n),
    .d     (hclk_reset_request),
    .q     (hclk_reset_request_seen)
  );

  assign fifo_ready = write_ready;
  assign data_free = write_ready ? data_fifo_free : 5'd0;
  assign desc_free = write_ready ? desc_fifo_free : 5'd0;

  // FIFOs
  brx_async_fifo #(
    .WIDTH (33)
  ) u_data_fifo (
    .write_clk           (clk_rx_d4),
    .write_clk_gated     (clk_write),
    .write_rst_n         (rst_rx_n),
    .write_clear         (write_clear),
    .write_request       (data_write & write_ready),
    .write_data          ({data_last, data_word}),
    .write_free          (data_fifo_free),
    .read_clk            (hclk),
    .read_clk_gated      (clk_read),
    .read_rst_n          (hresetn),
    .write_pointer_valid (read_trusted),
    .stop_push           (stop_push),
    .stop_push_index     (stop_tail),
    .stop_head_index     (stop_head),
    .stop_enable         (stop_enable),
    .stop_current        (data_stop_current),
    .read_request        (data_pop),
    .read_data           (data_read_data),
    .read_available      (data_available)
  );

  brx_async_fifo #(
    .WIDTH (33)
  ) u_desc_fifo (
    .write_clk           (clk_rx_d4),
    .write_clk_gated     (clk_write),
    .write_rst_n         (rst_rx_n),
    .write_clear         (write_clear),
    .write_request       (desc_write & write_ready),
    .write_data          ({desc_last, desc_word}),
    .write_free          (desc_fifo_free),
    .read_clk            (hclk),
    .read_clk_gated      (clk_read),
    .read_rst_n          (hresetn),
    .write_pointer_valid (read_trusted),
    .stop_push           (stop_push),
    .stop_push_index     (stop_tail),
    .stop_head_index     (stop_head),
    .stop_enable         (stop_enable),
    .stop_current        (desc_stop_current),
    .read_request        (desc_pop),
    .read_data           (desc_read_data),
    .read_available      (desc_available)
  );

  // Read side synchronisers
  brx_sync u_sync_rx_reset_request (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rx_reset_request),
    .q     (rx_reset_request_seen)
  );

  brx_sync u_sync_hclk_reset_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (hclk_reset_ack),
    .q     (hclk_reset_ack_seen)
  );

  brx_sync u_sync_write_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (write_ready),
    .q     (write_ready_seen)
  );

  brx_sync u_sync_rx_running (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rx_running),
    .q     (rx_running_seen)
  );

  // Read side state
  // An rx reset request is taken after it has been seen for three cycles, because the last write
  // before the reset can reach the pointer synchroniser a little after the request does. The stop is
  // then the write pointers seen. An rx reset during READ_DRAIN or READ_CLOSE queues its stop behind
  // the others, or shares the last one if nothing was written after it. READ_CLOSE leaves for the
  // next stop, or for READ_RUN once the queue is empty.
  logic [1:0] request_cycles;
  logic       request_settled;
  logic       stop_kept;
  logic       drained;
  logic       close_done;

  assign read_trusted = read_state != READ_WAIT;
  assign stop_enable = (read_state == READ_DRAIN) | (read_state == READ_CLOSE);
  assign request_settled = (request_cycles == 2'd3) & ~rx_reset_ack;
  assign stop_take = request_settled & ((read_state == READ_RUN)
                     | ((read_state == READ_WAIT) & ~hclk_reset_request & ~hclk_reset_ack_seen));
  assign stop_kept = request_settled & stop_enable & data_stop_current & desc_stop_current;
  assign stop_queue = request_settled & stop_enable & ~(data_stop_current & desc_stop_current)
                      & (stop_count != 5'd16);
  assign stop_push = stop_take | stop_queue;
  assign stop_pop = close_done;
  assign drained = ~data_available & ~desc_available;

  // The framer writes a data word ahead of any descriptor word of a burst and keeps a data entry in
  // reserve, so each queued stop lies at least one data word past the one before, and 16 stops are
  // enough.
  a_stop_room : assert property (@(posedge hclk) disable iff (!hresetn || scan_en)
    !(request_settled && stop_enable && !(data_stop_current && desc_stop_current) && stop_count == 5'd16));

  a_stops_in_drain : assert property (@(posedge hclk) disable iff (!hresetn || scan_en)
    stop_enable == (stop_count != 5'd0));

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      stop_count <= '0;
      stop_head <= '0;
      stop_tail <= '0;
    end else begin
      if (stop_push)
        stop_tail <= stop_tail + 4'd1;
      if (stop_pop)
        stop_head <= stop_head + 4'd1;
      case ({stop_push, stop_pop})
        2'b10: stop_count <= stop_count + 5'd1;
        2'b01: stop_count <= stop_count - 5'd1;
        default: stop_count <= stop_count;
      endcase
    end

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      hclk_reset_request <= 1'b1;
      rx_reset_ack <= 1'b0;
      read_state <= READ_WAIT;
      request_cycles <= '0;
    end else begin
      if (hclk_reset_ack_seen)
        hclk_reset_request <= 1'b0;

      if (~rx_reset_request_seen | rx_reset_ack)
        request_cycles <= '0;
      else if (request_cycles != 2'd3)
        request_cycles <= request_cycles + 2'd1;

      // An rx reset during the hclk reset handshake needs no stop, because the write side will
      // clear its pointers.
      if (~rx_reset_request_seen)
        rx_reset_ack <= 1'b0;
      else if (((read_state == READ_WAIT) & hclk_reset_request) | stop_push | stop_kept)
        rx_reset_ack <= 1'b1;

      case (read_state)
        READ_WAIT: begin
          if (stop_take)
            read_state <= READ_DRAIN;
          else if (write_ready_seen & ~hclk_reset_request & ~hclk_reset_ack_seen & ~rx_reset_request_seen & ~rx_reset_ack)
            read_state <= READ_RUN;
        end

        READ_RUN: begin
          if (stop_take)
            read_state <= READ_DRAIN;
        end

        READ_DRAIN: begin
          if (drained)
            read_state <= READ_CLOSE;
        end

        default: begin
          if (close_done & (stop_count == 5'd1) & ~stop_queue)
            read_state <= READ_RUN;
          else if (close_done)
            read_state <= READ_DRAIN;
        end
      endcase
    end

  // Read side clock gate
  brx_clock_gate u_gate_read (
    .clk         (hclk),
    .enable      (data_available | desc_available | m_axis_tvalid | desc_tvalid | stop_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_read)
  );

  // Stream positions
  // They follow the words loaded into the output registers rather than the transfers, so the words
  // that close a cut burst are known as soon as the FIFOs are empty up to the stop. balance counts
  // data packets loaded less descriptors loaded.
  logic        data_room;
  logic        desc_room;
  logic        data_close;
  logic        desc_close;
  logic        data_load_last;
  logic        desc_load_last;
  logic        data_open;
  logic [12:0] data_words;
  logic [12:0] last_packet_words;
  logic [1:0]  desc_index;
  logic [5:0]  balance;
  logic        descriptor_owed;

  assign data_room = ~m_axis_tvalid | m_axis_tready;
  assign desc_room = ~desc_tvalid | desc_tready;
  assign descriptor_owed = ~balance[5] & (balance != 6'd0);

  // A packet or descriptor that has begun may go on during an rx reset, but a new one waits until
  // the rx domain runs again.
  assign data_pop = data_available & data_room & (data_open | rx_running_seen);
  assign desc_pop = desc_available & desc_room & ((desc_index != 2'd0) | rx_running_seen);

  assign data_close = (read_state == READ_CLOSE) & data_open & data_room;
  assign desc_close = (read_state == READ_CLOSE) & ~data_open & desc_room
                      & ((desc_index != 2'd0) | (descriptor_owed & rx_running_seen));
  assign close_done = (read_state == READ_CLOSE) & ~data_open & (desc_index == 2'd0) & ~descriptor_owed;

  // Closing words come only once the FIFOs are empty up to the stop, after every old word.
  a_close_after_stop : assert property (@(posedge hclk) disable iff (!hresetn || scan_en)
    !(data_close || desc_close) || (stop_enable && !data_available && !desc_available));

  assign data_load_last = data_close | data_read_data[32];
  assign desc_load_last = desc_close ? (desc_index == 2'd3) : desc_read_data[32];

  always_ff @(posedge clk_read or negedge hresetn)
    if (!hresetn) begin
      data_open <= 1'b0;
      data_words <= '0;
      last_packet_words <= '0;
      desc_index <= '0;
      balance <= '0;
    end else begin
      if (data_pop | data_close) begin
        data_open <= ~data_load_last;
        data_words <= data_load_last ? 13'd0 : data_words + 13'd1;
        if (data_load_last)
          last_packet_words <= data_words + 13'd1;
      end
      if (desc_pop | desc_close)
        desc_index <= desc_load_last ? 2'd0 : desc_index + 2'd1;
      case ({(data_pop | data_close) & data_load_last, (desc_pop | desc_close) & desc_load_last})
        2'b10: balance <= balance + 6'd1;
        2'b01: balance <= balance - 6'd1;
        default: balance <= balance;
      endcase
    end

  // Data stream output register
  always_ff @(posedge clk_read or negedge hresetn)
    if (!hresetn) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
    end else if (data_pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= data_read_data[32];
      m_axis_tdata <= data_read_data[31:0];
    end else if (data_close) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= 1'b1;
      m_axis_tdata <= '0;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end

  // Descriptor stream output register
  always_ff @(posedge clk_read or negedge hresetn)
    if (!hresetn) begin
      desc_tvalid <= 1'b0;
      desc_tlast <= 1'b0;
      desc_tdata <= '0;
    end else if (desc_pop) begin
      desc_tvalid <= 1'b1;
      desc_tlast <= desc_read_data[32];
      desc_tdata <= desc_read_data[31:0];
    end else if (desc_close) begin
      desc_tvalid <= 1'b1;
      desc_tlast <= desc_index == 2'd3;
      desc_tdata <= (desc_index == 2'd3) ? {ABORTED_FLAGS, 8'h00, 3'b000, last_packet_words} : 32'h0;
    end else if (desc_tready) begin
      desc_tvalid <= 1'b0;
    end

endmodule
