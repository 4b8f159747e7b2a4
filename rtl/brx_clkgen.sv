// Clock generation for the clk_rx family. A two-bit phase counter on the ungated clk_rx drives three identical
// clock gates: the root gate is always open, the d2 gate passes the edges at which phase goes from odd to even,
// and the d4 gate passes the edge at which phase goes from 3 to 0. The counter is held at 0 in scan mode, where
// every gate is forced open, so both dividers restart in the same phase after reset and after scan.

module brx_clkgen (input logic clk_rx, rst_rx_n, scan_mode,
  output logic clk_rx_root, clk_rx_d2, clk_rx_d4, rst_rx_sync_n, output logic [1:0] phase);

  logic reset_synced_n;

  // root and divider gates
  brx_clock_gate u_gate_root (
    .clk         (clk_rx),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .clk_gated   (clk_rx_root)
  );

  brx_clock_gate u_gate_d2 (
    .clk         (clk_rx),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .clk_gated   (clk_rx_d2)
  );

  brx_clock_gate u_gate_d4 (
    .clk         (clk_rx),
    .enable      (phase == 2'd3),
    .test_enable (scan_mode),
    .clk_gated   (clk_rx_d4)
  );

  // reset synchroniser
  // It runs on clk_rx_root rather than the ungated clk_rx, so its output launches behind the same gate delay
  // as the registers it releases, and removal at the far end of the reset tree needs no delay cells.
  brx_sync u_reset_sync (
    .clk   (clk_rx_root),
    .rst_n (rst_rx_n),
    .d     (1'b1),
    .q     (reset_synced_n)
  );

  assign rst_rx_sync_n = scan_mode ? rst_rx_n : reset_synced_n;

  // phase counter, left off the scan chains
  always_ff @(posedge clk_rx or negedge rst_rx_sync_n)
    if (!rst_rx_sync_n)
      phase <= 2'd0;
    else if (scan_mode)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;

  // divider edge checks
  // The divided clocks come from latches, so their edges are counted in blocks of their own and the counts
  // are compared at clk_rx, where both were sampled before the same edge.
  logic running;
  logic [2:0] d2_rises;
  logic [2:0] d4_rises;

  assign running = rst_rx_sync_n && !scan_mode;

  always_ff @(posedge clk_rx_d2 or negedge rst_rx_sync_n)
    if (!rst_rx_sync_n)
      d2_rises <= 3'd0;
    else
      d2_rises <= d2_rises + 3'd1;

  always_ff @(posedge clk_rx_d4 or negedge rst_rx_sync_n)
    if (!rst_rx_sync_n)
      d4_rises <= 3'd0;
    else
      d4_rises <= d4_rises + 3'd1;

  a_d2_rate : assert property (@(posedge clk_rx)
    !(running && $past(running, 1) && $past(running, 2) && $past(running, 3) && $past(running, 4))
    || 3'(d2_rises - $past(d2_rises, 4)) == 3'd2);

  a_d4_rate : assert property (@(posedge clk_rx)
    !(running && $past(running, 1) && $past(running, 2) && $past(running, 3) && $past(running, 4))
    || 3'(d4_rises - $past(d4_rises, 4)) == 3'd1);

  a_d2_phase : assert property (@(posedge clk_rx)
    !(running && $past(running)) || (d2_rises != $past(d2_rises)) == !phase[0]);

  a_d4_phase : assert property (@(posedge clk_rx)
    !(running && $past(running)) || (d4_rises != $past(d4_rises)) == (phase == 2'd0));

endmodule
