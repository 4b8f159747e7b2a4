// Configuration and status handshakes of the AHB-Lite slave, clk_rx_d2 side
module brx_ahb_rx (
  input  logic        clk_rx_d2,
  input  logic        rst_n,
  input  logic        hold_enable,
  input  logic        hold_window_always,
  input  logic [15:0] hold_detect_threshold,
  input  logic [63:0] hold_sync_word,
  input  logic [5:0]  hold_sync_errors,
  input  logic [11:0] hold_sync_limit,
  input  logic [11:0] hold_frame_words,
  input  logic [31:0] hold_window_start,
  input  logic [31:0] hold_window_length,
  input  logic        config_request,
  output logic        config_ack,
  input  logic        hclk_reset_flag,
  output logic        hclk_reset_seen,
  input  logic        rx_in_reset_seen,
  output logic        rx_reset_flag,
  output logic        cfg_enable,
  output logic        cfg_window_always,
  output logic [31:0] cfg_window_start,
  output logic [31:0] cfg_window_length,
  output logic [15:0] cfg_detect_threshold,
  output logic [63:0] cfg_sync_word,
  output logic [5:0]  cfg_sync_errors,
  output logic [11:0] cfg_sync_limit,
  output logic [11:0] cfg_frame_words,
  input  logic [1:0]  state,
  input  logic [15:0] peaks_detected,
  input  logic [15:0] bursts_abandoned,
  input  logic [15:0] bursts_delivered,
  input  logic [15:0] bursts_dropped,
  input  logic        status_ack,
  output logic        status_request,
  output logic [1:0]  snapshot_state,
  output logic [15:0] snapshot_peaks_detected,
  output logic [15:0] snapshot_bursts_abandoned,
  output logic [15:0] snapshot_bursts_delivered,
  output logic [15:0] snapshot_bursts_dropped
);

  import brx_pkg::*;

  // Configuration capture
  // The hold registers are stable from before the request toggles until the acknowledge returns,
  // so they are taken here without synchronisers.
  logic config_request_seen;
  logic rx_reset_echo;
  logic restart_wait;

  // After an rx reset neither handshake moves until the hclk side has seen the reset and its view of
  // it has ended. By then that side has cleared its configuration request and acknowledged the cleared
  // status request, so both restart from 0.
  assign restart_wait = rx_reset_flag | rx_reset_echo;

  brx_sync u_sync_config_request (
    .clk   (clk_rx_d2),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_seen)
  );

  // While hresetn is seen, the acknowledge returns to 0 with the requester's toggle, and the
  // active set takes the defaults at once, so the sequencer stays idle when the level falls.
  always_ff @(posedge clk_rx_d2 or negedge rst_n)
    if (!rst_n) begin
      config_ack <= 1'b0;
      cfg_enable <= CONTROL_RESET[0];
      cfg_window_always <= CONTROL_RESET[1];
      cfg_detect_threshold <= DETECT_THRESHOLD_RESET;
      cfg_sync_word <= SYNC_WORD_RESET;
      cfg_sync_errors <= SYNC_ERRORS_RESET;
      cfg_sync_limit <= SYNC_LIMIT_RESET;
      cfg_frame_words <= FRAME_WORDS_RESET;
      cfg_window_start <= '0;
      cfg_window_length <= '0;
    end else if (hclk_reset_seen) begin
      config_ack <= 1'b0;
      cfg_enable <= CONTROL_RESET[0];
      cfg_window_always <= CONTROL_RESET[1];
      cfg_detect_threshold <= DETECT_THRESHOLD_RESET;
      cfg_sync_word <= SYNC_WORD_RESET;
      cfg_sync_errors <= SYNC_ERRORS_RESET;
      cfg_sync_limit <= SYNC_LIMIT_RESET;
      cfg_frame_words <= FRAME_WORDS_RESET;
      cfg_window_start <= '0;
      cfg_window_length <= '0;
    end else if (~restart_wait & (config_request_seen != config_ack)) begin
      config_ack <= config_request_seen;
      cfg_enable <= hold_enable;
      cfg_window_always <= hold_window_always;
      cfg_detect_threshold <= hold_detect_threshold;
      cfg_sync_word <= hold_sync_word;
      cfg_sync_errors <= hold_sync_errors;
      cfg_sync_limit <= hold_sync_limit;
      cfg_frame_words <= hold_frame_words;
      cfg_window_start <= hold_window_start;
      cfg_window_length <= hold_window_length;
    end

  // Reset flags between the domains
  brx_sync u_sync_hclk_reset (
    .clk   (clk_rx_d2),
    .rst_n (rst_n),
    .d     (hclk_reset_flag),
    .q     (hclk_reset_seen)
  );

  brx_sync u_sync_rx_reset_echo (
    .clk   (clk_rx_d2),
    .rst_n (rst_n),
    .d     (rx_in_reset_seen),
    .q     (rx_reset_echo)
  );

  always_ff @(posedge clk_rx_d2 or negedge rst_n)
    if (!rst_n)
      rx_reset_flag <= 1'b1;
    else if (rx_reset_echo)
      rx_reset_flag <= 1'b0;

  // Status snapshot
  logic status_ack_seen;
  logic status_load;
  logic status_loaded;

  brx_sync u_sync_status_ack (
    .clk   (clk_rx_d2),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  always_ff @(posedge clk_rx_d2 or negedge rst_n)
    if (!rst_n) begin
      status_load <= 1'b0;
      status_loaded <= 1'b0;
      status_request <= 1'b0;
      snapshot_state <= '0;
      snapshot_peaks_detected <= '0;
      snapshot_bursts_abandoned <= '0;
      snapshot_bursts_delivered <= '0;
      snapshot_bursts_dropped <= '0;
    end else begin
      status_load <= ~restart_wait & (status_request == status_ack_seen) & ~status_load & ~status_loaded;
      status_loaded <= status_load;
      if (status_loaded)
        status_request <= ~status_request;
      if (status_load) begin
        snapshot_state <= state;
        snapshot_peaks_detected <= peaks_detected;
        snapshot_bursts_abandoned <= bursts_abandoned;
        snapshot_bursts_delivered <= bursts_delivered;
        snapshot_bursts_dropped <= bursts_dropped;
      end
    end

  // Both handshakes restart from 0
  a_restart_at_rest : assert property (@(posedge clk_rx_d2) disable iff (!rst_n)
    !($past(restart_wait) && !restart_wait)
    || (!config_request_seen && !config_ack && !status_request && !status_ack_seen));

endmodule
