// The AHB-Lite slave holds the receiver's registers on hclk and answers every transfer with zero wait
// states. After every register write, after hresetn and after an rx reset, the whole configuration
// is copied into hold registers and sent to the clk_rx_d2 side by a toggle request through a
// synchroniser. Status comes back the same way as a snapshot, which the hclk side takes in one edge.
module brx_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk_rx_d2,
  input  logic        rst_rx_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        cfg_enable,
  output logic        cfg_window_always,
  output logic [31:0] cfg_window_start,
  output logic [31:0] cfg_window_length,
  output logic [15:0] cfg_detect_threshold,
  output logic [63:0] cfg_sync_word,
  output logic [5:0]  cfg_sync_errors,
  output logic [11:0] cfg_sync_limit,
  output logic [11:0] cfg_frame_words,
  output logic        hclk_reset_seen,
  input  logic [1:0]  state,
  input  logic [15:0] peaks_detected,
  input  logic [15:0] bursts_abandoned,
  input  logic [15:0] bursts_delivered,
  input  logic [15:0] bursts_dropped
);

  import brx_pkg::*;

  // Word offsets, haddr[11:2]
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_DETECT_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDRESS_SYNC_WORD_LO = 10'h003;
  localparam logic [9:0] ADDRESS_SYNC_WORD_HI = 10'h004;
  localparam logic [9:0] ADDRESS_SYNC_CONFIG = 10'h005;
  localparam logic [9:0] ADDRESS_FRAME_LENGTH = 10'h006;
  localparam logic [9:0] ADDRESS_WINDOW_START = 10'h007;
  localparam logic [9:0] ADDRESS_WINDOW_LENGTH = 10'h008;
  localparam logic [9:0] ADDRESS_STATUS = 10'h010;
  localparam logic [9:0] ADDRESS_BURSTS_DELIVERED = 10'h011;
  localparam logic [9:0] ADDRESS_BURSTS_ABANDONED = 10'h012;
  localparam logic [9:0] ADDRESS_BURSTS_DROPPED = 10'h013;
  localparam logic [9:0] ADDRESS_PEAKS_DETECTED = 10'h014;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // Address phase
  // hresetn is used as it comes, so the first transfer after its release is captured on the
  // first edge. A write of any size other than a word is ignored.
  logic [9:0] address;
  logic       write_phase;
  logic       read_phase;

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      address <= '0;
      write_phase <= 1'b0;
      read_phase <= 1'b0;
    end else if (hready) begin
      address <= haddr[11:2];
      write_phase <= hsel & htrans[1] & hwrite & (hsize == 3'b010);
      read_phase <= hsel & htrans[1] & ~hwrite;
    end

  // Configuration registers
  logic        clk_config;
  logic        hold_load;
  logic        config_write;

  logic        control_enable;
  logic        control_window_always;
  logic [15:0] detect_threshold;
  logic [63:0] sync_word;
  logic [5:0]  sync_errors;
  logic [11:0] sync_limit;
  logic [11:0] frame_words;
  logic [31:0] window_start;
  logic [31:0] window_length;

  assign config_write = write_phase & (address >= ADDRESS_CONTROL) & (address <= ADDRESS_WINDOW_LENGTH);

  brx_clock_gate u_gate_config (
    .clk         (hclk),
    .enable      (write_phase | hold_load),
    .test_enable (scan_en),
    .clk_gated   (clk_config)
  );

  always_ff @(posedge clk_config or negedge hresetn)
    if (!hresetn) begin
      control_enable <= CONTROL_RESET[0];
      control_window_always <= CONTROL_RESET[1];
      detect_threshold <= DETECT_THRESHOLD_RESET;
      sync_word <= SYNC_WORD_RESET;
      sync_errors <= SYNC_ERRORS_RESET;
      sync_limit <= SYNC_LIMIT_RESET;
      frame_words <= FRAME_WORDS_RESET;
      window_start <= '0;
      window_length <= '0;
    end else if (write_phase) begin
      case (address)
        ADDRESS_CONTROL: begin
          control_enable <= hwdata[0];
          control_window_always <= hwdata[1];
        end
        ADDRESS_DETECT_THRESHOLD: detect_threshold <= hwdata[15:0];
        ADDRESS_SYNC_WORD_LO: sync_word[31:0] <= hwdata;
        ADDRESS_SYNC_WORD_HI: sync_word[63:32] <= hwdata;
        ADDRESS_SYNC_CONFIG: begin
          sync_errors <= hwdata[5:0];
          sync_limit <= hwdata[27:16];
        end
        ADDRESS_FRAME_LENGTH: frame_words <= hwdata[11:0];
        ADDRESS_WINDOW_START: window_start <= hwdata;
        ADDRESS_WINDOW_LENGTH: window_length <= hwdata;
        default: ;
      endcase
    end

  // Hold registers for the configuration transfer
  logic        hold_enable;
  logic        hold_window_always;
  logic [15:0] hold_detect_threshold;
  logic [63:0] hold_sync_word;
  logic [5:0]  hold_sync_errors;
  logic [11:0] hold_sync_limit;
  logic [11:0] hold_frame_words;
  logic [31:0] hold_window_start;
  logic [31:0] hold_window_length;

  always_ff @(posedge clk_config or negedge hresetn)
    if (!hresetn) begin
      hold_enable <= CONTROL_RESET[0];
      hold_window_always <= CONTROL_RESET[1];
      hold_detect_threshold <= DETECT_THRESHOLD_RESET;
      hold_sync_word <= SYNC_WORD_RESET;
      hold_sync_errors <= SYNC_ERRORS_RESET;
      hold_sync_limit <= SYNC_LIMIT_RESET;
      hold_frame_words <= FRAME_WORDS_RESET;
      hold_window_start <= '0;
      hold_window_length <= '0;
    end else if (hold_load) begin
      hold_enable <= control_enable;
      hold_window_always <= control_window_always;
      hold_detect_threshold <= detect_threshold;
      hold_sync_word <= sync_word;
      hold_sync_errors <= sync_errors;
      hold_sync_limit <= sync_limit;
      hold_frame_words <= frame_words;
      hold_window_start <= window_start;
      hold_window_length <= window_length;
    end

  // Configuration transfer
  // The request toggles one cycle after the hold registers are loaded, so the held data is settled
  // before the toggle can reach the receiving side. After hresetn the defaults wait for the echo of
  // the reset flag, because the receiving side's acknowledge survives hresetn and is cleared only
  // once that side has seen the reset. An rx reset clears the acknowledge alone, so the request is
  // cleared while the rx reset is seen, and the receiving side waits for that before it takes anything.
  logic config_pending;
  logic hold_loaded;
  logic config_request;
  logic config_ack;
  logic config_ack_seen;
  logic transfer_busy;
  logic rx_reset_flag;
  logic rx_in_reset_seen;
  logic hclk_reset_flag;

  assign transfer_busy = hold_load | hold_loaded | (config_request != config_ack_seen);

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      config_pending <= 1'b1;
      hold_load <= 1'b0;
      hold_loaded <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_pending <= (config_pending & ~hold_load) | config_write | rx_in_reset_seen;
      hold_load <= config_pending & ~transfer_busy & ~rx_in_reset_seen & ~hclk_reset_flag;
      hold_loaded <= hold_load;
      if (rx_in_reset_seen)
        config_request <= 1'b0;
      else if (hold_loaded)
        config_request <= ~config_request;
    end

  // The hold registers load only once the receiving side has acknowledged the last request, as it
  // takes them without synchronisers. An rx reset can clear the acknowledge before this side sees
  // it, and the receiving side then takes nothing while its reset flag is up.
  a_hold_acknowledged : assert property (@(posedge hclk) disable iff (!hresetn || scan_en)
    !hold_load || config_request == config_ack || rx_reset_flag);

  brx_sync u_sync_config_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (config_ack),
    .q     (config_ack_seen)
  );

  // Reset flags between the domains
  // Each flag is held until the other side echoes it, so a reset shorter than a synchroniser's
  // latency is still seen.
  logic hclk_reset_echo;

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn)
      hclk_reset_flag <= 1'b1;
    else if (hclk_reset_echo)
      hclk_reset_flag <= 1'b0;

  brx_sync u_sync_hclk_reset_echo (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (hclk_reset_seen),
    .q     (hclk_reset_echo)
  );

  brx_sync u_sync_rx_reset (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rx_reset_flag),
    .q     (rx_in_reset_seen)
  );

  // Status snapshot
  // A snapshot is taken in one edge, so a read returns either the old or the new one.
  logic        status_request;
  logic        status_request_seen;
  logic        status_ack;
  logic [1:0]  snapshot_state;
  logic [15:0] snapshot_peaks_detected;
  logic [15:0] snapshot_bursts_abandoned;
  logic [15:0] snapshot_bursts_delivered;
  logic [15:0] snapshot_bursts_dropped;
  logic [1:0]  status_state;
  logic [15:0] status_peaks_detected;
  logic [15:0] status_bursts_abandoned;
  logic [15:0] status_bursts_delivered;
  logic [15:0] status_bursts_dropped;

  brx_sync u_sync_status_request (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_request),
    .q     (status_request_seen)
  );

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      status_ack <= 1'b0;
      status_state <= '0;
      status_peaks_detected <= '0;
      status_bursts_abandoned <= '0;
      status_bursts_delivered <= '0;
      status_bursts_dropped <= '0;
    end else if (status_request_seen != status_ack) begin
      status_ack <= status_request_seen;
      status_state <= snapshot_state;
      status_peaks_detected <= snapshot_peaks_detected;
      status_bursts_abandoned <= snapshot_bursts_abandoned;
      status_bursts_delivered <= snapshot_bursts_delivered;
      status_bursts_dropped <= snapshot_bursts_dropped;
    end

  // Sticky rx reset
  // Set in every cycle in which the synchronised rx reset flag is high, so that an rx reset too
  // short for a poll to see on STATUS[3] still leaves its mark. A set in the clearing cycle wins.
  logic status_write;
  logic rx_reset_sticky;

  assign status_write = write_phase & (address == ADDRESS_STATUS);

  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn)
      rx_reset_sticky <= 1'b0;
    else if (rx_in_reset_seen)
      rx_reset_sticky <= 1'b1;
    else if (status_write & hwdata[4])
      rx_reset_sticky <= 1'b0;

  // Read data
  always_comb begin
    hrdata = '0;
    if (read_phase)
      case (address)
        ADDRESS_ID: hrdata = ID_VALUE;
        ADDRESS_CONTROL: hrdata = {30'b0, control_window_always, control_enable};
        ADDRESS_DETECT_THRESHOLD: hrdata = {16'b0, detect_threshold};
        ADDRESS_SYNC_WORD_LO: hrdata = sync_word[31:0];
        ADDRESS_SYNC_WORD_HI: hrdata = sync_word[63:32];
        ADDRESS_SYNC_CONFIG: hrdata = {4'b0, sync_limit, 10'b0, sync_errors};
        ADDRESS_FRAME_LENGTH: hrdata = {20'b0, frame_words};
        ADDRESS_WINDOW_START: hrdata = window_start;
        ADDRESS_WINDOW_LENGTH: hrdata = window_length;
        ADDRESS_STATUS: hrdata = {27'b0, rx_reset_sticky, rx_in_reset_seen, config_pending | transfer_busy, status_state};
        ADDRESS_BURSTS_DELIVERED: hrdata = {16'b0, status_bursts_delivered};
        ADDRESS_BURSTS_ABANDONED: hrdata = {16'b0, status_bursts_abandoned};
        ADDRESS_BURSTS_DROPPED: hrdata = {16'b0, status_bursts_dropped};
        ADDRESS_PEAKS_DETECTED: hrdata = {16'b0, status_peaks_detected};
        default: hrdata = '0;
      endcase
  end

  // Receiving side on clk_rx_d2
  brx_ahb_rx u_rx (
    .clk_rx_d2                 (clk_rx_d2),
    .rst_n                     (rst_rx_n),
    .hold_enable               (hold_enable),
    .hold_window_always        (hold_window_always),
    .hold_detect_threshold     (hold_detect_threshold),
    .hold_sync_word            (hold_sync_word),
    .hold_sync_errors          (hold_sync_errors),
    .hold_sync_limit           (hold_sync_limit),
    .hold_frame_words          (hold_frame_words),
    .hold_window_start         (hold_window_start),
    .hold_window_length        (hold_window_length),
    .config_request            (config_request),
    .config_ack                (config_ack),
    .hclk_reset_flag           (hclk_reset_flag),
    .hclk_reset_seen           (hclk_reset_seen),
    .rx_in_reset_seen          (rx_in_reset_seen),
    .rx_reset_flag             (rx_reset_flag),
    .cfg_enable                (cfg_enable),
    .cfg_window_always         (cfg_window_always),
    .cfg_window_start          (cfg_window_start),
    .cfg_window_length         (cfg_window_length),
    .cfg_detect_threshold      (cfg_detect_threshold),
    .cfg_sync_word             (cfg_sync_word),
    .cfg_sync_errors           (cfg_sync_errors),
    .cfg_sync_limit            (cfg_sync_limit),
    .cfg_frame_words           (cfg_frame_words),
    .state                     (state),
    .peaks_detected            (peaks_detected),
    .bursts_abandoned          (bursts_abandoned),
    .bursts_delivered          (bursts_delivered),
    .bursts_dropped            (bursts_dropped),
    .status_ack                (status_ack),
    .status_request            (status_request),
    .snapshot_state            (snapshot_state),
    .snapshot_peaks_detected   (snapshot_peaks_detected),
    .snapshot_bursts_abandoned (snapshot_bursts_abandoned),
    .snapshot_bursts_delivered (snapshot_bursts_delivered),
    .snapshot_bursts_dropped   (snapshot_bursts_dropped)
  );

endmodule
