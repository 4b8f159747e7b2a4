// Farrow interpolator from four to two samples per bit on clk_rx_d2.
// Each d2 cycle brings a derotated sample pair and produces one output y[m] at raw position
// est_start + est_tau/256 + 2m, from the four samples around it and the burst's fixed mu.
// The outputs are paired for u_trellis: y0/y1 hold (y[2k], y[2k+1]) at every clk_rx_d4 edge,
// which takes one extra d2 cycle of delay when y[0] lands just before a d2 edge that is not a d4 edge.
module brx_interp (
  input  logic        clk_rx_d2,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  phase,
  input  logic [15:0] lane0_i,
  input  logic [15:0] lane0_q,
  input  logic [15:0] lane1_i,
  input  logic [15:0] lane1_q,
  input  logic [15:0] lane_index,
  input  logic        lane_valid,
  input  logic        est_valid,
  input  logic [15:0] est_start,
  input  logic [9:0]  est_tau,
  output logic [15:0] y0_i,
  output logic [15:0] y0_q,
  output logic [15:0] y1_i,
  output logic [15:0] y1_q,
  output logic        y_first,
  output logic        y_valid
);

  logic clk;
  logic busy;

  brx_clock_gate u_gate (
    .clk         (clk_rx_d2),
    .enable      (enable | busy),
    .test_enable (scan_en),
    .clk_gated   (clk)
  );

  // Burst settings
  logic        armed;
  logic [7:0]  mu;
  logic        odd_start;
  logic [15:0] first_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= est_valid;
    end
  end

  // y[0] is made when the pair after the one holding sample est_start + est_tau[9:8] arrives.
  always_ff @(posedge clk) begin
    mu <= est_tau[7:0];
    odd_start <= est_tau[8];
    first_index <= est_start + (est_tau[9] ? 16'd4 : 16'd2);
  end

  // Input pair, the crossing from clk_rx
  logic signed [15:0] a0_i;
  logic signed [15:0] a0_q;
  logic signed [15:0] a1_i;
  logic signed [15:0] a1_q;
  logic [15:0]        a_index;
  logic               a_valid;

  always_ff @(posedge clk) begin
    a0_i <= signed'(lane0_i);
    a0_q <= signed'(lane0_q);
    a1_i <= signed'(lane1_i);
    a1_q <= signed'(lane1_q);
    a_index <= lane_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= lane_valid;
    end
  end

  // Sample window, three pairs deep
  logic signed [15:0] b0_i;
  logic signed [15:0] b0_q;
  logic signed [15:0] b1_i;
  logic signed [15:0] b1_q;
  logic signed [15:0] c1_i;
  logic signed [15:0] c1_q;

  always_ff @(posedge clk) begin
    b0_i <= a0_i;
    b0_q <= a0_q;
    b1_i <= a1_i;
    b1_q <= a1_q;
    c1_i <= b1_i;
    c1_q <= b1_q;
  end

  // Taps n-1 .. n+2, with n odd when est_tau[8] is set
  logic signed [15:0] tap_i [4];
  logic signed [15:0] tap_q [4];

  assign tap_i[0] = odd_start ? b0_i : c1_i;
  assign tap_i[1] = odd_start ? b1_i : b0_i;
  assign tap_i[2] = odd_start ? a0_i : b1_i;
  assign tap_i[3] = odd_start ? a1_i : a0_i;
  assign tap_q[0] = odd_start ? b0_q : c1_q;
  assign tap_q[1] = odd_start ? b1_q : b0_q;
  assign tap_q[2] = odd_start ? a0_q : b1_q;
  assign tap_q[3] = odd_start ? a1_q : a0_q;

  // Farrow datapaths
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;

  brx_farrow u_farrow_i (
    .clk      (clk),
    .mu       (mu),
    .x_minus1 (tap_i[0]),
    .x0       (tap_i[1]),
    .x1       (tap_i[2]),
    .x2       (tap_i[3]),
    .y        (next_i)
  );

  brx_farrow u_farrow_q (
    .clk      (clk),
    .mu       (mu),
    .x_minus1 (tap_q[0]),
    .x0       (tap_q[1]),
    .x1       (tap_q[2]),
    .x2       (tap_q[3]),
    .y        (next_q)
  );

  // Output stream flags, aligned with the Farrow stages
  logic window_first;
  logic started;
  logic branch_valid;
  logic branch_first;
  logic next_valid;
  logic next_first;

  assign window_first = armed & ~started & a_valid & (a_index == first_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      branch_valid <= 1'b0;
      branch_first <= 1'b0;
      next_valid <= 1'b0;
      next_first <= 1'b0;
    end else begin
      started <= a_valid & (started | window_first);
      branch_valid <= a_valid & (started | window_first);
      branch_first <= window_first;
      next_valid <= branch_valid;
      next_first <= branch_first;
    end
  end

  // Pairing for clk_rx_d4. phase is 3 before a d2 edge that is also a d4 edge. When y[0]
  // comes out before any other d2 edge, every output waits one cycle in the delay register.
  logic               d4_edge;
  logic               delay;
  logic               delay_now;
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;
  logic               delayed_valid;
  logic               delayed_first;
  logic               late_valid;
  logic               late_first;
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;
  logic               pair_first;
  logic               pair_valid;

  assign d4_edge = phase == 2'd3;
  assign delay_now = next_first ? ~d4_edge : delay;
  assign late_valid = delay_now ? delayed_valid : next_valid;
  assign late_first = delay_now ? delayed_first : next_first;
  assign late_i = delay_now ? delayed_i : next_i;
  assign late_q = delay_now ? delayed_q : next_q;

  always_ff @(posedge clk) begin
    delayed_i <= next_i;
    delayed_q <= next_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 1'b0;
      delayed_valid <= 1'b0;
      delayed_first <= 1'b0;
    end else begin
      delay <= delay_now;
      delayed_valid <= next_valid;
      delayed_first <= next_first;
    end
  end

  // Output pair: y1 takes the newest sample and y0 the one before, so the pair seen at a
  // d4 edge is (y[2k], y[2k+1]). Samples outside the burst leave as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y0_i <= 16'd0;
      y0_q <= 16'd0;
      y1_i <= 16'd0;
      y1_q <= 16'd0;
      pair_first <= 1'b0;
      pair_valid <= 1'b0;
      y_first <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      y0_i <= y1_i;
      y0_q <= y1_q;
      y1_i <= late_valid ? late_i : 16'sd0;
      y1_q <= late_valid ? late_q : 16'sd0;
      pair_first <= late_first;
      pair_valid <= late_valid;
      y_first <= pair_first;
      y_valid <= pair_valid & late_valid;
    end
  end

  // Gate hold-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= armed | a_valid | branch_valid | next_valid | delayed_valid | pair_valid;
    end
  end

endmodule
