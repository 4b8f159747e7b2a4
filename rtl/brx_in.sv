// Sample input: input registers, sample counter, slot window, sample pairs for the decimator, replay write.
// The counter is reset together with the clock phase, so sample_count and phase agree modulo 4, and the pair
// registers load on exactly the clk_rx edges that clk_rx_d2 takes. A pair therefore holds still for the two
// clk_rx cycles up to the next clk_rx_d2 edge, where u_hb captures it.

module brx_in (input logic clk_rx_root, rst_n, scan_en,
  input logic [11:0] rx_i, rx_q, input logic rx_valid,
  input logic cfg_enable, cfg_window_always, input logic [31:0] cfg_window_start, cfg_window_length,
  output logic [11:0] pair_i0, pair_q0, pair_i1, pair_q1,
  output logic [15:0] pair_index,
  output logic pair_valid0, pair_valid1,
  output logic window_open,
  output logic [31:0] sample_count,
  output logic replay_write, output logic [10:0] replay_addr, output logic [31:0] replay_data);

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic sample_valid;
  logic [11:0] previous_i;
  logic [11:0] previous_q;
  logic previous_valid;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic count_carry;
  logic [15:0] ahead_low;
  logic [15:0] ahead_high;
  logic ahead_carry;
  logic [16:0] offset_low;
  (* keep *) logic [15:0] offset_high_borrow;
  (* keep *) logic [15:0] offset_high;
  logic [31:0] window_offset;

  // input registers and counter
  always_ff @(posedge clk_rx_root or negedge rst_n)
    if (!rst_n) begin
      sample_i <= 12'd0;
      sample_q <= 12'd0;
      sample_valid <= 1'b0;
      previous_i <= 12'd0;
      previous_q <= 12'd0;
      previous_valid <= 1'b0;
      replay_write <= 1'b0;
    end else begin
      sample_i <= rx_valid ? rx_i : 12'd0;
      sample_q <= rx_valid ? rx_q : 12'd0;
      sample_valid <= rx_valid;
      previous_i <= sample_i;
      previous_q <= sample_q;
      previous_valid <= sample_valid;
      replay_write <= 1'b1;
    end

  // Both 32-bit counters are split into 16-bit halves. The carry into the high half is decoded one
  // cycle early from the low half, so the count is exact on every edge and no carry chain is longer
  // than 16 bits. The ahead halves run two samples ahead of sample_count for the window offset.
  always_ff @(posedge clk_rx_root or negedge rst_n)
    if (!rst_n) begin
      count_low <= 16'd0;
      count_high <= 16'd0;
      count_carry <= 1'b0;
      ahead_low <= 16'd2;
      ahead_high <= 16'd0;
      ahead_carry <= 1'b0;
    end else begin
      count_low <= count_low + 16'd1;
      count_carry <= count_low == 16'hfffe;
      if (count_carry)
        count_high <= count_high + 16'd1;
      ahead_low <= ahead_low + 16'd1;
      ahead_carry <= ahead_low == 16'hfffe;
      if (ahead_carry)
        ahead_high <= ahead_high + 16'd1;
    end

  assign sample_count = {count_high, count_low};

  // sample pair
  always_ff @(posedge clk_rx_root or negedge rst_n)
    if (!rst_n) begin
      pair_i0 <= 12'd0;
      pair_q0 <= 12'd0;
      pair_valid0 <= 1'b0;
      pair_i1 <= 12'd0;
      pair_q1 <= 12'd0;
      pair_valid1 <= 1'b0;
      pair_index <= 16'd0;
    end else if (sample_count[0]) begin
      pair_i0 <= previous_i;
      pair_q0 <= previous_q;
      pair_valid0 <= previous_valid;
      pair_i1 <= sample_i;
      pair_q1 <= sample_q;
      pair_valid1 <= sample_valid;
      pair_index <= {sample_count[15:1], 1'b0};
    end

  // slot window
  // The offset is formed one sample ahead from the ahead count and compared in the next cycle, which keeps one
  // carry chain per cycle and still lines window_open up with the sample in the input register. The subtraction
  // is a carry select over 16-bit halves, since cfg_window_start comes from clk_rx_d2 with one clk_rx period.
  // Both upper sums are kept as nets, or logic optimisation folds the select back into one ripple adder.
  assign offset_low = {1'b0, ahead_low} + {1'b0, ~cfg_window_start[15:0]} + 17'd1;
  assign offset_high_borrow = ahead_high + ~cfg_window_start[31:16];
  assign offset_high = ahead_high + ~cfg_window_start[31:16] + 16'd1;

  always_ff @(posedge clk_rx_root or negedge rst_n)
    if (!rst_n) begin
      window_offset <= 32'd0;
      window_open <= 1'b0;
    end else begin
      window_offset <= {offset_low[16] ? offset_high : offset_high_borrow, offset_low[15:0]};
      window_open <= cfg_enable && (cfg_window_always || window_offset < cfg_window_length);
    end

  // replay write
  assign replay_addr = sample_count[10:0];
  assign replay_data = {7'd0, sample_valid, sample_q, sample_i};

endmodule
