// Peak search on the correlator metric.
// Once the buffer is full and the metric exceeds the threshold, we keep the best metric, its
// neighbours and its sample number, and confirm it when CONFIRM_SAMPLES metrics have followed.
// While they come, the first period of the best metric's window leaves the running sum and is
// correlated with the reference. A best whose first period is preamble is anchored and yields
// only to 9/8 of its metric, and an open best yields to a larger metric or, a period on, to 3/4.
module brx_detect_peak #(
  parameter int CONFIRM_SAMPLES = 34,
  parameter logic [63:0] REFERENCE_I = '0,
  parameter logic [63:0] REFERENCE_Q = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        acquiring,
  input  logic [15:0] threshold,
  input  logic [15:0] base_index,
  input  logic        metric_valid,
  input  logic [15:0] metric,
  input  logic [8:0]  leaving_i,
  input  logic [8:0]  leaving_q,
  output logic        confirm,
  output logic [7:0]  peak_address,
  output logic [15:0] peak_index,
  output logic [15:0] mag_minus,
  output logic [15:0] mag_peak,
  output logic [15:0] mag_plus
);

  // The sample leaving with the best metric is tap 7 of its window's first period, and the
  // first period's last tap leaves with the 24th metric after it
  localparam int FIRST_TAP = 7;
  localparam int LAST_TERM = 23;
  localparam int LATER_FROM = LAST_TERM + 3;
  localparam int ANCHOR_WIDTH = 14;

  // Term conj(p) x of one tap. The taps are 1, j, -1 or -j, so each part of the term is one part
  // of the sample or its negation.
  function automatic logic [2*ANCHOR_WIDTH-1:0] tap_term(input logic [4:0] tap, input logic [8:0] x_i,
                                                         input logic [8:0] x_q);
    logic [1:0] code_i;
    logic [1:0] code_q;
    logic signed [ANCHOR_WIDTH-1:0] part_i;
    logic signed [ANCHOR_WIDTH-1:0] part_q;
    logic signed [ANCHOR_WIDTH-1:0] term_real;
    logic signed [ANCHOR_WIDTH-1:0] term_imag;
    code_i = REFERENCE_I[2*tap +: 2];
    code_q = REFERENCE_Q[2*tap +: 2];
    part_i = ANCHOR_WIDTH'(signed'(x_i));
    part_q = ANCHOR_WIDTH'(signed'(x_q));
    if (code_i != 2'b00) begin
      term_real = code_i[1] ? -part_i : part_i;
      term_imag = code_i[1] ? -part_q : part_q;
    end else begin
      term_real = code_q[1] ? -part_q : part_q;
      term_imag = code_q[1] ? part_i : -part_i;
    end
    return {term_imag, term_real};
  endfunction

  logic searching;
  logic armed;
  logic filled;
  logic accept;
  logic take;
  logic new_best;
  logic anchored;
  logic [15:0] offset;
  logic [15:0] best_offset;
  logic [15:0] previous;
  logic [15:0] mag_floor;
  logic [16:0] mag_ceiling;
  logic [14:0] anchor_limit;
  logic [5:0] since;
  logic [2*ANCHOR_WIDTH-1:0] first_term;
  logic [2*ANCHOR_WIDTH-1:0] next_term;
  logic signed [ANCHOR_WIDTH-1:0] anchor_real;
  logic signed [ANCHOR_WIDTH-1:0] anchor_imag;

  // Offset is twice the sample number, so it also counts raw samples from the first one
  assign accept = filled || (offset[8:1] == 8'd255);
  assign take = metric_valid && searching && acquiring && !flush;
  assign peak_address = best_offset[8:1];

  always_comb begin
    if (!armed) begin
      new_best = accept && (metric > threshold);
    end else if (anchored) begin
      new_best = {1'b0, metric} >= mag_ceiling;
    end else begin
      new_best = (metric > mag_peak) || ((since >= 6'(LATER_FROM)) && (metric >= mag_floor) && (metric >= previous));
    end
  end

  // Terms of the first period's correlation
  assign first_term = tap_term(5'(FIRST_TAP), leaving_i, leaving_q);
  assign next_term = tap_term(since[4:0] + 5'(FIRST_TAP + 1), leaving_i, leaving_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      armed <= 1'b0;
      filled <= 1'b0;
      anchored <= 1'b0;
      offset <= '0;
      best_offset <= '0;
      previous <= '0;
      mag_floor <= '0;
      mag_ceiling <= '0;
      anchor_limit <= '0;
      anchor_real <= '0;
      anchor_imag <= '0;
      since <= '0;
      confirm <= 1'b0;
      peak_index <= '0;
      mag_minus <= '0;
      mag_peak <= '0;
      mag_plus <= '0;
    end else begin
      confirm <= 1'b0;
      if (flush) begin
        searching <= 1'b1;
        armed <= 1'b0;
        filled <= 1'b0;
        offset <= '0;
        since <= '0;
      end else if (take) begin
        previous <= metric;
        offset <= offset + 16'd2;
        if (offset[8:1] == 8'd255) begin
          filled <= 1'b1;
        end

        if (new_best) begin
          armed <= 1'b1;
          anchored <= 1'b0;
          best_offset <= offset;
          mag_minus <= previous;
          mag_peak <= metric;
          mag_plus <= '0;
          mag_floor <= metric - {2'b00, metric[15:2]};
          mag_ceiling <= {1'b0, metric} + {4'b0000, metric[15:3]};
          anchor_limit <= {2'b00, metric[15:3]} + {3'b000, metric[15:4]};
          anchor_real <= signed'(first_term[ANCHOR_WIDTH-1:0]);
          anchor_imag <= signed'(first_term[2*ANCHOR_WIDTH-1:ANCHOR_WIDTH]);
          since <= '0;
        end else if (armed) begin
          since <= since + 6'd1;
          if (since == 6'd0) begin
            mag_plus <= metric;
          end

          // Correlation of the first period, then its magnitude against 3/16 of the best metric
          if (since <= 6'(LAST_TERM)) begin
            anchor_real <= anchor_real + signed'(next_term[ANCHOR_WIDTH-1:0]);
            anchor_imag <= anchor_imag + signed'(next_term[2*ANCHOR_WIDTH-1:ANCHOR_WIDTH]);
          end
          if (since == 6'(LAST_TERM + 1)) begin
            anchor_real <= (anchor_real < 0) ? -anchor_real : anchor_real;
            anchor_imag <= (anchor_imag < 0) ? -anchor_imag : anchor_imag;
          end
          if (since == 6'(LAST_TERM + 2)) begin
            anchored <= (15'(anchor_real) + 15'(anchor_imag >>> 1) > anchor_limit)
                     || (15'(anchor_imag) + 15'(anchor_real >>> 1) > anchor_limit);
          end

          if (since == 6'(CONFIRM_SAMPLES - 1)) begin
            confirm <= 1'b1;
            searching <= 1'b0;
            peak_index <= base_index + best_offset;
          end
        end
      end
    end
  end

endmodule
