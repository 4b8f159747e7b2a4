// Trellis detector: one SOQPSK-TG bit per clk_rx_d4 cycle from one pair of samples per bit.
// We use the two-pulse PAM approximation, so two matched filters (pulses c0 and c1) feed a 4-state
// add-compare-select that runs on the precoder input bits, and the decisions are the transmitted bits.
// A bit is read 63 bits after its branch from the oldest place of state 0's register-exchange
// survivor, and the valid and first flags follow it through a delay line of the same depth.
module brx_trellis #(
  parameter int MF_SPAN_BITS = brx_pkg::MF_SPAN_BITS
) (
  input  logic        clk_rx_d4,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] y0_i,
  input  logic [15:0] y0_q,
  input  logic [15:0] y1_i,
  input  logic [15:0] y1_q,
  input  logic        y_first,
  input  logic        y_valid,
  output logic        bit_value,
  output logic        bit_valid,
  output logic        bit_first
);

  localparam int SPAN = MF_SPAN_BITS;
  localparam int SAMPLE_SHIFT = brx_trellis_taps::SAMPLE_SHIFT;
  localparam int SAMPLE_BITS = 16 - SAMPLE_SHIFT;
  localparam int TAP_BITS = brx_trellis_taps::TAP_BITS;
  localparam int FILTER_BITS = brx_trellis_taps::FILTER_BITS;
  localparam int BRANCH_BITS = FILTER_BITS + 2;
  localparam int METRIC_BITS = brx_trellis_taps::METRIC_BITS;
  localparam int SURVIVOR_BITS = brx_trellis_taps::SURVIVOR_BITS;
  localparam int LOOK_AHEAD = (SPAN + 1) / 2 - 1;
  localparam int PULSE_FIELD = 2 * SPAN * TAP_BITS;
  localparam logic [2*PULSE_FIELD-1:0] TAPS = (2*PULSE_FIELD)'(brx_trellis_taps::taps(SPAN));
  localparam int FLAG_DEPTH = SURVIVOR_BITS + 2;

  logic clk;

  brx_clock_gate u_gate (
    .clk         (clk_rx_d4),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (clk)
  );

  // Input window, one pair per cycle, position 0 newest
  localparam int PAIR_BITS = 2 * SAMPLE_BITS;

  logic [PAIR_BITS-1:0] pair_i;
  logic [PAIR_BITS-1:0] pair_q;
  logic [SPAN*PAIR_BITS-1:0] window_i;
  logic [SPAN*PAIR_BITS-1:0] window_q;
  logic [SPAN-1:0] window_valid;
  logic [SPAN-1:0] window_first;

  // Samples are zeroed while y_valid is low, so the trellis can run on to flush its survivors
  assign pair_i = y_valid ? {y1_i[15:SAMPLE_SHIFT], y0_i[15:SAMPLE_SHIFT]} : '0;
  assign pair_q = y_valid ? {y1_q[15:SAMPLE_SHIFT], y0_q[15:SAMPLE_SHIFT]} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_i <= '0;
      window_q <= '0;
      window_valid <= '0;
      window_first <= '0;
    end else begin
      window_i <= {window_i[(SPAN-1)*PAIR_BITS-1:0], pair_i};
      window_q <= {window_q[(SPAN-1)*PAIR_BITS-1:0], pair_q};
      window_valid <= {window_valid[SPAN-2:0], y_valid};
      window_first <= {window_first[SPAN-2:0], y_first};
    end
  end

  // Matched filters
  logic signed [FILTER_BITS-1:0] r0_re;
  logic signed [FILTER_BITS-1:0] r0_im;
  logic signed [FILTER_BITS-1:0] r1_re;
  logic signed [FILTER_BITS-1:0] r1_im;

  brx_trellis_mf #(
    .SPAN         (SPAN),
    .TAP_BITS     (TAP_BITS),
    .TAPS         (TAPS[0 +: PULSE_FIELD]),
    .SAMPLE_BITS  (SAMPLE_BITS),
    .SUM_BITS     (brx_trellis_taps::sum_bits(SPAN)),
    .FILTER_SHIFT (brx_trellis_taps::filter_shift(SPAN)),
    .FILTER_BITS  (FILTER_BITS)
  ) u_filter_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .window_i    (window_i),
    .window_q    (window_q),
    .filtered_re (r0_re),
    .filtered_im (r0_im)
  );

  brx_trellis_mf #(
    .SPAN         (SPAN),
    .TAP_BITS     (TAP_BITS),
    .TAPS         (TAPS[PULSE_FIELD +: PULSE_FIELD]),
    .SAMPLE_BITS  (SAMPLE_BITS),
    .SUM_BITS     (brx_trellis_taps::sum_bits(SPAN)),
    .FILTER_SHIFT (brx_trellis_taps::filter_shift(SPAN)),
    .FILTER_BITS  (FILTER_BITS)
  ) u_filter_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .window_i    (window_i),
    .window_q    (window_q),
    .filtered_re (r1_re),
    .filtered_im (r1_im)
  );

  // Flags alongside the filter outputs
  logic filtered_valid;
  logic filtered_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_valid <= 1'b0;
      filtered_first <= 1'b0;
    end else begin
      filtered_valid <= window_valid[LOOK_AHEAD];
      filtered_first <= window_first[LOOK_AHEAD];
    end
  end

  // Branch metrics, for a[n] = +1 and (a[n-1], a[n-2]) = (+,+), (+,-), (-,-), (-,+)
  // Odd bits use the conjugate of both filter outputs, which q0 and q1 carry as a sign.
  logic odd;
  logic odd_next;
  logic signed [FILTER_BITS:0] q0;
  logic signed [FILTER_BITS:0] q1;
  logic signed [BRANCH_BITS-1:0] sum_re;
  logic signed [BRANCH_BITS-1:0] branch [4];

  assign odd_next = filtered_first ? 1'b0 : !odd;
  assign q0 = odd_next ? (FILTER_BITS+1)'(r0_im) : -(FILTER_BITS+1)'(r0_im);
  assign q1 = odd_next ? (FILTER_BITS+1)'(r1_im) : -(FILTER_BITS+1)'(r1_im);
  assign sum_re = BRANCH_BITS'(r0_re) + BRANCH_BITS'(r1_re);
  assign branch[0] = sum_re;
  assign branch[1] = sum_re - BRANCH_BITS'(q1);
  assign branch[2] = BRANCH_BITS'(q0) - BRANCH_BITS'(r1_re) + BRANCH_BITS'(q1);
  assign branch[3] = BRANCH_BITS'(q0) + BRANCH_BITS'(q1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= odd_next;
    end
  end

  // Add-compare-select and survivor path
  brx_trellis_acs #(
    .BRANCH_BITS   (BRANCH_BITS),
    .METRIC_BITS   (METRIC_BITS),
    .SURVIVOR_BITS (SURVIVOR_BITS)
  ) u_acs (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (filtered_first),
    .branch  (branch),
    .decided (bit_value)
  );

  // Flags delayed to the decision
  logic [FLAG_DEPTH-1:0] valid_delay;
  logic [FLAG_DEPTH-1:0] first_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FLAG_DEPTH-2:0], filtered_valid};
      first_delay <= {first_delay[FLAG_DEPTH-2:0], filtered_first};
    end
  end

  assign bit_valid = valid_delay[FLAG_DEPTH-1];
  assign bit_first = first_delay[FLAG_DEPTH-1];

endmodule
