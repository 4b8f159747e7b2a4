// Half-band decimator by two on clk_rx_d2, taking one sample pair and giving one output per cycle. The odd
// samples run through a six-deep tap line and the even samples through a three-deep line that supplies the centre
// tap, so only the three symmetric pre-adds of the odd taps are needed. The taps are 4, -18, 78, 128, 78, -18, 4
// over 256 (zero on the even offsets), built from shifts and adds, and the output is rounded to raw x 16 and saturated.

module brx_hb (input logic clk_rx_d2, rst_n, scan_en, enable,
  input logic [11:0] pair_i0, pair_q0, pair_i1, pair_q1, input logic [15:0] pair_index, input logic pair_valid0, pair_valid1,
  output logic [15:0] x_i, x_q, output logic [15:0] x_index, output logic x_valid);

  // Edges from the oldest tap capture to the output register, all of which must pass the gate for a clean output.
  localparam logic [3:0] RUN_FULL = 4'd9;

  logic clk;
  logic [3:0] run_length;
  logic pipeline_full;

  logic signed [11:0] new_even [2];
  logic signed [11:0] new_odd [2];
  logic signed [11:0] odd_tap [2][6];
  logic signed [11:0] even_tap [2][3];
  logic [2:0] even_valid;
  logic [15:0] pair_index_tap;

  logic signed [12:0] inner_sum [2];
  logic signed [12:0] middle_sum [2];
  logic signed [12:0] outer_sum [2];
  logic signed [11:0] centre [2];
  logic signed [19:0] inner_term [2];
  logic signed [17:0] middle_term [2];
  logic signed [12:0] outer_delayed [2];
  logic signed [11:0] centre_delayed [2];
  logic signed [20:0] accumulator [2];
  logic signed [15:0] result [2];
  logic [2:0] stage_valid;
  logic result_valid;

  brx_clock_gate u_gate (
    .clk         (clk_rx_d2),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (clk)
  );

  // run length on the ungated clock
  // A tap line left over from before the gate closed holds stale samples, so x_valid stays low until every
  // tap and stage has been filled in the current run, and also drops in any cycle the gate held closed.
  always_ff @(posedge clk_rx_d2 or negedge rst_n)
    if (!rst_n) begin
      run_length <= 4'd0;
      pipeline_full <= 1'b0;
    end else begin
      pipeline_full <= enable && run_length == RUN_FULL;
      if (!enable)
        run_length <= 4'd0;
      else if (run_length != RUN_FULL)
        run_length <= run_length + 4'd1;
    end

  assign new_even[0] = pair_i0;
  assign new_even[1] = pair_q0;
  assign new_odd[0] = pair_i1;
  assign new_odd[1] = pair_q1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int channel = 0; channel < 2; channel++) begin
        for (int tap = 0; tap < 6; tap++)
          odd_tap[channel][tap] <= '0;
        for (int tap = 0; tap < 3; tap++)
          even_tap[channel][tap] <= '0;
        inner_sum[channel] <= '0;
        middle_sum[channel] <= '0;
        outer_sum[channel] <= '0;
        centre[channel] <= '0;
        inner_term[channel] <= '0;
        middle_term[channel] <= '0;
        outer_delayed[channel] <= '0;
        centre_delayed[channel] <= '0;
        accumulator[channel] <= '0;
        result[channel] <= '0;
      end
      even_valid <= '0;
      pair_index_tap <= '0;
      stage_valid <= '0;
      result_valid <= 1'b0;
      x_index <= '0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin

        // tap lines
        odd_tap[channel][0] <= new_odd[channel];
        for (int tap = 1; tap < 6; tap++)
          odd_tap[channel][tap] <= odd_tap[channel][tap-1];
        even_tap[channel][0] <= new_even[channel];
        for (int tap = 1; tap < 3; tap++)
          even_tap[channel][tap] <= even_tap[channel][tap-1];

        // symmetric pre-adds
        inner_sum[channel] <= odd_tap[channel][2] + odd_tap[channel][3];
        middle_sum[channel] <= odd_tap[channel][1] + odd_tap[channel][4];
        outer_sum[channel] <= odd_tap[channel][0] + odd_tap[channel][5];
        centre[channel] <= even_tap[channel][2];

        // coefficients 78 and 18
        inner_term[channel] <= (20'(inner_sum[channel]) <<< 6) + (20'(inner_sum[channel]) <<< 4) - (20'(inner_sum[channel]) <<< 1);
        middle_term[channel] <= (18'(middle_sum[channel]) <<< 4) + (18'(middle_sum[channel]) <<< 1);
        outer_delayed[channel] <= outer_sum[channel];
        centre_delayed[channel] <= centre[channel];

        // sum with rounding constant
        accumulator[channel] <= 21'(inner_term[channel]) - 21'(middle_term[channel]) + (21'(outer_delayed[channel]) <<< 2) + (21'(centre_delayed[channel]) <<< 7) + 21'sd8;

        // scale to raw x 16 and saturate
        result[channel] <= saturate(17'(accumulator[channel] >>> 4));
      end

      even_valid <= {even_valid[1:0], pair_valid0};
      pair_index_tap <= pair_index;
      stage_valid <= {stage_valid[1:0], even_valid[2]};
      result_valid <= stage_valid[2];

      // The output trails the newest pair by four stages, so its centre sample is ten raw samples older.
      x_index <= pair_index_tap - 16'd10;
    end

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sd32767;
    else if (value < -17'sd32768)
      return -16'sd32768;
    else
      return value[15:0];
  endfunction

  assign x_i = result[0];
  assign x_q = result[1];
  assign x_valid = result_valid && pipeline_full;

endmodule
