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

  // The sample leaving with the first metric after the best one is tap 8 of its window's first
  // period, and tap 31 leaves with the 24th
  localparam int FIRST_TAP = 8;
  localparam int LAST_TERM = 23;
  localparam int LATER_FROM = LAST_TERM + 3;
  localparam int ANCHOR_WIDTH = 14;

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
  logic [4:0] tap;
  logic [1:0] code_i;
  logic [1:0] code_q;
  logic quadrature;
  logic [8:0] part_real;
  logic [8:0] part_imag;
  logic negate_real;
  logic negate_imag;
  logic signed [ANCHOR_WIDTH-1:0] anchor_real;
  logic signed [ANCHOR_WIDTH-1:0] anchor_imag;

  // Offset is twice the sample number, so it also counts raw samples from the first one
  assign accept = filled || (offset[8:1] == 8'd255);
  assign take = metric_valid && searching && acquiring && !flush;
  assign peak_address = best_offset[8:1];

  // 3/4, 9/8 and 3/16 of the best metric
  assign mag_floor = mag_peak - {2'b00, mag_peak[15:2]};
  assign mag_ceiling = {1'b0, mag_peak} + {4'b0000, mag_peak[15:3]};
  assign anchor_limit = {2'b00, mag_peak[15:3]} + {3'b000, mag_peak[15:4]};

  always_comb begin
    if (!armed) begin
      new_best = accept && (metric > threshold);
    end else if (anchored) begin
      new_best = {1'b0, metric} >= mag_ceiling;
    end else begin
      new_best = (metric > mag_peak) || ((since >= 6'(LATER_FROM)) && (metric >= mag_floor) && (metric >= previous));
    end
  end

  // Term conj(p) x of the first period's tap. The taps are 1, j, -1 or -j, so each part of the
  // term is one part of the leaving sample or its negation, an inversion plus a carry.
  assign tap = since[4:0] + 5'(FIRST_TAP);
  assign code_i = REFERENCE_I[2*tap +: 2];
  assign code_q = REFERENCE_Q[2*tap +: 2];
  assign quadrature = code_i == 2'b00;
  assign part_real = quadrature ? leaving_q : leaving_i;
  assign part_imag = quadrature ? leaving_i : leaving_q;
  assign negate_real = quadrature ? code_q[1] : code_i[1];
  assign negate_imag = quadrature ? !code_q[1] : code_i[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      armed <= 1'b0;
      filled <= 1'b0;
      anchored <= 1'b0;
      offset <= '0;
      best_offset <= '0;
      previous <= '0;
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
          anchor_real <= '0;
          anchor_imag <= '0;
          since <= '0;
        end else if (armed) begin
          since <= since + 6'd1;
          if (since == 6'd0) begin
            mag_plus <= metric;
          end

          // Correlation of the first period, then its magnitude against 3/16 of the best metric
          if (since <= 6'(LAST_TERM)) begin
            anchor_real <= anchor_real + ANCHOR_WIDTH'(signed'(part_real ^ {9{negate_real}})) + ANCHOR_WIDTH'(negate_real);
            anchor_imag <= anchor_imag + ANCHOR_WIDTH'(signed'(part_imag ^ {9{negate_imag}})) + ANCHOR_WIDTH'(negate_imag);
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
