// Scan shift through every chain of the brx netlist

`timescale 1ns/1ps

module scan_shift_top;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 16384;

  // Shift clocks
  // Both ports shift at 25 MHz in phase. No chain mixes the two clocks.
  logic clk_rx = 1'b0;
  logic hclk = 1'b0;

  always #20 clk_rx = ~clk_rx;
  always #20 hclk = ~hclk;

  logic rst_rx_n = 1'b0;
  logic hresetn = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] desc_tdata;
  logic        desc_tvalid;
  logic        desc_tlast;

  brx dut (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .rx_i          (12'd0),
    .rx_q          (12'd0),
    .rx_valid      (1'b0),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (1'b0),
    .haddr         (12'd0),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hburst        (3'b000),
    .hprot         (4'b0011),
    .hmastlock     (1'b0),
    .hready        (1'b1),
    .hwdata        (32'd0),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .desc_tdata    (desc_tdata),
    .desc_tvalid   (desc_tvalid),
    .desc_tlast    (desc_tlast),
    .desc_tready   (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths from the database
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int cycles;
  bit ready;

  initial begin
    int value;
    int flag;
    ready = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      inverted[chain] = 0;
    end
    if ($value$plusargs("length0=%d", value)) length[0] = value;
    if ($value$plusargs("length1=%d", value)) length[1] = value;
    if ($value$plusargs("length2=%d", value)) length[2] = value;
    if ($value$plusargs("length3=%d", value)) length[3] = value;
    if ($value$plusargs("length4=%d", value)) length[4] = value;
    if ($value$plusargs("length5=%d", value)) length[5] = value;
    if ($value$plusargs("length6=%d", value)) length[6] = value;
    if ($value$plusargs("length7=%d", value)) length[7] = value;
    if ($value$plusargs("inverted0=%d", flag)) inverted[0] = flag;
    if ($value$plusargs("inverted1=%d", flag)) inverted[1] = flag;
    if ($value$plusargs("inverted2=%d", flag)) inverted[2] = flag;
    if ($value$plusargs("inverted3=%d", flag)) inverted[3] = flag;
    if ($value$plusargs("inverted4=%d", flag)) inverted[4] = flag;
    if ($value$plusargs("inverted5=%d", flag)) inverted[5] = flag;
    if ($value$plusargs("inverted6=%d", flag)) inverted[6] = flag;
    if ($value$plusargs("inverted7=%d", flag)) inverted[7] = flag;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1)
        ready = 1'b0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + MARGIN;
  end

  // Patterns
  // Every chain gets its own pseudo-random sequence from a 32-bit LFSR with a seed of its
  // own, so a chain that delivers another chain's bits, or its own bits a cycle early or
  // late, mismatches on about half of them.
  bit pattern [CHAINS][MAX_CYCLES];

  function automatic bit [31:0] lfsr_step(input bit [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    bit [31:0] state;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_2461 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = lfsr_step(state);
      end
    end
  end

  // Shift and compare
  // scan_in changes and scan_out is sampled at the falling edge. At falling edge n the bit
  // driven at edge n - L must leave a chain of L flip-flops.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    bit expected;
    int failed;
    #2;
    if (!ready || cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL, chain lengths missing or too long (+length0= to +length7=)");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Reset, then release it in scan mode
    repeat (3) @(negedge clk_rx);
    rst_rx_n = 1'b1;
    hresetn = 1'b1;
    @(negedge clk_rx);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle - length[chain];
          end
        end
        if (cycle < cycles)
          scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk_rx);
    end

    // Result
    failed = 0;
    $display("scan shift: %0d cycles at 40 ns, scan_mode = 1, scan_en = 1, resets released", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > longest) begin
        $display("scan shift: chain %0d, %0d flip-flops, %0d bits compared, PASS",
                 chain, length[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan shift: chain %0d, %0d flip-flops, %0d bits compared, FAIL, %0d mismatches from bit %0d",
                 chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
