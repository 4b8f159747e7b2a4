// Unit bench for u_derot and u_interp: replays bursts from a stimulus file and logs lanes and output pairs
module tb_derot;

  // Clocks as made by u_clkgen
  logic       clk_rx = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] phase;
  logic       clk_rx_root;
  logic       clk_rx_d2;
  logic       clk_rx_d4;

  always #3.676 clk_rx = ~clk_rx;

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  brx_clock_gate u_gate_root (.clk(clk_rx), .enable(1'b1), .test_enable(1'b0), .clk_gated(clk_rx_root));
  brx_clock_gate u_gate_d2 (.clk(clk_rx), .enable(phase[0]), .test_enable(1'b0), .clk_gated(clk_rx_d2));
  brx_clock_gate u_gate_d4 (.clk(clk_rx), .enable(phase == 2'd3), .test_enable(1'b0), .clk_gated(clk_rx_d4));

  // Units under test
  logic        enable = 1'b0;
  logic [11:0] rep_i = 12'd0;
  logic [11:0] rep_q = 12'd0;
  logic        rep_valid = 1'b0;
  logic [15:0] rep_index = 16'd0;
  logic        est_valid = 1'b0;
  logic [23:0] est_freq = 24'd0;
  logic [15:0] est_phase = 16'd0;
  logic [15:0] est_start = 16'd0;
  logic [9:0]  est_tau = 10'd0;
  logic [15:0] lane0_i;
  logic [15:0] lane0_q;
  logic [15:0] lane1_i;
  logic [15:0] lane1_q;
  logic [15:0] lane_index;
  logic        lane_valid;
  logic [15:0] y0_i;
  logic [15:0] y0_q;
  logic [15:0] y1_i;
  logic [15:0] y1_q;
  logic        y_first;
  logic        y_valid;

  brx_derot u_derot (
    .clk_rx_root (clk_rx_root),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (enable),
    .phase       (phase),
    .rep_i       (rep_i),
    .rep_q       (rep_q),
    .rep_valid   (rep_valid),
    .rep_index   (rep_index),
    .est_valid   (est_valid),
    .est_freq    (est_freq),
    .est_phase   (est_phase),
    .est_start   (est_start),
    .lane0_i     (lane0_i),
    .lane0_q     (lane0_q),
    .lane1_i     (lane1_i),
    .lane1_q     (lane1_q),
    .lane_index  (lane_index),
    .lane_valid  (lane_valid)
  );

  // +phase_offset=2 shows the trellis a bit boundary two clk_rx cycles off, the case the
  // pairing must handle, so the bench can be seen to fail.
  int unsigned phase_offset = 0;
  logic [1:0]  interp_phase;

  assign interp_phase = phase + 2'(phase_offset);

  brx_interp u_interp (
    .clk_rx_d2  (clk_rx_d2),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (enable),
    .phase      (interp_phase),
    .lane0_i    (lane0_i),
    .lane0_q    (lane0_q),
    .lane1_i    (lane1_i),
    .lane1_q    (lane1_q),
    .lane_index (lane_index),
    .lane_valid (lane_valid),
    .est_valid  (est_valid),
    .est_start  (est_start),
    .est_tau    (est_tau),
    .y0_i       (y0_i),
    .y0_q       (y0_q),
    .y1_i       (y1_i),
    .y1_q       (y1_q),
    .y_first    (y_first),
    .y_valid    (y_valid)
  );

  // Cycle count, edge number of the last clk_rx rising edge
  int unsigned cycle = 0;
  int          log_file;

  always_ff @(posedge clk_rx) begin
    cycle <= cycle + 1;
  end

  // Logs of what u_interp and u_trellis capture
  always @(posedge clk_rx_d2) begin
    if (lane_valid) begin
      $fwrite(log_file, "L %0d %0d %0d %0d %0d %0d\n", cycle + 1, lane_index,
              signed'(lane0_i), signed'(lane0_q), signed'(lane1_i), signed'(lane1_q));
    end
  end

  always @(posedge clk_rx_d4) begin
    if (y_valid || y_first) begin
      $fwrite(log_file, "Y %0d %0d %0d %0d %0d %0d %0d\n", cycle + 1, y_first, y_valid,
              signed'(y0_i), signed'(y0_q), signed'(y1_i), signed'(y1_q));
    end
  end

  // Stimulus: a count of bursts, then per burst a header of nine words and its samples
  logic [31:0] stimulus [0:262143];
  string       stimulus_name;
  string       log_name;
  int          position;
  int          burst_count;
  int          index_skip = -1;

  initial begin
    if (!$value$plusargs("stim=%s", stimulus_name) || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "usage: +stim=FILE +log=FILE");
    end
    void'($value$plusargs("phase_offset=%d", phase_offset));
    void'($value$plusargs("index_skip=%d", index_skip));
    $readmemh(stimulus_name, stimulus);
    log_file = $fopen(log_name, "w");
    burst_count = int'(stimulus[0]);
    position = 1;

    repeat (5) @(negedge clk_rx);
    rst_n = 1'b1;
    repeat (7) @(negedge clk_rx);

    for (int burst = 0; burst < burst_count; burst++) begin
      logic [31:0] first;
      int          skew;
      int          length;
      int          raise_at;
      int          drop_at;
      first = stimulus[position];
      skew = int'(stimulus[position + 1]);
      length = int'(stimulus[position + 2]);
      raise_at = int'(stimulus[position + 3]);
      drop_at = int'(stimulus[position + 4]);
      $fwrite(log_file, "C %0d\n", burst);

      // Arrival phase: index minus phase at the edge that takes the first sample
      while (((first - 32'(phase)) & 32'd3) != 32'(skew)) begin
        @(negedge clk_rx);
      end
      $fwrite(log_file, "S %0d %0d\n", cycle, first[15:0]);

      for (int k = 0; k < length; k++) begin
        rep_index = first[15:0] + 16'(k) + ((burst == 0 && index_skip >= 0 && k >= index_skip) ? 16'd1 : 16'd0);
        rep_i = stimulus[position + 9 + k][23:12];
        rep_q = stimulus[position + 9 + k][11:0];
        rep_valid = 1'b1;
        if (k == raise_at) begin
          est_freq = stimulus[position + 5][23:0];
          est_phase = stimulus[position + 6][15:0];
          est_start = stimulus[position + 7][15:0];
          est_tau = stimulus[position + 8][9:0];
          est_valid = 1'b1;
          enable = 1'b1;
        end
        if (k == drop_at) begin
          est_valid = 1'b0;
          enable = 1'b0;
        end
        @(negedge clk_rx);
      end
      rep_valid = 1'b0;
      position = position + 9 + length;
      repeat (13) @(negedge clk_rx);
    end

    $fwrite(log_file, "E\n");
    $fclose(log_file);
    $finish;
  end

endmodule
