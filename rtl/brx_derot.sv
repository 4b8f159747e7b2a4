// Derotator between the replay line and the interpolator, one raw sample per clk_rx cycle.
// A 24-bit NCO accumulates the frequency estimate in a one-cycle loop, and the start phase is
// added after the loop. A quarter-wave table gives cosine and sine, and a two-stage multiplier
// forms the three products of the sample and exp(-j phi). The last stage has two lanes: the even
// sample's products are held for one cycle, so both samples of a pair reach the clk_rx_d2
// registers in u_interp through their own final adder at the same d2 edge.
module brx_derot (
  input  logic        clk_rx_root,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  phase,
  input  logic [11:0] rep_i,
  input  logic [11:0] rep_q,
  input  logic        rep_valid,
  input  logic [15:0] rep_index,
  input  logic        est_valid,
  input  logic [23:0] est_freq,
  input  logic [15:0] est_phase,
  input  logic [15:0] est_start,
  output logic [15:0] lane0_i,
  output logic [15:0] lane0_q,
  output logic [15:0] lane1_i,
  output logic [15:0] lane1_q,
  output logic [15:0] lane_index,
  output logic        lane_valid
);

  // Samples from est_start - HISTORY on are derotated and marked valid.
  // The NCO runs NCO_LEAD samples ahead of the input register to cover the phase adder, the table
  // and the pre-adders of the three-product multiplier.
  localparam logic [15:0] HISTORY = 16'd4;
  localparam int NCO_LEAD = 4;
  localparam logic [15:0] PRODUCT_DEPTH = 16'd2;

  logic clk;
  logic busy;

  brx_clock_gate u_gate (
    .clk         (clk_rx_root),
    .enable      (enable | busy),
    .test_enable (scan_en),
    .clk_gated   (clk)
  );

  // Estimates from clk_rx_d2
  logic        armed;
  logic [23:0] step;
  logic [23:0] start_phase;
  logic [15:0] trigger_index;
  logic [13:0] trigger_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= est_valid;
    end
  end

  // The estimates are held from est_valid rising, so these copies are settled when armed rises.
  // start_phase is the phase at sample est_start - HISTORY, where the accumulator starts from zero.
  // est_start is a multiple of four, so the trigger's two low bits are fixed and stay out of the
  // register, which synthesis would otherwise replace by constants.
  localparam logic [15:0] TRIGGER_OFFSET = HISTORY + 16'(NCO_LEAD + 1);

  always_ff @(posedge clk) begin
    step <= est_freq;
    start_phase <= {est_phase, 8'd0} - {est_freq[21:0], 2'd0};
    trigger_word <= est_start[15:2] - TRIGGER_OFFSET[15:2] - 14'(TRIGGER_OFFSET[1:0] != 2'd0);
  end

  assign trigger_index = {trigger_word, 2'd0 - TRIGGER_OFFSET[1:0]};

  // Lane parity alignment
  logic [11:0] held_i;
  logic [11:0] held_q;
  logic [15:0] held_index;
  logic        take_held;
  logic [11:0] pick_i;
  logic [11:0] pick_q;
  logic [15:0] pick_index;

  always_ff @(posedge clk) begin
    held_i <= rep_i;
    held_q <= rep_q;
    held_index <= rep_index;
  end

  // The input register must load an odd sample on every edge where phase[0] is 0, so that the
  // even sample reaches the hold registers one edge before the d2 edge. When the replay parity
  // is the other way round the samples take one extra cycle through the held copy. Index and
  // phase both step by one each cycle, so the choice is made a cycle early from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_held <= 1'b0;
    end else begin
      take_held <= ~(rep_index[0] ^ phase[0]);
    end
  end

  assign pick_i = take_held ? held_i : rep_i;
  assign pick_q = take_held ? held_q : rep_q;
  assign pick_index = take_held ? held_index : rep_index;

  // Input register
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [12:0] sample_sum;
  logic [15:0]        sample_index;

  always_ff @(posedge clk) begin
    sample_i <= signed'(pick_i);
    sample_q <= signed'(pick_q);
    sample_sum <= 13'(signed'(pick_i)) + 13'(signed'(pick_q));
    sample_index <= pick_index;
  end

  // Burst start, from a compare one sample early
  // The compare and the start delay are cleared while disarmed, because trigger_word still holds
  // the last burst's value on the arming edge and the gate can close with either of them set.
  logic                start_hit;
  logic                nco_start;
  logic                started;
  logic [NCO_LEAD-1:0] start_delay;
  logic                sample_valid;

  assign nco_start = armed & ~started & start_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_hit <= 1'b0;
      started <= 1'b0;
      start_delay <= '0;
      sample_valid <= 1'b0;
    end else begin
      start_hit <= armed & (pick_index == trigger_index);
      started <= armed & (started | nco_start);
      start_delay <= armed ? {start_delay[NCO_LEAD-2:0], nco_start} : '0;
      sample_valid <= armed & (sample_valid | start_delay[NCO_LEAD-1]);
    end
  end

  // NCO loop
  // The loop adder is a carry-select adder of three 8-bit blocks. The middle and top blocks are
  // summed for both carries while the low block ripples, so the loop holds one 8-bit carry chain and
  // two selects instead of a 24-bit chain. The block sums are kept as nets, because logic optimisation
  // otherwise folds the select back into one ripple adder, which is smaller.
  logic [23:0] accumulator;
  logic [8:0]  nco_low;
  (* keep *) logic [8:0] nco_middle_0;
  (* keep *) logic [8:0] nco_middle_1;
  (* keep *) logic [7:0] nco_top_0;
  (* keep *) logic [7:0] nco_top_1;
  logic        nco_carry_middle;
  logic        nco_carry_top;
  logic [23:0] nco_sum;

  assign nco_low = {1'b0, accumulator[7:0]} + {1'b0, step[7:0]};
  assign nco_middle_0 = {1'b0, accumulator[15:8]} + {1'b0, step[15:8]};
  assign nco_middle_1 = {1'b0, accumulator[15:8]} + {1'b0, step[15:8]} + 9'd1;
  assign nco_top_0 = accumulator[23:16] + step[23:16];
  assign nco_top_1 = accumulator[23:16] + step[23:16] + 8'd1;
  assign nco_carry_middle = nco_low[8];
  assign nco_carry_top = nco_carry_middle ? nco_middle_1[8] : nco_middle_0[8];
  assign nco_sum[7:0] = nco_low[7:0];
  assign nco_sum[15:8] = nco_carry_middle ? nco_middle_1[7:0] : nco_middle_0[7:0];
  assign nco_sum[23:16] = nco_carry_top ? nco_top_1 : nco_top_0;

  always_ff @(posedge clk) begin
    if (nco_start) begin
      accumulator <= 24'd0;
    end else begin
      accumulator <= nco_sum;
    end
  end

  // Start phase and table
  logic [23:0]        phase_sum;
  logic [9:0]         phase_top;
  logic [9:0]         table_phase;
  logic               cosine_negative;
  logic [10:0]        cosine_magnitude;
  logic               sine_negative;
  logic [10:0]        sine_magnitude;
  logic               trig_cos_negative;
  logic [10:0]        trig_cos_magnitude;
  logic               trig_sin_negative;
  logic [10:0]        trig_sin_magnitude;

  assign phase_sum = accumulator + start_phase;

  brx_sincos u_sincos (
    .phase            (table_phase),
    .cosine_negative  (cosine_negative),
    .cosine_magnitude (cosine_magnitude),
    .sine_negative    (sine_negative),
    .sine_magnitude   (sine_magnitude)
  );

  // The table gets an address register of its own. Synthesis maps the table to a ROM and moves
  // the register at its address behind it, which would put the phase adder and the table in one cycle.
  always_ff @(posedge clk) begin
    phase_top <= phase_sum[23:14];
    table_phase <= phase_top;
    trig_cos_negative <= cosine_negative;
    trig_cos_magnitude <= cosine_magnitude;
    trig_sin_negative <= sine_negative;
    trig_sin_magnitude <= sine_magnitude;
  end

  // Three-product form: real = k1 - k3 and imag = k1 + k2, with k1 = cos (i + q),
  // k2 = i (-sin - cos) and k3 = q (cos - sin)
  // The table stage ends at sign and magnitude, and the signs are applied here, where the stage
  // holds only the sums.
  logic signed [12:0] trig_cos;
  logic signed [12:0] trig_sin;
  logic signed [11:0] gauss_cos;
  logic signed [12:0] gauss_sum;
  logic signed [12:0] gauss_difference;

  assign trig_cos = trig_cos_negative ? -13'(trig_cos_magnitude) : 13'(trig_cos_magnitude);
  assign trig_sin = trig_sin_negative ? -13'(trig_sin_magnitude) : 13'(trig_sin_magnitude);

  always_ff @(posedge clk) begin
    gauss_cos <= 12'(trig_cos);
    gauss_sum <= -trig_sin - trig_cos;
    gauss_difference <= trig_cos - trig_sin;
  end

  // Multiplier, first stage: six-bit slices of the trigonometric operands
  logic signed [18:0] k1_low;
  logic signed [18:0] k1_high;
  logic signed [18:0] k2_low;
  logic signed [18:0] k2_high;
  logic signed [18:0] k3_low;
  logic signed [18:0] k3_high;

  always_ff @(posedge clk) begin
    k1_low <= 19'(sample_sum) * 19'(signed'({1'b0, gauss_cos[5:0]}));
    k1_high <= 19'(sample_sum) * 19'(signed'(gauss_cos[11:6]));
    k2_low <= 19'(sample_i) * 19'(signed'({1'b0, gauss_sum[5:0]}));
    k2_high <= 19'(sample_i) * 19'(signed'(gauss_sum[12:6]));
    k3_low <= 19'(sample_q) * 19'(signed'({1'b0, gauss_difference[5:0]}));
    k3_high <= 19'(sample_q) * 19'(signed'(gauss_difference[12:6]));
  end

  // Multiplier, second stage, with the output rounding folded into k1
  // Only bits 23:7 of each product are kept. The seven fraction bits below them are added here
  // instead, in parallel with the products, and only their carries into bit 7 are registered, so
  // the final adders on the clk_rx_d2 crossing are 17 bits wide.
  logic signed [23:0] sum_k1;
  logic signed [23:0] sum_k2;
  logic signed [23:0] sum_k3;
  logic [6:0]         fraction_k1;
  logic [6:0]         fraction_k2;
  logic [6:0]         fraction_k3;
  logic [7:0]         fraction_imag;
  logic [16:0]        product_k1;
  logic [16:0]        product_k2;
  logic [16:0]        product_k3;
  logic               product_carry_real;
  logic               product_carry_imag;

  assign sum_k1 = (24'(k1_high) <<< 6) + 24'(k1_low) + 24'sd64;
  assign sum_k2 = (24'(k2_high) <<< 6) + 24'(k2_low);
  assign sum_k3 = (24'(k3_high) <<< 6) + 24'(k3_low);
  assign fraction_k1 = 7'(k1_low) + {k1_high[0], 6'd0} + 7'd64;
  assign fraction_k2 = 7'(k2_low) + {k2_high[0], 6'd0};
  assign fraction_k3 = 7'(k3_low) + {k3_high[0], 6'd0};
  assign fraction_imag = {1'b0, fraction_k1} + {1'b0, fraction_k2};

  // real = k1 + ~k3 + 1 carries into bit 7 exactly when the fraction of k1 is not below that of k3
  always_ff @(posedge clk) begin
    product_k1 <= sum_k1[23:7];
    product_k2 <= sum_k2[23:7];
    product_k3 <= sum_k3[23:7];
    product_carry_real <= fraction_k1 >= fraction_k3;
    product_carry_imag <= fraction_imag[7];
  end

  // Valid flags
  logic multiply_valid;
  logic product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      multiply_valid <= sample_valid;
      product_valid <= multiply_valid;
    end
  end

  // Even sample hold, loaded on the clk_rx edge before each d2 edge
  logic [16:0] held_k1;
  logic [16:0] held_k2;
  logic [16:0] held_k3;
  logic        held_carry_real;
  logic        held_carry_imag;

  always_ff @(posedge clk) begin
    if (!phase[0]) begin
      held_k1 <= product_k1;
      held_k2 <= product_k2;
      held_k3 <= product_k3;
      held_carry_real <= product_carry_real;
      held_carry_imag <= product_carry_imag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index <= 16'd0;
      lane_valid <= 1'b0;
    end else if (!phase[0]) begin
      lane_index <= sample_index - PRODUCT_DEPTH;
      lane_valid <= product_valid & multiply_valid;
    end
  end

  // Final adders into clk_rx_d2
  // Each path holds one 17-bit carry-select adder (bits 23:7) and the saturation select, so nothing
  // else may be added between these registers and u_interp. Adders 0 to 3 give the even real, even
  // imaginary, odd real and odd imaginary sums. The upper block sums are kept as nets, as in the NCO.
  logic [3:0][16:0] final_left;
  logic [3:0][16:0] final_right;
  logic [3:0]       final_carry;
  logic [3:0][8:0]  final_low;
  (* keep *) logic [3:0][8:0] final_high_0;
  (* keep *) logic [3:0][8:0] final_high_1;
  logic [3:0][16:0] final_sum;

  assign final_left = {product_k1, product_k1, held_k1, held_k1};
  assign final_right = {product_k2, ~product_k3, held_k2, ~held_k3};
  assign final_carry = {product_carry_imag, product_carry_real, held_carry_imag, held_carry_real};

  for (genvar adder = 0; adder < 4; adder++) begin : g_final
    assign final_low[adder] = {1'b0, final_left[adder][7:0]} + {1'b0, final_right[adder][7:0]}
                              + 9'(final_carry[adder]);
    assign final_high_0[adder] = final_left[adder][16:8] + final_right[adder][16:8];
    assign final_high_1[adder] = final_left[adder][16:8] + final_right[adder][16:8] + 9'd1;
    assign final_sum[adder][7:0] = final_low[adder][7:0];
    assign final_sum[adder][16:8] = final_low[adder][8] ? final_high_1[adder] : final_high_0[adder];
  end

  assign lane0_i = narrow(final_sum[0]);
  assign lane0_q = narrow(final_sum[1]);
  assign lane1_i = narrow(final_sum[2]);
  assign lane1_q = narrow(final_sum[3]);

  // Gate hold-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= armed | sample_valid | multiply_valid | product_valid | lane_valid;
    end
  end

  // The NCO counts cycles, so the replay index must step by one while a burst is derotated. The replay
  // clock stops with est_valid at the burst's end, while this unit still flushes its pipeline.
  a_index_step : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !(started && est_valid) || rep_index == held_index + 16'd1);

  // Saturate bits 23:7 to 16 bits
  function automatic logic [15:0] narrow(input logic [16:0] sum);
    logic overflow;
    overflow = sum[16] != sum[15];
    if (overflow) begin
      return {sum[16], {15{~sum[16]}}};
    end
    return sum[15:0];
  endfunction

endmodule
