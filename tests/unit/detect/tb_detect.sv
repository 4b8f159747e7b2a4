// Unit bench for brx_detect: drives one vector line a clk_rx_d2 cycle and logs the outputs
`timescale 1ns / 1ps

module tb_detect;

  logic clk_rx_d2 = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] x_i = '0;
  logic [15:0] x_q = '0;
  logic [15:0] x_index = '0;
  logic x_valid = 1'b0;
  logic window_open = 1'b0;
  logic cfg_enable = 1'b0;
  logic [15:0] cfg_detect_threshold = '0;
  logic [11:0] cfg_sync_limit = '0;
  logic [11:0] cfg_frame_words = '0;
  logic burst_done = 1'b0;
  logic burst_no_sync = 1'b0;
  logic hclk_reset_seen = 1'b0;
  logic [15:0] rep_index = '0;

  logic en_hb;
  logic en_replay;
  logic en_datapath;
  logic [1:0] state;
  logic est_valid;
  logic [23:0] est_freq;
  logic [15:0] est_phase;
  logic [15:0] est_start;
  logic [9:0] est_tau;
  logic [15:0] est_peak_index;
  logic [15:0] est_peak_mag;
  logic [63:0] act_sync_word;
  logic [5:0] act_sync_errors;
  logic [11:0] act_sync_limit;
  logic [11:0] act_frame_words;
  logic [15:0] peaks_detected;
  logic [15:0] bursts_abandoned;

  always #7 clk_rx_d2 = !clk_rx_d2;

  brx_detect dut (
    .clk_rx_d2            (clk_rx_d2),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .x_i                  (x_i),
    .x_q                  (x_q),
    .x_index              (x_index),
    .x_valid              (x_valid),
    .window_open          (window_open),
    .cfg_enable           (cfg_enable),
    .cfg_detect_threshold (cfg_detect_threshold),
    .cfg_sync_word        (64'h0347_76C7_2728_95B0),
    .cfg_sync_errors      (6'd4),
    .cfg_sync_limit       (cfg_sync_limit),
    .cfg_frame_words      (cfg_frame_words),
    .burst_done           (burst_done),
    .burst_no_sync        (burst_no_sync),
    .hclk_reset_seen      (hclk_reset_seen),
    .rep_index            (rep_index),
    .en_hb                (en_hb),
    .en_replay            (en_replay),
    .en_datapath          (en_datapath),
    .state                (state),
    .est_valid            (est_valid),
    .est_freq             (est_freq),
    .est_phase            (est_phase),
    .est_start            (est_start),
    .est_tau              (est_tau),
    .est_peak_index       (est_peak_index),
    .est_peak_mag         (est_peak_mag),
    .act_sync_word        (act_sync_word),
    .act_sync_errors      (act_sync_errors),
    .act_sync_limit       (act_sync_limit),
    .act_frame_words      (act_frame_words),
    .peaks_detected       (peaks_detected),
    .bursts_abandoned     (bursts_abandoned)
  );

  string vector_path;
  string log_path;
  int vectors;
  int log_file;
  int cycles;
  int fields;
  int threshold;
  int sync_limit;
  int frame_words;
  int value [10];

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +vectors=FILE +log=FILE");
    end
    vectors = $fopen(vector_path, "r");
    log_file = $fopen(log_path, "w");
    if (vectors == 0 || log_file == 0) begin
      $fatal(1, "cannot open %s or %s", vector_path, log_path);
    end
    fields = $fscanf(vectors, "%h %h %h %d", threshold, sync_limit, frame_words, cycles);
    cfg_detect_threshold = 16'(threshold);
    cfg_sync_limit = 12'(sync_limit);
    cfg_frame_words = 12'(frame_words);

    // Reset for a few cycles, released at a falling edge that starts cycle 0
    repeat (4) @(negedge clk_rx_d2);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(log_file, "%0d %0d %0d %0d %0d %06x %04x %04x %03x %04x %04x %0d %0d %03x %03x\n",
              state, est_valid, en_hb, en_replay, en_datapath, est_freq, est_phase, est_start, est_tau,
              est_peak_index, est_peak_mag, peaks_detected, bursts_abandoned, act_sync_limit, act_frame_words);
      fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                       value[4], value[5], value[6], value[7], value[8], value[9]);
      if (fields != 10) begin
        $fatal(1, "short vector file at cycle %0d", cycle);
      end
      x_i = 16'(value[0]);
      x_q = 16'(value[1]);
      x_index = 16'(value[2]);
      x_valid = value[3][0];
      window_open = value[4][0];
      cfg_enable = value[5][0];
      burst_done = value[6][0];
      burst_no_sync = value[7][0];
      hclk_reset_seen = value[8][0];
      rep_index = 16'(value[9]);
      @(negedge clk_rx_d2);
    end
    $fwrite(log_file, "end %0d %0d\n", peaks_detected, bursts_abandoned);
    $fclose(log_file);
    $fclose(vectors);
    $finish;
  end

endmodule
