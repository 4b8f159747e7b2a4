// Peak search on the correlator metric.
// Once the buffer is full and the metric exceeds the threshold, we keep the largest metric,
// its neighbours and its sample number. The accumulated correlation has peaks of 7/8 of the top
// one a period either side, so the peak is confirmed only when CONFIRM_SAMPLES metrics have
// followed it without a larger one.
module brx_detect_peak #(
  parameter int CONFIRM_SAMPLES = 34
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        acquiring,
  input  logic [15:0] threshold,
  input  logic [15:0] base_index,
  input  logic        metric_valid,
  input  logic [15:0] metric,
  output logic        confirm,
  output logic [7:0]  peak_address,
  output logic [15:0] peak_index,
  output logic [15:0] mag_minus,
  output logic [15:0] mag_peak,
  output logic [15:0] mag_plus
);

  logic searching;
  logic armed;
  logic filled;
  logic accept;
  logic take;
  logic new_best;
  logic [15:0] offset;
  logic [15:0] best_offset;
  logic [15:0] previous;
  logic [5:0] since;

  // Offset is twice the sample number, so it also counts raw samples from the first one
  assign accept = filled || (offset[8:1] == 8'd255);
  assign take = metric_valid && searching && acquiring && !flush;
  assign new_best = armed ? (metric > mag_peak) : (accept && (metric > threshold));
  assign peak_address = best_offset[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      armed <= 1'b0;
      filled <= 1'b0;
      offset <= '0;
      best_offset <= '0;
      previous <= '0;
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
          best_offset <= offset;
          mag_minus <= previous;
          mag_peak <= metric;
          mag_plus <= '0;
          since <= '0;
        end else if (armed) begin
          since <= since + 6'd1;
          if (since == 6'd0) begin
            mag_plus <= metric;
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
