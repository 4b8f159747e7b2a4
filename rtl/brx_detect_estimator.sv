// Frequency, timing and phase estimates from the confirmed peak, on one CORDIC with a fixed schedule.
// We read the six periods x(m0-191) .. x(m0) back from the preamble buffer and correlate each with
// the ternary reference period. Their angles give a least-squares frequency slope and a mean phase,
// and a parabola through the metric at m0-1, m0 and m0+1 gives the fractional peak position.
module brx_detect_estimator #(
  parameter logic [63:0] REFERENCE_I = '0,
  parameter logic [63:0] REFERENCE_Q = '0,
  parameter logic [23:0] TIMING_OFFSET = '0,
  parameter logic [19:0] PHASE_OFFSET = '0,
  parameter logic [15:0] CENTRE_OFFSET = 16'd191,
  parameter logic [15:0] LATE_MARGIN = 16'd14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cancel,
  input  logic        begin_estimate,
  input  logic [7:0]  peak_address,
  input  logic [15:0] peak_index,
  input  logic [15:0] mag_minus,
  input  logic [15:0] mag_peak,
  input  logic [15:0] mag_plus,
  input  logic [15:0] rep_index,
  output logic        ram_read,
  output logic [7:0]  ram_read_addr,
  input  logic [31:0] ram_read_data,
  output logic        first_read,
  output logic        done,
  output logic        late,
  output logic [23:0] est_freq,
  output logic [15:0] est_phase,
  output logic [15:0] est_start,
  output logic [9:0]  est_tau
);

  localparam int PERIODS = 6;
  localparam logic [1:0] MODE_VECTOR = 2'd0;
  localparam logic [1:0] MODE_DIVIDE = 2'd2;
  localparam logic [1:0] MODE_MULTIPLY = 2'd3;

  // round(2^17 * 128 / 70) and round(2^17 / 6)
  localparam logic [18:0] SCALE_FREQUENCY = 19'd239675;
  localparam logic [18:0] SCALE_SIXTH = 19'd21845;

  typedef enum logic [4:0] {
    OP_IDLE,
    OP_PREPARE,
    OP_DIVIDE,
    OP_DIVIDE_WAIT,
    OP_TIMING,
    OP_WAIT,
    OP_VECTOR_WAIT,
    OP_SUM_A,
    OP_SUM_B,
    OP_SLOPE,
    OP_SLOPE_B,
    OP_FREQUENCY,
    OP_FREQUENCY_WAIT,
    OP_MEAN,
    OP_MEAN_WAIT,
    OP_ROTATE,
    OP_ROTATE_WAIT,
    OP_FINISH
  } operation_t;

  function automatic logic [1:0] negated(input logic [1:0] code);
    return (code == 2'b01) ? 2'b11 : (code == 2'b11) ? 2'b01 : 2'b00;
  endfunction

  // code a + code b with codes 01 = +1, 11 = -1, 00 = 0; a negation is an inversion plus a carry
  function automatic logic [12:0] ternary_sum(input logic [11:0] a, input logic [1:0] code_a,
                                              input logic [11:0] b, input logic [1:0] code_b);
    logic [11:0] term_a;
    logic [11:0] term_b;
    term_a = (code_a == 2'b00) ? 12'd0 : (code_a[1] ? ~a : a);
    term_b = (code_b == 2'b00) ? 12'd0 : (code_b[1] ? ~b : b);
    return {term_a[11], term_a} + {term_b[11], term_b} + 13'(code_a[1]) + 13'(code_b[1]);
  endfunction

  operation_t operation;
  logic clear;
  logic reading;
  logic [7:0] read_count;
  logic [7:0] read_address;
  logic read_1;
  logic read_2;
  logic read_3;
  logic [4:0] tap_1;
  logic [4:0] tap_2;
  logic [4:0] tap_3;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [1:0] code_i;
  logic [1:0] code_q;
  logic signed [12:0] term_real;
  logic signed [12:0] term_imag;
  logic signed [18:0] sum_real;
  logic signed [18:0] sum_imag;
  logic period_ready;
  logic [2:0] period;

  logic signed [16:0] numerator;
  logic signed [17:0] denominator;
  logic signed [9:0] fraction;
  logic [23:0] start_fine;
  logic [15:0] offset;
  logic [18:0] theta_first;
  logic [18:0] theta_previous;
  logic [18:0] delta;
  logic signed [21:0] unwrapped;
  logic signed [22:0] sum_a;
  logic signed [25:0] sum_b;
  logic [15:0] replay_index;
  logic [15:0] lead;
  logic offset_in_range;
  logic [18:0] offset_angle;

  logic cordic_start;
  logic [1:0] cordic_mode;
  logic signed [23:0] cordic_x_in;
  logic signed [23:0] cordic_y_in;
  logic signed [18:0] cordic_z_in;
  logic cordic_busy;
  logic cordic_done;
  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic signed [18:0] cordic_z;

  // A new estimate, or a new acquisition after one was cut short, clears the read pipeline
  assign clear = begin_estimate || cancel;

  // Read the six periods, oldest first
  assign ram_read = reading;
  assign ram_read_addr = read_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      read_address <= '0;
      first_read <= 1'b0;
    end else begin
      first_read <= begin_estimate;
      if (cancel) begin
        reading <= 1'b0;
      end else if (begin_estimate) begin
        reading <= 1'b1;
        read_count <= '0;
        read_address <= peak_address + 8'd65;
      end else if (reading) begin
        read_count <= read_count + 8'd1;
        read_address <= read_address + 8'd1;
        if (read_count == 8'(PERIODS * 32 - 1)) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Per-period correlation at raw scale: read, capture, ternary terms, accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      period_ready <= 1'b0;
    end else begin
      read_1 <= reading && !clear;
      read_2 <= read_1 && !clear;
      read_3 <= read_2 && !clear;
      period_ready <= read_3 && (tap_3 == 5'd31) && !clear;
    end
  end

  assign code_i = REFERENCE_I[2*tap_2 +: 2];
  assign code_q = REFERENCE_Q[2*tap_2 +: 2];

  always_ff @(posedge clk) begin
    tap_1 <= read_count[4:0];
    tap_2 <= tap_1;
    tap_3 <= tap_2;
    sample_i <= ram_read_data[15:4];
    sample_q <= ram_read_data[31:20];
    term_real <= ternary_sum(sample_i, code_i, sample_q, code_q);
    term_imag <= ternary_sum(sample_q, code_i, sample_i, negated(code_q));
    if (read_3) begin
      sum_real <= ((tap_3 == 5'd0) ? 19'sd0 : sum_real) + 19'(term_real);
      sum_imag <= ((tap_3 == 5'd0) ? 19'sd0 : sum_imag) + 19'(term_imag);
    end
  end

  // CORDIC operands by step
  always_comb begin
    cordic_start = 1'b0;
    cordic_mode = MODE_MULTIPLY;
    cordic_x_in = '0;
    cordic_y_in = '0;
    cordic_z_in = '0;
    case (operation)
      OP_DIVIDE: begin
        cordic_start = 1'b1;
        cordic_mode = MODE_DIVIDE;
        cordic_x_in = 24'((denominator == 18'sd0) ? 18'sd1 : denominator) <<< 6;
        cordic_y_in = 24'(numerator) <<< 5;
      end
      OP_WAIT: begin
        cordic_start = period_ready;
        cordic_mode = MODE_VECTOR;
        cordic_x_in = 24'(sum_real) <<< 4;
        cordic_y_in = 24'(sum_imag) <<< 4;
      end
      OP_FREQUENCY: begin
        cordic_start = 1'b1;
        cordic_x_in = 24'(sum_b >>> 1);
        cordic_z_in = SCALE_FREQUENCY;
      end
      OP_MEAN: begin
        cordic_start = 1'b1;
        cordic_x_in = 24'(sum_a) <<< 1;
        cordic_y_in = 24'({theta_first, 1'b0});
        cordic_z_in = SCALE_SIXTH;
      end
      OP_ROTATE: begin
        cordic_start = 1'b1;
        cordic_x_in = 24'(signed'(est_freq)) <<< 5;
        cordic_y_in = cordic_y;
        cordic_z_in = offset_angle;
      end
      default: begin
      end
    endcase
  end

  brx_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .mode  (cordic_mode),
    .x_in  (cordic_x_in),
    .y_in  (cordic_y_in),
    .z_in  (cordic_z_in),
    .busy  (cordic_busy),
    .done  (cordic_done),
    .x     (cordic_x),
    .y     (cordic_y),
    .z     (cordic_z)
  );

  assign est_start = {start_fine[23:10], 2'b00};
  assign est_tau = start_fine[9:0];
  // The deadline check reads the replay index from a clk_rx_d2 register, so the crossing from clk_rx is
  // register to register. That copy is one d2 cycle (two raw samples) old, and the replay line steps
  // by one sample a clk_rx cycle while we estimate, so the margin grows by the same two samples.
  always_ff @(posedge clk) begin
    replay_index <= rep_index;
  end

  assign lead = est_start - replay_index;
  assign offset = est_start - peak_index + CENTRE_OFFSET;
  assign offset_angle = {offset[10:0], 8'd0};
  assign delta = cordic_z - theta_previous;
  assign offset_in_range = (offset[15:10] == 6'b000000) || (offset[15:10] == 6'b111111);

  // The CORDIC takes one operation at a time, and the rotation's z holds only 11 bits of offset
  always_ff @(posedge clk) begin
    if (cordic_start && !scan_en) begin
      assert (!cordic_busy);
    end
    if (operation == OP_ROTATE && !scan_en) begin
      assert (offset_in_range);
    end
    if (period_ready && !scan_en) begin
      assert (operation == OP_WAIT);
    end
  end

  // Step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= OP_IDLE;
      done <= 1'b0;
      late <= 1'b0;
      period <= '0;
      numerator <= '0;
      denominator <= '0;
      fraction <= '0;
      start_fine <= '0;
      theta_first <= '0;
      theta_previous <= '0;
      unwrapped <= '0;
      sum_a <= '0;
      sum_b <= '0;
      est_freq <= '0;
      est_phase <= '0;
    end else begin
      done <= 1'b0;
      if (cancel) begin
        operation <= OP_IDLE;
      end else if (begin_estimate) begin
        operation <= OP_PREPARE;
        period <= '0;
        unwrapped <= '0;
        sum_a <= '0;
        sum_b <= '0;
      end else begin
        case (operation)
          OP_PREPARE: begin
            numerator <= 17'(mag_plus) - 17'(mag_minus);
            denominator <= (18'(mag_peak) <<< 1) - 18'(mag_minus) - 18'(mag_plus);
            operation <= OP_DIVIDE;
          end
          OP_DIVIDE: begin
            operation <= OP_DIVIDE_WAIT;
          end
          OP_DIVIDE_WAIT: begin
            if (cordic_done) begin
              fraction <= 10'((cordic_z + 19'sd128) >>> 8);
              operation <= OP_TIMING;
            end
          end
          OP_TIMING: begin
            start_fine <= {peak_index, 8'd0} + 24'(fraction) + TIMING_OFFSET;
            operation <= OP_WAIT;
          end
          OP_WAIT: begin
            if (period_ready) begin
              operation <= OP_VECTOR_WAIT;
            end
          end
          OP_VECTOR_WAIT: begin
            if (cordic_done) begin
              theta_previous <= cordic_z;
              period <= period + 3'd1;
              if (period == 3'd0) begin
                theta_first <= cordic_z;
                operation <= OP_WAIT;
              end else begin
                unwrapped <= unwrapped + 22'(signed'(delta));
                operation <= OP_SUM_A;
              end
            end
          end
          OP_SUM_A: begin
            sum_a <= sum_a + 23'(unwrapped);
            operation <= OP_SUM_B;
          end
          OP_SUM_B: begin
            sum_b <= sum_b + 26'(sum_a);
            if (period == 3'(PERIODS)) begin
              operation <= OP_SLOPE;
            end else begin
              operation <= OP_WAIT;
            end
          end
          // The slope 7A - 2B replaces B in two steps: 2B + A, then 8A less that
          OP_SLOPE: begin
            sum_b <= (sum_b <<< 1) + 26'(sum_a);
            operation <= OP_SLOPE_B;
          end
          OP_SLOPE_B: begin
            sum_b <= (26'(sum_a) <<< 3) - sum_b;
            operation <= OP_FREQUENCY;
          end
          OP_FREQUENCY: begin
            operation <= OP_FREQUENCY_WAIT;
          end
          OP_FREQUENCY_WAIT: begin
            if (cordic_done) begin
              est_freq <= 24'((cordic_y + 24'sd32) >>> 6);
              operation <= OP_MEAN;
            end
          end
          OP_MEAN: begin
            operation <= OP_MEAN_WAIT;
          end
          OP_MEAN_WAIT: begin
            if (cordic_done) begin
              operation <= OP_ROTATE;
            end
          end
          OP_ROTATE: begin
            operation <= OP_ROTATE_WAIT;
          end
          OP_ROTATE_WAIT: begin
            if (cordic_done) begin
              est_phase <= 16'((cordic_y + 24'(PHASE_OFFSET) + 24'sd8) >>> 4);
              operation <= OP_FINISH;
            end
          end
          OP_FINISH: begin
            late <= signed'(lead) < signed'(LATE_MARGIN + 16'd2);
            done <= 1'b1;
            operation <= OP_IDLE;
          end
          default: begin
            operation <= OP_IDLE;
          end
        endcase
      end
    end
  end

endmodule
