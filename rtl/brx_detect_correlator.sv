// Eight-period running sum of the decimated samples and its correlation with one reference period.
// Each accepted sample is written to the preamble buffer, and the sample written 256 samples
// earlier, prefetched one sample ahead, is subtracted from the sum. The 32 newest sums form the
// tap line of a correlator with taps of 1, j, -1 or -j, whose magnitude metric leaves ten cycles
// after the sample. After a flush the old sample reads as zero for 256 samples and the sum one
// period back for 32 samples. The sample leaving the sum goes to the peak search as well.
module brx_detect_correlator #(
  parameter logic [63:0] REFERENCE_I = '0,
  parameter logic [63:0] REFERENCE_Q = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        sample_valid,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [15:0] x_index,
  output logic        ram_write,
  output logic [7:0]  ram_write_addr,
  output logic [31:0] ram_write_data,
  output logic        ram_read,
  output logic [7:0]  ram_read_addr,
  input  logic [31:0] ram_read_data,
  output logic [15:0] base_index,
  output logic        streaming,
  output logic        metric_valid,
  output logic [15:0] metric,
  output logic [8:0]  leaving_i,
  output logic [8:0]  leaving_q
);

  localparam int TAPS = 32;
  localparam int SAMPLE_WIDTH = 9;
  localparam int SUM_WIDTH = 12;
  localparam int TAP_WIDTH = 7;
  localparam int TREE_WIDTH = TAP_WIDTH + 6;

  // Reference taps
  function automatic int ternary(input logic [63:0] table_bits, input int j);
    logic [1:0] code;
    code = table_bits[2*j +: 2];
    return (code == 2'b01) ? 1 : (code == 2'b11) ? -1 : 0;
  endfunction

  // Source n < 32 is the I part of tap j = n, the rest the Q part; part 0 is Re C, part 1 is Im C
  function automatic int coefficient(input int part, input int n);
    int tap_i;
    int tap_q;
    tap_i = ternary(REFERENCE_I, n % TAPS);
    tap_q = ternary(REFERENCE_Q, n % TAPS);
    if (part == 0) begin
      return (n < TAPS) ? tap_i : tap_q;
    end
    return (n < TAPS) ? -tap_q : tap_i;
  endfunction

  function automatic int term_count(input int part, input int sign);
    int count;
    count = 0;
    for (int n = 0; n < 2 * TAPS; n++) begin
      if (coefficient(part, n) == sign) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int term_source(input int part, input int sign, input int k);
    int count;
    int source;
    count = 0;
    source = 0;
    for (int n = 0; n < 2 * TAPS; n++) begin
      if (coefficient(part, n) == sign) begin
        if (count == k) begin
          source = n;
        end
        count++;
      end
    end
    return source;
  endfunction

  logic [31:0] sample;
  logic [SAMPLE_WIDTH-1:0] sample_delayed_i;
  logic [SAMPLE_WIDTH-1:0] sample_delayed_q;
  logic [SAMPLE_WIDTH-1:0] oldest_i;
  logic [SAMPLE_WIDTH-1:0] oldest_q;
  logic [15:0] previous_index;
  logic first_pending;
  logic valid_0;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic valid_7;
  logic valid_8;
  logic [7:0] write_address;
  logic have_32;
  logic have_256;
  logic use_oldest_1;
  logic use_line_1;
  logic use_line_2;
  logic signed [SAMPLE_WIDTH:0] difference_i;
  logic signed [SAMPLE_WIDTH:0] difference_q;
  logic signed [SUM_WIDTH-1:0] line_i [TAPS];
  logic signed [SUM_WIDTH-1:0] line_q [TAPS];
  logic [TAP_WIDTH-1:0] source [2*TAPS];
  logic [TREE_WIDTH-1:0] set_sum [4];
  logic signed [TREE_WIDTH:0] real_part;
  logic signed [TREE_WIDTH:0] imag_part;
  logic [TREE_WIDTH-1:0] magnitude_real;
  logic [TREE_WIDTH-1:0] magnitude_imag;
  logic [TREE_WIDTH-1:0] larger;
  logic [TREE_WIDTH-1:0] smaller;

  // Valid pipeline, cleared by a flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      valid_0 <= sample_valid;
      valid_1 <= valid_0 && !flush;
      valid_2 <= valid_1 && !flush;
      valid_3 <= valid_2 && !flush;
      valid_4 <= valid_3 && !flush;
      valid_5 <= valid_4 && !flush;
      valid_6 <= valid_5 && !flush;
      valid_7 <= valid_6 && !flush;
      valid_8 <= valid_7 && !flush;
      metric_valid <= valid_8 && !flush;
    end
  end

  // Input register and session start
  always_ff @(posedge clk) begin
    sample <= {x_q, x_i};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
      base_index <= '0;
      previous_index <= '0;
    end else begin
      if (sample_valid) begin
        previous_index <= x_index;
      end
      if (flush) begin
        first_pending <= !sample_valid;
        if (sample_valid) begin
          base_index <= x_index;
        end
      end else if (sample_valid && first_pending) begin
        first_pending <= 1'b0;
        base_index <= x_index;
      end
    end
  end

  assign streaming = !first_pending;

  // The raw index of a sample is derived from the first one, and a gap flushes the sum
  always_ff @(posedge clk) begin
    if (sample_valid && !flush && !first_pending && !scan_en) begin
      assert (x_index == previous_index + 16'd2);
    end
  end

  // Preamble buffer write, with the oldest sample prefetched for the next write
  assign ram_write = valid_0;
  assign ram_write_addr = write_address;
  assign ram_write_data = sample;
  assign ram_read = valid_0;
  assign ram_read_addr = write_address + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      have_32 <= 1'b0;
      have_256 <= 1'b0;
      use_oldest_1 <= 1'b0;
      use_line_1 <= 1'b0;
      use_line_2 <= 1'b0;
    end else if (flush) begin
      write_address <= '0;
      have_32 <= 1'b0;
      have_256 <= 1'b0;
    end else begin
      if (valid_0) begin
        write_address <= write_address + 8'd1;
        if (write_address == 8'd31) begin
          have_32 <= 1'b1;
        end
        if (write_address == 8'd255) begin
          have_256 <= 1'b1;
        end
      end
      use_oldest_1 <= have_256;
      use_line_1 <= have_32;
      use_line_2 <= use_line_1;
    end
  end

  always_ff @(posedge clk) begin
    sample_delayed_i <= sample[15:16-SAMPLE_WIDTH];
    sample_delayed_q <= sample[31:32-SAMPLE_WIDTH];
    oldest_i <= ram_read_data[15:16-SAMPLE_WIDTH];
    oldest_q <= ram_read_data[31:32-SAMPLE_WIDTH];
  end

  // The sample leaving the sum is eight samples newer than the one whose metric leaves with it
  assign leaving_i = use_oldest_1 ? oldest_i : '0;
  assign leaving_q = use_oldest_1 ? oldest_q : '0;

  // New sample less the one leaving the buffer, both truncated to their top nine bits
  always_ff @(posedge clk) begin
    difference_i <= (SAMPLE_WIDTH+1)'(signed'(sample_delayed_i)) - (use_oldest_1 ? (SAMPLE_WIDTH+1)'(signed'(oldest_i)) : '0);
    difference_q <= (SAMPLE_WIDTH+1)'(signed'(sample_delayed_q)) - (use_oldest_1 ? (SAMPLE_WIDTH+1)'(signed'(oldest_q)) : '0);
  end

  // The tap line shifts every cycle without an enable, which holds because samples arrive every
  // cycle between flushes; a gap in x_valid flushes the sum
  always_ff @(posedge clk) begin
    line_i[0] <= (use_line_2 ? line_i[TAPS-1] : SUM_WIDTH'(0)) + SUM_WIDTH'(difference_i);
    line_q[0] <= (use_line_2 ? line_q[TAPS-1] : SUM_WIDTH'(0)) + SUM_WIDTH'(difference_q);
    for (int k = 1; k < TAPS; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  // Tap j of the reference meets the sum 31 - j samples back
  for (genvar j = 0; j < TAPS; j++) begin : taps
    assign source[j] = line_i[TAPS-1-j][SUM_WIDTH-1 -: TAP_WIDTH];
    assign source[TAPS+j] = line_q[TAPS-1-j][SUM_WIDTH-1 -: TAP_WIDTH];
  end

  // Adder trees for the positive and negative terms of Re C and Im C
  for (genvar set = 0; set < 4; set++) begin : sets
    localparam int PART = set / 2;
    localparam int SIGN = (set % 2 == 0) ? 1 : -1;
    localparam int COUNT = term_count(PART, SIGN);

    logic [COUNT*TAP_WIDTH-1:0] leaves;

    for (genvar k = 0; k < COUNT; k++) begin : terms
      localparam int SOURCE = term_source(PART, SIGN, k);

      assign leaves[k*TAP_WIDTH +: TAP_WIDTH] = source[SOURCE];
    end

    brx_detect_adder_tree #(
      .INPUTS (COUNT),
      .WIDTH  (TAP_WIDTH)
    ) u_tree (
      .clk    (clk),
      .leaves (leaves),
      .sum    (set_sum[set])
    );
  end

  // Metric max(7L + 6S, 9L + 2S) of the larger and smaller part, which is two CORDIC vectoring
  // steps in closed form. The first sum is the larger one exactly when 2S >= L.
  always_ff @(posedge clk) begin
    real_part <= signed'({set_sum[0][TREE_WIDTH-1], set_sum[0]}) - signed'({set_sum[1][TREE_WIDTH-1], set_sum[1]});
    imag_part <= signed'({set_sum[2][TREE_WIDTH-1], set_sum[2]}) - signed'({set_sum[3][TREE_WIDTH-1], set_sum[3]});
    magnitude_real <= TREE_WIDTH'(real_part[TREE_WIDTH] ? -real_part : real_part);
    magnitude_imag <= TREE_WIDTH'(imag_part[TREE_WIDTH] ? -imag_part : imag_part);
    larger <= (magnitude_real > magnitude_imag) ? magnitude_real : magnitude_imag;
    smaller <= (magnitude_real > magnitude_imag) ? magnitude_imag : magnitude_real;
    metric <= ({smaller, 1'b0} >= {1'b0, larger}) ? 16'(larger) * 16'd7 + 16'(smaller) * 16'd6
                                                   : 16'(larger) * 16'd9 + 16'(smaller) * 16'd2;
  end

endmodule
