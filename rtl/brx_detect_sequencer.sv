// Receiver sequencer: idle, acquire, estimate and detect.
// It runs on the ungated clk_rx_d2, since it must see the slot window while everything else
// is gated. Every output is registered from the next state, so the unit clock gates open on
// the first cycle of a state and restart and begin_estimate mark the first cycle of acquire
// and estimate.
module brx_detect_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic        window_open,
  input  logic        hclk_reset_seen,
  input  logic        confirm,
  input  logic        estimate_done,
  input  logic        estimate_late,
  input  logic        burst_done,
  input  logic        burst_no_sync,
  input  logic [18:0] watchdog_limit,
  output logic [1:0]  state,
  output logic        restart,
  output logic        begin_estimate,
  output logic        unit_enable,
  output logic        en_hb,
  output logic        en_replay,
  output logic        en_datapath,
  output logic        est_valid,
  output logic [15:0] peaks_detected,
  output logic [15:0] bursts_abandoned
);

  import brx_pkg::*;

  logic [1:0] state_next;
  logic [1:0] state_after;
  logic burst_done_previous;
  logic burst_end;
  logic [18:0] watchdog;
  logic watchdog_expired;
  logic peak_taken;
  logic abandon;
  logic abandon_pending;

  // The unit's pulse registers freeze when its gate closes, so a confirm or done left from the last
  // acquisition is ignored in the first cycle of the next acquire or estimate
  assign burst_end = burst_done && !burst_done_previous;
  assign watchdog_expired = (state == STATE_DETECT) && (watchdog == '0);
  assign state_after = (cfg_enable && window_open) ? STATE_ACQUIRE : STATE_IDLE;
  assign peak_taken = (state == STATE_ACQUIRE) && confirm && !restart && !hclk_reset_seen;

  always_comb begin
    state_next = state;
    abandon = 1'b0;
    if (hclk_reset_seen) begin
      state_next = STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (cfg_enable && window_open) begin
            state_next = STATE_ACQUIRE;
          end
        end
        STATE_ACQUIRE: begin
          if (confirm && !restart) begin
            state_next = STATE_ESTIMATE;
          end else if (!(cfg_enable && window_open)) begin
            state_next = STATE_IDLE;
          end
        end
        STATE_ESTIMATE: begin
          if (estimate_done && !begin_estimate) begin
            state_next = estimate_late ? state_after : STATE_DETECT;
            abandon = estimate_late;
          end
        end
        default: begin
          if (burst_end || watchdog_expired) begin
            state_next = state_after;
            abandon = watchdog_expired || burst_no_sync;
          end
        end
      endcase
    end
  end

  // State and registered enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      restart <= 1'b0;
      begin_estimate <= 1'b0;
      unit_enable <= 1'b0;
      en_hb <= 1'b0;
      en_replay <= 1'b0;
      en_datapath <= 1'b0;
      est_valid <= 1'b0;
      burst_done_previous <= 1'b0;
    end else begin
      state <= state_next;
      restart <= (state_next == STATE_ACQUIRE) && (state != STATE_ACQUIRE);
      begin_estimate <= (state_next == STATE_ESTIMATE) && (state != STATE_ESTIMATE);
      unit_enable <= state_next != STATE_IDLE;
      en_hb <= state_next == STATE_ACQUIRE;
      en_replay <= state_next != STATE_IDLE;
      en_datapath <= state_next == STATE_DETECT;
      est_valid <= state_next == STATE_DETECT;
      burst_done_previous <= burst_done;
    end
  end

  // Detect watchdog, loaded on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog <= '0;
    end else if ((state_next == STATE_DETECT) && (state != STATE_DETECT)) begin
      watchdog <= watchdog_limit;
    end else if ((state == STATE_DETECT) && (watchdog != '0)) begin
      watchdog <= watchdog - 19'd1;
    end
  end

  // Status counters
  // An abandoned burst is counted one cycle after the state change. abandon comes from burst_done,
  // a clk_rx_d4 register with one clk_rx period to reach us, so it only loads a flag on that path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peaks_detected <= '0;
      bursts_abandoned <= '0;
      abandon_pending <= 1'b0;
    end else begin
      abandon_pending <= abandon;
      if (peak_taken) begin
        peaks_detected <= peaks_detected + 16'd1;
      end
      if (abandon_pending) begin
        bursts_abandoned <= bursts_abandoned + 16'd1;
      end
    end
  end

endmodule
