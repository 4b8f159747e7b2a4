// Matched filter for one PAM pulse: complex samples, real constant taps.
// Each tap is a canonical-signed-digit shift-and-add, so no multiplier is built, and all terms of
// the window go into one adder tree whose sum is scaled and registered.
module brx_trellis_mf #(
  parameter int SPAN = 4,
  parameter int TAP_BITS = 6,
  parameter logic [2*SPAN*TAP_BITS-1:0] TAPS = '0,
  parameter int SAMPLE_BITS = 10,
  parameter int SUM_BITS = 17,
  parameter int FILTER_SHIFT = 7,
  parameter int FILTER_BITS = 10
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [2*SPAN*SAMPLE_BITS-1:0] window_i,
  input  logic [2*SPAN*SAMPLE_BITS-1:0] window_q,
  output logic signed [FILTER_BITS-1:0] filtered_re,
  output logic signed [FILTER_BITS-1:0] filtered_im
);

  localparam int TAPS_IN_WINDOW = 2 * SPAN;
  localparam int DIGITS = TAP_BITS + 1;
  localparam int TERMS = TAPS_IN_WINDOW * DIGITS;

  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      if ((rest & 1) != 0) begin
        digit = 2 - (rest & 3);
      end else begin
        digit = 0;
      end
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  // Shift-and-add terms, tap index = window position * 2 + lane
  logic signed [SUM_BITS-1:0] term_i [TERMS];
  logic signed [SUM_BITS-1:0] term_q [TERMS];

  for (genvar tap = 0; tap < TAPS_IN_WINDOW; tap++) begin : g_tap
    localparam logic signed [TAP_BITS-1:0] COEFFICIENT = TAPS[tap*TAP_BITS +: TAP_BITS];

    logic signed [SUM_BITS-1:0] sample_i;
    logic signed [SUM_BITS-1:0] sample_q;

    assign sample_i = SUM_BITS'(signed'(window_i[tap*SAMPLE_BITS +: SAMPLE_BITS]));
    assign sample_q = SUM_BITS'(signed'(window_q[tap*SAMPLE_BITS +: SAMPLE_BITS]));

    for (genvar position = 0; position < DIGITS; position++) begin : g_digit
      localparam int DIGIT = csd_digit(int'(COEFFICIENT), position);
      if (DIGIT > 0) begin : g_add
        assign term_i[tap*DIGITS+position] = sample_i <<< position;
        assign term_q[tap*DIGITS+position] = sample_q <<< position;
      end else if (DIGIT < 0) begin : g_subtract
        assign term_i[tap*DIGITS+position] = -(sample_i <<< position);
        assign term_q[tap*DIGITS+position] = -(sample_q <<< position);
      end else begin : g_zero
        assign term_i[tap*DIGITS+position] = '0;
        assign term_q[tap*DIGITS+position] = '0;
      end
    end
  end

  // Adder tree
  logic signed [SUM_BITS-1:0] total_i;
  logic signed [SUM_BITS-1:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int index = 0; index < TERMS; index++) begin
      total_i = total_i + term_i[index];
      total_q = total_q + term_q[index];
    end
  end

  // Scaled output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_re <= '0;
      filtered_im <= '0;
    end else begin
      filtered_re <= total_i[FILTER_SHIFT +: FILTER_BITS];
      filtered_im <= total_q[FILTER_SHIFT +: FILTER_BITS];
    end
  end

endmodule
