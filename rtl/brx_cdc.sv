// The data and descriptor FIFOs carry framed bursts from clk_rx_d4 to hclk, and both streams leave
// from registers. A reset of either domain reaches the other only as a level through a synchroniser,
// held until the other side acknowledges it, so neither side misses a short reset. After an rx reset
// the hclk side closes any open packet with flagged words before it clears its read pointers, which
// keeps AXI4-Stream offers standing and data packets paired one to one with descriptors.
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

  // Last word of a descriptor closed by a reset, with only the aborted flag set
  localparam logic [31:0] ABORTED_WORD = 32'h0200_0000;

  logic clk_write;
  logic clk_read;

  // Reset handshake flags
  logic rx_reset_request;
  logic rx_reset_request_seen;
  logic rx_reset_ack;
  logic rx_reset_ack_seen;
  logic hclk_reset_request;
  logic hclk_reset_request_seen;
  logic hclk_reset_ack;
  logic hclk_reset_ack_seen;
  logic write_ready;
  logic read_ready;

  // FIFO connections
  logic [4:0]  data_fifo_free;
  logic [4:0]  desc_fifo_free;
  logic        data_write_settled;
  logic        desc_write_settled;
  logic [32:0] data_read_data;
  logic [32:0] desc_read_data;
  logic        data_available;
  logic        desc_available;
  logic        data_pop;
  logic        desc_pop;
  logic        read_clear;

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
  always_ff @(posedge clk_rx_d4 or negedge rst_rx_n)
    if (!rst_rx_n) begin
      rx_reset_request <= 1'b1;
      hclk_reset_ack <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      if (rx_reset_ack_seen)
        rx_reset_request <= 1'b0;
      hclk_reset_ack <= hclk_reset_request_seen;
      if (write_ready)
        write_ready <= ~hclk_reset_request_seen;
      else
        write_ready <= ~rx_reset_request & ~rx_reset_ack_seen & ~hclk_reset_request_seen & ~hclk_reset_ack
                       & data_write_settled & desc_write_settled;
    end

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
    .write_clk       (clk_rx_d4),
    .write_clk_gated (clk_write),
    .write_rst_n     (rst_rx_n),
    .write_clear     (hclk_reset_request_seen),
    .write_request   (data_write & write_ready),
    .write_data      ({data_last, data_word}),
    .write_free      (data_fifo_free),
    .write_settled   (data_write_settled),
    .read_clk        (hclk),
    .read_clk_gated  (clk_read),
    .read_rst_n      (hresetn),
    .read_clear      (read_clear),
    .read_request    (data_pop),
    .read_data       (data_read_data),
    .read_available  (data_available)
  );

  brx_async_fifo #(
    .WIDTH (33)
  ) u_desc_fifo (
    .write_clk       (clk_rx_d4),
    .write_clk_gated (clk_write),
    .write_rst_n     (rst_rx_n),
    .write_clear     (hclk_reset_request_seen),
    .write_request   (desc_write & write_ready),
    .write_data      ({desc_last, desc_word}),
    .write_free      (desc_fifo_free),
    .write_settled   (desc_write_settled),
    .read_clk        (hclk),
    .read_clk_gated  (clk_read),
    .read_rst_n      (hresetn),
    .read_clear      (read_clear),
    .read_request    (desc_pop),
    .read_data       (desc_read_data),
    .read_available  (desc_available)
  );

  // Read side reset handshake
  logic flushing;
  logic flush_done;

  assign flushing = rx_reset_request_seen & ~rx_reset_ack;

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      hclk_reset_request <= 1'b1;
      rx_reset_ack <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      if (hclk_reset_ack_seen)
        hclk_reset_request <= 1'b0;
      if (~rx_reset_request_seen)
        rx_reset_ack <= 1'b0;
      else if (flush_done)
        rx_reset_ack <= 1'b1;
      if (read_ready)
        read_ready <= ~rx_reset_request_seen;
      else
        read_ready <= ~hclk_reset_request & ~hclk_reset_ack_seen & ~rx_reset_request_seen & ~rx_reset_ack
                      & ~data_available & ~desc_available;
    end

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

  // Read side clock gate
  brx_clock_gate u_gate_read (
    .clk         (hclk),
    .enable      (data_available | desc_available | m_axis_tvalid | desc_tvalid | flushing),
    .test_enable (scan_en),
    .clk_gated   (clk_read)
  );

  // Packet tracking
  // The balance counts data packets closed minus descriptors closed. A flush pads whichever stream
  // is behind, so the sink sees exactly one descriptor per data packet.
  logic       data_accept;
  logic       desc_accept;
  logic       data_open;
  logic [1:0] desc_index;
  logic [5:0] balance;
  logic       streams_idle;
  logic       data_close;
  logic       desc_close;

  assign data_accept = m_axis_tvalid & m_axis_tready;
  assign desc_accept = desc_tvalid & desc_tready;
  assign streams_idle = ~m_axis_tvalid & ~desc_tvalid & ~data_open & (desc_index == 2'd0);
  assign flush_done = flushing & streams_idle & (balance == 6'd0);
  assign read_clear = flush_done;

  assign data_pop = read_ready & ~rx_reset_request_seen & data_available & (~m_axis_tvalid | m_axis_tready);
  assign desc_pop = read_ready & ~rx_reset_request_seen & desc_available & (~desc_tvalid | desc_tready);
  assign data_close = flushing & ~m_axis_tvalid & (data_open | (streams_idle & balance[5]));
  assign desc_close = flushing & ~desc_tvalid
                      & ((desc_index != 2'd0) | (streams_idle & ~balance[5] & (balance != 6'd0)));

  always_ff @(posedge clk_read or negedge hresetn)
    if (!hresetn) begin
      data_open <= 1'b0;
      desc_index <= '0;
      balance <= '0;
    end else begin
      if (data_accept)
        data_open <= ~m_axis_tlast;
      if (desc_accept)
        desc_index <= desc_tlast ? 2'd0 : desc_index + 2'd1;
      case ({data_accept & m_axis_tlast, desc_accept & desc_tlast})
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
      desc_tdata <= (desc_index == 2'd3) ? ABORTED_WORD : 32'h0;
    end else if (desc_tready) begin
      desc_tvalid <= 1'b0;
    end

endmodule
