// Four-state check of brx: no control output or control point is unknown after reset

`timescale 1ns/1ps

module four_state_top;

  localparam real CLK_RX_HALF = 7.353 / 2.0;
  localparam real HCLK_HALF = 10.0;
  localparam time RUN_TIME = 5000;
  localparam int REPORT_LIMIT = 20;

  // Clocks, resets and quiet inputs
  logic clk_rx = 1'b0;
  logic hclk = 1'b0;
  logic rst_rx_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_RX_HALF) clk_rx = ~clk_rx;
  always #(HCLK_HALF) hclk = ~hclk;

  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] desc_tdata;
  logic        desc_tvalid;
  logic        desc_tlast;
  logic [7:0]  scan_out;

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Reset sequence
  // hresetn is released just after an hclk edge, as the AHB system does, and rst_rx_n at
  // an arbitrary point of the clk_rx cycle.
  initial begin
    #203;
    rst_rx_n = 1'b1;
    #100;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  end

  // Checked signals
  localparam int POINTS = 24;
  string names [POINTS];
  logic [4:0] values [POINTS];

  initial begin
    names[0] = "hreadyout";
    names[1] = "hresp";
    names[2] = "m_axis_tvalid";
    names[3] = "m_axis_tlast";
    names[4] = "desc_tvalid";
    names[5] = "desc_tlast";
    names[6] = "u_detect sequencer state";
    names[7] = "u_clkgen phase";
    names[8] = "u_clkgen u_gate_root enable";
    names[9] = "u_clkgen u_gate_d2 enable";
    names[10] = "u_clkgen u_gate_d4 enable";
    names[11] = "u_hb u_gate enable";
    names[12] = "u_replay u_gate enable";
    names[13] = "u_detect u_gate enable";
    names[14] = "u_derot u_gate enable";
    names[15] = "u_interp u_gate enable";
    names[16] = "u_trellis u_gate enable";
    names[17] = "u_sync u_gate enable";
    names[18] = "u_cdc u_gate_write enable";
    names[19] = "u_cdc u_gate_read enable";
    names[20] = "u_ahb u_gate_config enable";
    names[21] = "u_cdc data_free";
    names[22] = "u_cdc desc_free";
    names[23] = "u_cdc fifo_ready";
  end

  always_comb begin
    values[0] = 5'(hreadyout);
    values[1] = 5'(hresp);
    values[2] = 5'(m_axis_tvalid);
    values[3] = 5'(m_axis_tlast);
    values[4] = 5'(desc_tvalid);
    values[5] = 5'(desc_tlast);
    values[6] = 5'(dut.u_detect.u_sequencer.state);
    values[7] = 5'(dut.u_clkgen.phase);
    values[8] = 5'(dut.u_clkgen.u_gate_root.enable);
    values[9] = 5'(dut.u_clkgen.u_gate_d2.enable);
    values[10] = 5'(dut.u_clkgen.u_gate_d4.enable);
    values[11] = 5'(dut.u_hb.u_gate.enable);
    values[12] = 5'(dut.u_replay.u_gate.enable);
    values[13] = 5'(dut.u_detect.u_gate.enable);
    values[14] = 5'(dut.u_derot.u_gate.enable);
    values[15] = 5'(dut.u_interp.u_gate.enable);
    values[16] = 5'(dut.u_trellis.u_gate.enable);
    values[17] = 5'(dut.u_sync.u_gate.enable);
    values[18] = 5'(dut.u_cdc.u_gate_write.enable);
    values[19] = 5'(dut.u_cdc.u_gate_read.enable);
    values[20] = 5'(dut.u_ahb.u_gate_config.enable);
    values[21] = 5'(dut.u_cdc.data_free);
    values[22] = 5'(dut.u_cdc.desc_free);
    values[23] = 5'(dut.u_cdc.fifo_ready);
  end

  // Sampling
  // Every point is sampled at the falling edge of both clocks, away from the rising edges
  // at which the registers change, once both resets have been released.
  logic checking;
  int samples = 0;
  int unknown = 0;
  int unknown_per_point [POINTS];

  assign checking = rst_rx_n && hresetn;

  task automatic sample_points();
    samples++;
    for (int point = 0; point < POINTS; point++) begin
      if ($isunknown(values[point])) begin
        unknown++;
        unknown_per_point[point]++;
        if (unknown <= REPORT_LIMIT)
          $display("four-state: %s is unknown at %0t (%b)", names[point], $time, values[point]);
      end
    end
  endtask

  always @(negedge clk_rx)
    if (checking)
      sample_points();

  always @(negedge hclk)
    if (checking)
      sample_points();

  // Result
  initial begin
    $timeformat(-9, 1, " ns", 10);
    for (int point = 0; point < POINTS; point++)
      unknown_per_point[point] = 0;
    #(RUN_TIME);
    $display("four-state: both resets released, %0d ns run, %0d samples of %0d points", RUN_TIME, samples, POINTS);
    for (int point = 0; point < POINTS; point++)
      if (unknown_per_point[point] == 0)
        $display("four-state:   %-28s known", names[point]);
      else
        $display("four-state:   %-28s UNKNOWN in %0d samples", names[point], unknown_per_point[point]);
    if (samples == 0 || unknown != 0) begin
      $display("four-state: FAIL, %0d unknown samples", unknown);
      $fatal(1);
    end
    $display("four-state: PASS");
    $finish;
  end

endmodule
