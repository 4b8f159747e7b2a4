// The framer looks for the 64-bit sync word in the decided bits of a burst, allowing up to act_sync_errors
// bit errors within the first act_sync_limit bits. A burst whose sync word is found is admitted to the
// FIFOs whole or not at all, its payload is packed into 32-bit words (first bit in bit 31), and a
// four-word descriptor follows the last word. The error count takes two pipeline stages, so the payload
// bits that arrive meanwhile are taken from the search shift register when the burst is admitted.
module brx_framer (
  input  logic        clk_rx_d4,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        bit_value,
  input  logic        bit_valid,
  input  logic        bit_first,
  input  logic [63:0] act_sync_word,
  input  logic [5:0]  act_sync_errors,
  input  logic [11:0] act_sync_limit,
  input  logic [11:0] act_frame_words,
  input  logic        est_valid,
  input  logic [23:0] est_freq,
  input  logic [15:0] est_phase,
  input  logic [9:0]  est_tau,
  input  logic [15:0] est_peak_index,
  input  logic [15:0] est_peak_mag,
  input  logic [4:0]  data_free,
  input  logic [4:0]  desc_free,
  input  logic        fifo_ready,
  output logic        data_write,
  output logic [31:0] data_word,
  output logic        data_last,
  output logic        desc_write,
  output logic [31:0] desc_word,
  output logic        desc_last,
  output logic        burst_done,
  output logic        burst_no_sync,
  output logic [15:0] bursts_delivered,
  output logic [15:0] bursts_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    PACK,
    DESCRIBE
  } framer_state_t;

  framer_state_t state;
  logic          enable_seen;
  logic          clk_unit;

  // Unit clock gate
  // The gate stays open while a burst is in progress, so the last words, the descriptor and the
  // burst_done pulse are never cut when en_datapath falls.
  logic unit_busy;

  assign unit_busy = (state != IDLE) | burst_done | enable_seen;

  brx_clock_gate u_gate (
    .clk         (clk_rx_d4),
    .enable      (enable | unit_busy),
    .test_enable (scan_en),
    .clk_gated   (clk_unit)
  );

  // Configuration and estimates
  // u_detect holds these stable through a burst. Local copies on clk_rx_d4 keep every path from
  // clk_rx_d2 to a single register, since crossings in the rx family get one clk_rx period.
  logic [63:0] sync_word;
  logic [5:0]  sync_errors;
  logic [11:0] sync_limit;
  logic [11:0] frame_words;
  logic        estimates_valid;
  logic [23:0] freq;
  logic [15:0] phase;
  logic [9:0]  tau;
  logic [15:0] peak_index;
  logic [15:0] peak_mag;

  always_ff @(posedge clk_unit or negedge rst_n)
    if (!rst_n) begin
      estimates_valid <= 1'b0;
    end else begin
      estimates_valid <= est_valid;
    end

  always_ff @(posedge clk_unit) begin
    sync_word <= act_sync_word;
    sync_errors <= act_sync_errors;
    sync_limit <= act_sync_limit;
    frame_words <= act_frame_words;
    freq <= est_freq;
    phase <= est_phase;
    tau <= est_tau;
    peak_index <= est_peak_index;
    peak_mag <= est_peak_mag;
  end

  // Incoming bits
  // The trellis output holds its last value while its clock is stopped, so bits are only taken one
  // cycle after enable was seen high.
  logic bit_taken;
  logic burst_start;

  assign bit_taken = bit_valid & enable_seen;
  assign burst_start = bit_taken & bit_first & estimates_valid & ((state == IDLE) | (state == SEARCH));

  // Search shift register, newest bit in bit 0
  logic [63:0] history;
  logic [11:0] bit_count;
  logic        history_shifted;

  always_ff @(posedge clk_unit or negedge rst_n)
    if (!rst_n) begin
      history <= '0;
      bit_count <= '0;
      history_shifted <= 1'b0;
    end else begin
      history_shifted <= 1'b0;
      if (burst_start | (bit_taken & (state == SEARCH))) begin
        history <= {history[62:0], bit_value};
        bit_count <= burst_start ? 12'd1 : bit_count + 12'd1;
        history_shifted <= 1'b1;
      end
    end

  // Error count, stage 1
  logic [63:0] difference;
  logic        stage1_valid;
  logic [11:0] stage1_count;
  logic        stage1_full;
  logic        stage1_in_limit;
  logic        stage1_at_limit;

  always_ff @(posedge clk_unit or negedge rst_n)
    if (!rst_n) begin
      difference <= '0;
      stage1_valid <= 1'b0;
      stage1_count <= '0;
      stage1_full <= 1'b0;
      stage1_in_limit <= 1'b0;
      stage1_at_limit <= 1'b0;
    end else begin
      difference <= history ^ sync_word;
      stage1_valid <= history_shifted & ~burst_start;
      stage1_count <= bit_count;
      stage1_full <= bit_count >= 12'd64;
      stage1_in_limit <= bit_count <= sync_limit;
      stage1_at_limit <= bit_count >= sync_limit;
    end

  // Error count, stage 2
  function automatic logic [4:0] count_ones(input logic [15:0] value);
    logic [4:0] total;
    total = '0;
    for (int position = 0; position < 16; position++)
      total = total + 5'(value[position]);
    return total;
  endfunction

  logic [4:0]  group_errors [4];
  logic        stage2_valid;
  logic [11:0] stage2_count;
  logic        stage2_full;
  logic        stage2_in_limit;
  logic        stage2_at_limit;

  always_ff @(posedge clk_unit or negedge rst_n)
    if (!rst_n) begin
      for (int group = 0; group < 4; group++)
        group_errors[group] <= '0;
      stage2_valid <= 1'b0;
      stage2_count <= '0;
      stage2_full <= 1'b0;
      stage2_in_limit <= 1'b0;
      stage2_at_limit <= 1'b0;
    end else begin
      for (int group = 0; group < 4; group++)
        group_errors[group] <= count_ones(difference[16*group +: 16]);
      stage2_valid <= stage1_valid & ~burst_start;
      stage2_count <= stage1_count;
      stage2_full <= stage1_full;
      stage2_in_limit <= stage1_in_limit;
      stage2_at_limit <= stage1_at_limit;
    end

  // Sync decision
  logic [6:0] error_total;
  logic       sync_found;
  logic       sync_missed;
  logic       admit;
  logic [1:0] early_bits;

  assign error_total = 7'(group_errors[0]) + 7'(group_errors[1]) + 7'(group_errors[2]) + 7'(group_errors[3]);
  assign sync_found = stage2_valid & stage2_full & stage2_in_limit & (error_total <= 7'(sync_errors));
  assign sync_missed = stage2_valid & ~sync_found & stage2_at_limit;
  assign admit = fifo_ready & (desc_free >= 5'd4) & (data_free >= 5'd2);
  assign early_bits = 2'(bit_count - stage2_count);

  // Word packing
  logic [30:0] word_shift;
  logic [4:0]  word_bits;
  logic [11:0] words_done;
  logic [11:0] words_target;
  logic [11:0] words_written;
  logic        overflow;
  logic        aborted;
  logic [1:0]  desc_index;
  logic        word_complete;
  logic        word_is_last;
  logic        word_room;
  logic        closing;

  assign word_complete = (state == PACK) & bit_taken & (word_bits == 5'd31);
  assign word_is_last = words_done == words_target;
  assign word_room = word_is_last ? (data_free != 5'd0) : (data_free >= 5'd2);
  assign closing = (state == PACK) & ~enable_seen;

  // FIFO writes
  // The word is written in the cycle of its last bit, so u_cdc captures it on the next edge.
  assign data_write = fifo_ready & ((word_complete & word_room) | (closing & (data_free != 5'd0)));
  assign data_word = closing ? 32'h0 : {word_shift, bit_value};
  assign data_last = closing | word_is_last;

  assign desc_write = fifo_ready & (state == DESCRIBE);
  assign desc_last = desc_index == 2'd3;

  always_comb
    case (desc_index)
      2'd0: desc_word = {{8{freq[23]}}, freq};
      2'd1: desc_word = {6'b0, tau, phase};
      2'd2: desc_word = {peak_mag, peak_index};
      default: desc_word = {6'b0, aborted, overflow, bursts_delivered[7:0], 4'b0, words_written};
    endcase

  // Burst control
  always_ff @(posedge clk_unit or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      enable_seen <= 1'b0;
      word_shift <= '0;
      word_bits <= '0;
      words_done <= '0;
      words_target <= '0;
      words_written <= '0;
      overflow <= 1'b0;
      aborted <= 1'b0;
      desc_index <= '0;
      burst_done <= 1'b0;
      burst_no_sync <= 1'b0;
      bursts_delivered <= '0;
      bursts_dropped <= '0;
    end else begin
      enable_seen <= enable;
      burst_done <= 1'b0;
      burst_no_sync <= 1'b0;

      case (state)
        IDLE: begin
          if (burst_start)
            state <= SEARCH;
        end

        SEARCH: begin
          if (~enable_seen) begin
            state <= IDLE;
          end else if (burst_start) begin
            state <= SEARCH;
          end else if (sync_found & admit) begin
            state <= PACK;
            bursts_delivered <= bursts_delivered + 16'd1;
            word_shift <= bit_taken ? {history[29:0], bit_value} : history[30:0];
            word_bits <= 5'(early_bits) + 5'(bit_taken);
            words_done <= '0;
            words_written <= '0;
            words_target <= (frame_words == 12'd0) ? 12'd0 : frame_words - 12'd1;
            overflow <= 1'b0;
            aborted <= 1'b0;
          end else if (sync_found) begin
            state <= IDLE;
            bursts_dropped <= bursts_dropped + 16'd1;
            burst_done <= 1'b1;
          end else if (sync_missed) begin
            state <= IDLE;
            burst_done <= 1'b1;
            burst_no_sync <= 1'b1;
          end
        end

        PACK: begin
          if (~fifo_ready) begin
            state <= IDLE;
            burst_done <= enable_seen;
          end else if (closing) begin
            state <= DESCRIBE;
            desc_index <= '0;
            aborted <= 1'b1;
            if (data_free != 5'd0)
              words_written <= words_written + 12'd1;
            else
              overflow <= 1'b1;
          end else if (bit_taken) begin
            word_shift <= {word_shift[29:0], bit_value};
            word_bits <= word_bits + 5'd1;
            if (word_complete) begin
              words_done <= words_done + 12'd1;
              if (word_room)
                words_written <= words_written + 12'd1;
              else
                overflow <= 1'b1;
              if (word_is_last) begin
                state <= DESCRIBE;
                desc_index <= '0;
              end
            end
          end
        end

        DESCRIBE: begin
          if (~fifo_ready) begin
            state <= IDLE;
            burst_done <= enable_seen;
          end else begin
            desc_index <= desc_index + 2'd1;
            if (desc_last) begin
              state <= IDLE;
              burst_done <= enable_seen;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
