// Unit bench of u_trellis: replays model vectors and checks every output after every clock edge
module tb_trellis;

  parameter int MF_SPAN_BITS = 4;
  parameter int LATENCY = 68;

  // One vector per d4 cycle: {enable, y_first, y_valid, bit_value, bit_valid, bit_first, y1_q, y1_i, y0_q, y0_i}
  localparam int VECTOR_BITS = 72;
  localparam int MAX_CYCLES = 20000;

  logic [VECTOR_BITS-1:0] vectors [MAX_CYCLES];

  logic clk_rx_d4 = 1'b0;
  logic rst_n = 1'b1;
  logic enable = 1'b0;
  logic [15:0] y0_i = '0;
  logic [15:0] y0_q = '0;
  logic [15:0] y1_i = '0;
  logic [15:0] y1_q = '0;
  logic y_first = 1'b0;
  logic y_valid = 1'b0;
  logic bit_value;
  logic bit_valid;
  logic bit_first;

  brx_trellis #(.MF_SPAN_BITS(MF_SPAN_BITS)) dut (
    .clk_rx_d4 (clk_rx_d4),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .enable    (enable),
    .y0_i      (y0_i),
    .y0_q      (y0_q),
    .y1_i      (y1_i),
    .y1_q      (y1_q),
    .y_first   (y_first),
    .y_valid   (y_valid),
    .bit_value (bit_value),
    .bit_valid (bit_valid),
    .bit_first (bit_first)
  );

  always #5 clk_rx_d4 = !clk_rx_d4;

  string vector_file;
  int cycles;
  int errors;
  int checked_bits;
  int first_in_cycle;
  int first_out_cycle;
  int enabled_edges;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL no +vectors=FILE");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("FAIL no +cycles=N");
      $finish;
    end
    $readmemh(vector_file, vectors);
    errors = 0;
    checked_bits = 0;
    first_in_cycle = -1;
    first_out_cycle = -1;
    enabled_edges = 0;

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk_rx_d4);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [VECTOR_BITS-1:0] vector;
      vector = vectors[cycle];
      enable = vector[69];
      y_first = vector[68];
      y_valid = vector[67];
      y1_q = vector[63:48];
      y1_i = vector[47:32];
      y0_q = vector[31:16];
      y0_i = vector[15:0];
      @(negedge clk_rx_d4);
      if (enable) begin
        enabled_edges++;
        if (y_first && first_in_cycle < 0) begin
          first_in_cycle = enabled_edges;
        end
        if (bit_first && first_out_cycle < 0) begin
          first_out_cycle = enabled_edges;
        end
      end
      if ({bit_value, bit_valid, bit_first} !== vector[66:64]) begin
        if (errors < 10) begin
          $display("MISMATCH cycle %0d: bit_value %b bit_valid %b bit_first %b, model %b %b %b",
                   cycle, bit_value, bit_valid, bit_first, vector[66], vector[65], vector[64]);
        end
        errors++;
      end
      if (bit_valid === 1'b1) begin
        checked_bits++;
      end
    end

    if (first_in_cycle < 0 || first_out_cycle - first_in_cycle != LATENCY) begin
      $display("MISMATCH latency from y_first to bit_first %0d d4 cycles, expected %0d",
               first_out_cycle - first_in_cycle, LATENCY);
      errors++;
    end
    if (checked_bits == 0) begin
      $display("MISMATCH no valid bit seen");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS span %0d: %0d cycles, %0d valid bits, latency %0d d4 cycles", MF_SPAN_BITS, cycles,
               checked_bits, first_out_cycle - first_in_cycle);
    end else begin
      $display("FAIL span %0d: %0d mismatches", MF_SPAN_BITS, errors);
    end
    $finish;
  end

endmodule
