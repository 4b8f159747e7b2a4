// Unit testbench for clock generation, sample input, half-band decimator and replay line

`timescale 1ns/1ps

module tb_front;

  localparam real CLK_RX_HALF = 7.353 / 2.0;

  logic clk_rx = 1'b0;
  logic rst_rx_n = 1'b1;
  logic scan_mode = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic rx_valid = 1'b0;
  logic en_hb = 1'b0;
  logic en_replay = 1'b0;

  logic clk_rx_root;
  logic clk_rx_d2;
  logic clk_rx_d4;
  logic rst_rx_sync_n;
  logic [1:0] phase;

  logic [11:0] pair_i0, pair_q0, pair_i1, pair_q1;
  logic [15:0] pair_index;
  logic pair_valid0, pair_valid1;
  logic window_open;
  logic [31:0] sample_count;
  logic replay_write;
  logic [10:0] replay_addr;
  logic [31:0] replay_data;

  logic [15:0] x_i, x_q, x_index;
  logic x_valid;
  logic [11:0] rep_i, rep_q;
  logic rep_valid;
  logic [15:0] rep_index;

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

  brx_in u_in (
    .clk_rx_root       (clk_rx_root),
    .rst_n             (rst_rx_sync_n),
    .scan_en           (1'b0),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .rx_valid          (rx_valid),
    .cfg_enable        (1'b1),
    .cfg_window_always (1'b0),
    .cfg_window_start  (32'd1000),
    .cfg_window_length (32'd500),
    .pair_i0           (pair_i0),
    .pair_q0           (pair_q0),
    .pair_i1           (pair_i1),
    .pair_q1           (pair_q1),
    .pair_index        (pair_index),
    .pair_valid0       (pair_valid0),
    .pair_valid1       (pair_valid1),
    .window_open       (window_open),
    .sample_count      (sample_count),
    .replay_write      (replay_write),
    .replay_addr       (replay_addr),
    .replay_data       (replay_data)
  );

  brx_hb u_hb (
    .clk_rx_d2   (clk_rx_d2),
    .rst_n       (rst_rx_sync_n),
    .scan_en     (1'b0),
    .enable      (en_hb),
    .pair_i0     (pair_i0),
    .pair_q0     (pair_q0),
    .pair_i1     (pair_i1),
    .pair_q1     (pair_q1),
    .pair_index  (pair_index),
    .pair_valid0 (pair_valid0),
    .pair_valid1 (pair_valid1),
    .x_i         (x_i),
    .x_q         (x_q),
    .x_index     (x_index),
    .x_valid     (x_valid)
  );

  brx_replay u_replay (
    .clk_rx_root  (clk_rx_root),
    .rst_n        (rst_rx_sync_n),
    .scan_en      (1'b0),
    .enable       (en_replay),
    .replay_write (replay_write),
    .replay_addr  (replay_addr),
    .replay_data  (replay_data),
    .rep_i        (rep_i),
    .rep_q        (rep_q),
    .rep_valid    (rep_valid),
    .rep_index    (rep_index)
  );

  always #(CLK_RX_HALF) clk_rx = !clk_rx;

  // stimulus rows: reset, rx_valid, en_hb, en_replay, rx_q, rx_i
  localparam int MAX_ROWS = 1 << 17;

  logic [27:0] stimulus [MAX_ROWS];
  int rows;
  int row = 0;
  int applied_row = -1;
  int edges = 0;
  int epoch = 0;
  logic d2_edge_seen = 1'b0;
  logic d4_edge_seen = 1'b0;
  logic released = 1'b0;
  logic d2_enable_at_edge;
  logic hb_enable_ahead = 1'b0;
  logic replay_enable_at_edge;
  logic replay_write_at_edge;
  logic replay_enable_ahead = 1'b0;
  logic replay_write_ahead = 1'b0;
  int input_log, hb_log, replay_log;
  string stimulus_file, output_dir;

  always @(posedge clk_rx_d2)
    d2_edge_seen = 1'b1;

  always @(posedge clk_rx_d4)
    d4_edge_seen = 1'b1;

  // Everything is logged and driven at the falling edge, half a cycle clear of every register. The values that
  // the last rising edge saw are the ones held since the previous falling edge.
  always @(negedge clk_rx) begin
    d2_enable_at_edge = hb_enable_ahead;
    replay_enable_at_edge = replay_enable_ahead;
    replay_write_at_edge = replay_write_ahead;
    if (released && rst_rx_sync_n) begin
      $fwrite(input_log, "%0d %0d %0d %0d\n", epoch, sample_count, applied_row, window_open);
      $fwrite(replay_log, "%0d %0d %0d %0d %0d %0d %0d %0d %0d\n", epoch, sample_count, replay_enable_at_edge,
              replay_write_at_edge, rep_valid, rep_index, rep_i, rep_q, phase);
      if (d2_edge_seen)
        $fwrite(hb_log, "%0d %0d %0d %0d %0d %0d %0d %0d %0d\n", epoch, sample_count, d2_enable_at_edge, x_valid,
                x_index, x_i, x_q, phase, d4_edge_seen);
      edges = edges + 1;
    end
    d2_edge_seen = 1'b0;
    d4_edge_seen = 1'b0;
    if (rst_rx_sync_n && !released)
      epoch = epoch + 1;
    released = rst_rx_sync_n;

    if (row < rows) begin
      {rx_valid, en_hb, en_replay, rx_q, rx_i} = {stimulus[row][26], stimulus[row][25], stimulus[row][24],
                                                  stimulus[row][23:12], stimulus[row][11:0]};
      if (stimulus[row][27])
        rst_rx_n = 1'b0;
      else if (row > 0 && stimulus[row - 1][27])
        rst_rx_n = 1'b1;
      applied_row = row;
      row = row + 1;
    end else begin
      rx_valid = 1'b0;
      applied_row = -1;
    end
    hb_enable_ahead = en_hb;
    replay_enable_ahead = en_replay;
    replay_write_ahead = replay_write;
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      $fatal(1, "no +stimulus file");
    if (!$value$plusargs("out=%s", output_dir))
      $fatal(1, "no +out folder");
    if (!$value$plusargs("rows=%d", rows))
      $fatal(1, "no +rows count");
    if (rows > MAX_ROWS)
      $fatal(1, "too many rows");
    $readmemh(stimulus_file, stimulus);
    input_log = $fopen({output_dir, "/input.log"}, "w");
    hb_log = $fopen({output_dir, "/hb.log"}, "w");
    replay_log = $fopen({output_dir, "/replay.log"}, "w");

    #0.5 rst_rx_n = 1'b0;
    repeat (5) @(posedge clk_rx);
    #1 rst_rx_n = 1'b1;
    wait (row == rows);
    repeat (40) @(posedge clk_rx);
    $fclose(input_log);
    $fclose(hb_log);
    $fclose(replay_log);
    $display("tb_front: %0d rows done", rows);
    $finish;
  end

endmodule
