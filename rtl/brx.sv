// Hannayite-BRX burst-mode SOQPSK-TG receiver. Samples arrive on clk_rx at four per bit,
// are held in the replay line while the detector finds the preamble and estimates the
// burst's offsets, and are then derotated, interpolated and decided one bit per
// clk_rx_d4 cycle. Words and descriptors leave on hclk through asynchronous FIFOs.
module brx (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_valid,
  input  logic        hclk,
  input  logic        hresetn,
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
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic [31:0] desc_tdata,
  output logic        desc_tvalid,
  output logic        desc_tlast,
  input  logic        desc_tready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and reset
  logic clk_rx_root;
  logic clk_rx_d2;
  logic clk_rx_d4;
  logic rst_rx_sync_n;
  logic [1:0] phase;

  // Configuration (clk_rx_d2, from the AHB slave's receive side)
  logic cfg_enable;
  logic cfg_window_always;
  logic [31:0] cfg_window_start;
  logic [31:0] cfg_window_length;
  logic [15:0] cfg_detect_threshold;
  logic [63:0] cfg_sync_word;
  logic [5:0] cfg_sync_errors;
  logic [11:0] cfg_sync_limit;
  logic [11:0] cfg_frame_words;
  logic hclk_reset_seen;

  // Input and replay
  logic [11:0] pair_i0;
  logic [11:0] pair_q0;
  logic [11:0] pair_i1;
  logic [11:0] pair_q1;
  logic [15:0] pair_index;
  logic pair_valid0;
  logic pair_valid1;
  logic window_open;
  logic [31:0] sample_count;
  logic replay_write;
  logic [10:0] replay_addr;
  logic [31:0] replay_data;
  logic [11:0] rep_i;
  logic [11:0] rep_q;
  logic rep_valid;
  logic [15:0] rep_index;

  // Decimated samples
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [15:0] x_index;
  logic x_valid;

  // Sequencer and estimates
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

  // Derotated and interpolated samples
  logic [15:0] lane0_i;
  logic [15:0] lane0_q;
  logic [15:0] lane1_i;
  logic [15:0] lane1_q;
  logic [15:0] lane_index;
  logic lane_valid;
  logic [15:0] y0_i;
  logic [15:0] y0_q;
  logic [15:0] y1_i;
  logic [15:0] y1_q;
  logic y_first;
  logic y_valid;

  // Decided bits and framing
  logic bit_value;
  logic bit_valid;
  logic bit_first;
  logic data_write;
  logic [31:0] data_word;
  logic data_last;
  logic desc_write;
  logic [31:0] desc_word;
  logic desc_last;
  logic [4:0] data_free;
  logic [4:0] desc_free;
  logic fifo_ready;
  logic burst_done;
  logic burst_no_sync;
  logic [15:0] bursts_delivered;
  logic [15:0] bursts_dropped;

  // Chains are stitched in the flow
  assign scan_out = '0;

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
    .scan_en           (scan_en),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .rx_valid          (rx_valid),
    .cfg_enable        (cfg_enable),
    .cfg_window_always (cfg_window_always),
    .cfg_window_start  (cfg_window_start),
    .cfg_window_length (cfg_window_length),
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
    .scan_en     (scan_en),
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
    .scan_en      (scan_en),
    .enable       (en_replay),
    .replay_write (replay_write),
    .replay_addr  (replay_addr),
    .replay_data  (replay_data),
    .rep_i        (rep_i),
    .rep_q        (rep_q),
    .rep_valid    (rep_valid),
    .rep_index    (rep_index)
  );

  brx_detect u_detect (
    .clk_rx_d2            (clk_rx_d2),
    .rst_n                (rst_rx_sync_n),
    .scan_en              (scan_en),
    .x_i                  (x_i),
    .x_q                  (x_q),
    .x_index              (x_index),
    .x_valid              (x_valid),
    .window_open          (window_open),
    .cfg_enable           (cfg_enable),
    .cfg_detect_threshold (cfg_detect_threshold),
    .cfg_sync_word        (cfg_sync_word),
    .cfg_sync_errors      (cfg_sync_errors),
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

  brx_derot u_derot (
    .clk_rx_root (clk_rx_root),
    .rst_n       (rst_rx_sync_n),
    .scan_en     (scan_en),
    .enable      (en_datapath),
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

  brx_interp u_interp (
    .clk_rx_d2  (clk_rx_d2),
    .rst_n      (rst_rx_sync_n),
    .scan_en    (scan_en),
    .enable     (en_datapath),
    .phase      (phase),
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

  brx_trellis u_trellis (
    .clk_rx_d4 (clk_rx_d4),
    .rst_n     (rst_rx_sync_n),
    .scan_en   (scan_en),
    .enable    (en_datapath),
    .y0_i      (y0_i),
    .y0_q      (y0_q),
    .y1_i      (y1_i),
    .y1_q      (y1_q),
    .y_first   (y_first),
    .y_valid   (y_valid),
    .bit_value (bit_value),
    .bit_valid (bit_valid),
    .bit_first (bit_first)
  );

  brx_framer u_sync (
    .clk_rx_d4        (clk_rx_d4),
    .rst_n            (rst_rx_sync_n),
    .scan_en          (scan_en),
    .enable           (en_datapath),
    .bit_value        (bit_value),
    .bit_valid        (bit_valid),
    .bit_first        (bit_first),
    .act_sync_word    (act_sync_word),
    .act_sync_errors  (act_sync_errors),
    .act_sync_limit   (act_sync_limit),
    .act_frame_words  (act_frame_words),
    .est_valid        (est_valid),
    .est_freq         (est_freq),
    .est_phase        (est_phase),
    .est_tau          (est_tau),
    .est_peak_index   (est_peak_index),
    .est_peak_mag     (est_peak_mag),
    .data_free        (data_free),
    .desc_free        (desc_free),
    .fifo_ready       (fifo_ready),
    .data_write       (data_write),
    .data_word        (data_word),
    .data_last        (data_last),
    .desc_write       (desc_write),
    .desc_word        (desc_word),
    .desc_last        (desc_last),
    .burst_done       (burst_done),
    .burst_no_sync    (burst_no_sync),
    .bursts_delivered (bursts_delivered),
    .bursts_dropped   (bursts_dropped)
  );

  brx_cdc u_cdc (
    .clk_rx_d4     (clk_rx_d4),
    .rst_rx_n      (rst_rx_sync_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .write_enable  (en_datapath),
    .data_write    (data_write),
    .data_word     (data_word),
    .data_last     (data_last),
    .desc_write    (desc_write),
    .desc_word     (desc_word),
    .desc_last     (desc_last),
    .data_free     (data_free),
    .desc_free     (desc_free),
    .fifo_ready    (fifo_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .desc_tdata    (desc_tdata),
    .desc_tvalid   (desc_tvalid),
    .desc_tlast    (desc_tlast),
    .desc_tready   (desc_tready)
  );

  brx_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clk_rx_d2            (clk_rx_d2),
    .rst_rx_n             (rst_rx_sync_n),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (hburst),
    .hprot                (hprot),
    .hmastlock            (hmastlock),
    .hready               (hready),
    .hwdata               (hwdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .cfg_enable           (cfg_enable),
    .cfg_window_always    (cfg_window_always),
    .cfg_window_start     (cfg_window_start),
    .cfg_window_length    (cfg_window_length),
    .cfg_detect_threshold (cfg_detect_threshold),
    .cfg_sync_word        (cfg_sync_word),
    .cfg_sync_errors      (cfg_sync_errors),
    .cfg_sync_limit       (cfg_sync_limit),
    .cfg_frame_words      (cfg_frame_words),
    .hclk_reset_seen      (hclk_reset_seen),
    .state                (state),
    .peaks_detected       (peaks_detected),
    .bursts_abandoned     (bursts_abandoned),
    .bursts_delivered     (bursts_delivered),
    .bursts_dropped       (bursts_dropped)
  );

endmodule
