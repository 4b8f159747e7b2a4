// Divider phase after reset, after scan shift and after a reset in mid-run

`timescale 1ns/1ps

module tb_clkgen;

  localparam real CLK_RX_HALF = 7.353 / 2.0;

  logic clk_rx = 1'b0;
  logic rst_rx_n = 1'b1;
  logic scan_mode = 1'b0;
  logic clk_rx_root;
  logic clk_rx_d2;
  logic clk_rx_d4;
  logic rst_rx_sync_n;
  logic [1:0] phase;

  brx_clkgen u_clkgen (
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .scan_mode     (scan_mode),
    .clk_rx_root   (clk_rx_root),
    .clk_rx_d2     (clk_rx_d2),
    .clk_rx_d4     (clk_rx_d4),
    .rst_rx_sync_n (rst_rx_sync_n),
    .phase         (phase)
  );

  always #(CLK_RX_HALF) clk_rx = !clk_rx;

  logic root_seen = 1'b0;
  logic d2_seen = 1'b0;
  logic d4_seen = 1'b0;
  logic was_running = 1'b0;
  logic was_scan = 1'b0;
  int edges = 0;
  int first_d2 = 0;
  int first_d4 = 0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk_rx_root)
    root_seen = 1'b1;

  always @(posedge clk_rx_d2)
    d2_seen = 1'b1;

  always @(posedge clk_rx_d4)
    d4_seen = 1'b1;

  // Count functional clk_rx edges since reset or scan and check each divided clock against that count.
  always @(negedge clk_rx) begin
    if (!root_seen) begin
      $display("FAIL: clk_rx_root missed an edge");
      errors++;
    end
    if (was_running) begin
      edges++;
      if (d2_seen && first_d2 == 0)
        first_d2 = edges;
      if (d4_seen && first_d4 == 0)
        first_d4 = edges;
      if (d2_seen != (edges % 2 == 0) || d4_seen != (edges % 4 == 0)
          || (rst_rx_sync_n && phase != 2'(edges))) begin
        $display("FAIL: edge %0d after release: d2 %0d, d4 %0d, phase %0d", edges, d2_seen, d4_seen, phase);
        errors++;
      end
      checked++;
    end else begin
      edges = 0;
      first_d2 = 0;
      first_d4 = 0;
      if (was_scan && (!d2_seen || !d4_seen)) begin
        $display("FAIL: divided clocks not open in scan mode");
        errors++;
      end
      if (!was_scan && (d2_seen || d4_seen)) begin
        $display("FAIL: divided clock edge in reset");
        errors++;
      end
      if (phase != 2'd0) begin
        $display("FAIL: phase %0d while in reset or scan", phase);
        errors++;
      end
    end
    root_seen = 1'b0;
    d2_seen = 1'b0;
    d4_seen = 1'b0;
    was_running = rst_rx_sync_n && !scan_mode;
    was_scan = scan_mode;
  end

  task automatic report(input string event_name);
    $display("%s: first clk_rx_d2 edge at clk_rx edge %0d, first clk_rx_d4 edge at clk_rx edge %0d",
             event_name, first_d2, first_d4);
    if (first_d2 != 2 || first_d4 != 4) begin
      $display("FAIL: divider phase after %s", event_name);
      errors++;
    end
  endtask

  initial begin
    // power-on reset, given a falling edge so that four-state simulation applies it before the first clock
    #0.5 rst_rx_n = 1'b0;
    repeat (4) @(posedge clk_rx);
    #1.3 rst_rx_n = 1'b1;
    if (rst_rx_sync_n !== 1'b0) begin
      $display("FAIL: reset released without synchronisation");
      errors++;
    end
    repeat (40) @(posedge clk_rx);
    report("reset");

    // scan shift, with the reset pin bypassing the synchroniser
    @(negedge clk_rx);
    scan_mode = 1'b1;
    repeat (5) @(posedge clk_rx);
    #2 rst_rx_n = 1'b0;
    #0.1;
    if (rst_rx_sync_n !== 1'b0) begin
      $display("FAIL: reset bypass in scan mode");
      errors++;
    end
    repeat (3) @(posedge clk_rx);
    #2 rst_rx_n = 1'b1;
    #0.1;
    if (rst_rx_sync_n !== 1'b1) begin
      $display("FAIL: reset bypass in scan mode");
      errors++;
    end
    repeat (6) @(posedge clk_rx);
    @(negedge clk_rx);
    scan_mode = 1'b0;
    repeat (40) @(posedge clk_rx);
    report("scan shift");

    // reset in mid-run, asserted and released away from the clock edges
    repeat (3) @(posedge clk_rx);
    #1.1 rst_rx_n = 1'b0;
    #0.1;
    if (rst_rx_sync_n !== 1'b0 || phase !== 2'd0) begin
      $display("FAIL: reset did not assert at once");
      errors++;
    end
    repeat (7) @(posedge clk_rx);
    #2.9 rst_rx_n = 1'b1;
    repeat (40) @(posedge clk_rx);
    report("mid-run reset");

    $display("tb_clkgen: %0d edges checked, %0d errors, %s", checked, errors, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
