// Unit bench of u_ahb: register access, configuration transfer, status snapshot and both resets
`timescale 1ps / 1ps

module tb_back_ahb;

  import brx_pkg::*;

  localparam int CLK_RX_HALF = 3676;
  localparam int HCLK_HALF = 10000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] DETECT_THRESHOLD = 12'h008;
  localparam logic [11:0] SYNC_WORD_LO = 12'h00C;
  localparam logic [11:0] SYNC_WORD_HI = 12'h010;
  localparam logic [11:0] SYNC_CONFIG = 12'h014;
  localparam logic [11:0] FRAME_LENGTH = 12'h018;
  localparam logic [11:0] WINDOW_START = 12'h01C;
  localparam logic [11:0] WINDOW_LENGTH = 12'h020;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] BURSTS_DELIVERED = 12'h044;
  localparam logic [11:0] BURSTS_ABANDONED = 12'h048;
  localparam logic [11:0] BURSTS_DROPPED = 12'h04C;
  localparam logic [11:0] PEAKS_DETECTED = 12'h050;

  // Clocks
  logic       clk_rx = 1'b0;
  logic       hclk = 1'b0;
  logic [1:0] phase = 2'd0;
  logic       clk_rx_d2;

  always #(CLK_RX_HALF) clk_rx = ~clk_rx;

  initial begin
    #(4111);
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  always @(posedge clk_rx)
    phase <= phase + 2'd1;

  brx_clock_gate u_gate_d2 (
    .clk         (clk_rx),
    .enable      (phase[0]),
    .test_enable (1'b0),
    .clk_gated   (clk_rx_d2)
  );

  // Device under test
  logic        hresetn = 1'b1;
  logic        rst_rx_n = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        cfg_enable;
  logic        cfg_window_always;
  logic [31:0] cfg_window_start;
  logic [31:0] cfg_window_length;
  logic [15:0] cfg_detect_threshold;
  logic [63:0] cfg_sync_word;
  logic [5:0]  cfg_sync_errors;
  logic [11:0] cfg_sync_limit;
  logic [11:0] cfg_frame_words;
  logic        hclk_reset_seen;
  logic [1:0]  state = '0;
  logic [15:0] peaks_detected = '0;
  logic [15:0] bursts_abandoned = '0;
  logic [15:0] bursts_delivered = '0;
  logic [15:0] bursts_dropped = '0;

  brx_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clk_rx_d2            (clk_rx_d2),
    .rst_rx_n             (rst_rx_n),
    .scan_en              (1'b0),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (3'b000),
    .hprot                (4'b0011),
    .hmastlock            (1'b0),
    .hready               (hreadyout),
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

  integer errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  // Configuration as the receiving side sees it, in register order
  function automatic logic [175:0] cfg_image();
    return {cfg_enable, cfg_window_always, cfg_detect_threshold, cfg_sync_word, cfg_sync_errors, cfg_sync_limit,
            cfg_frame_words, cfg_window_start, cfg_window_length};
  endfunction

  localparam logic [175:0] CFG_DEFAULT = {CONTROL_RESET[0], CONTROL_RESET[1], DETECT_THRESHOLD_RESET, SYNC_WORD_RESET,
                                          SYNC_ERRORS_RESET, SYNC_LIMIT_RESET, FRAME_WORDS_RESET, 32'h0, 32'h0};

  // Responses are always OKAY without wait states
  always @(posedge hclk)
    if (hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail("hreadyout or hresp");

  // The configuration outputs change only on a transfer's capture or in an rx reset
  logic [175:0] cfg_previous;
  logic         capture_previous;
  logic         hclk_reset_was_seen = 1'b0;

  always @(posedge clk_rx_d2) begin
    if (rst_rx_n && cfg_image() != cfg_previous && !capture_previous)
      fail("configuration changed outside a capture");
    cfg_previous <= cfg_image();
    capture_previous <= u_ahb.u_rx.config_request_seen != u_ahb.u_rx.config_ack;
    if (hclk_reset_seen)
      hclk_reset_was_seen <= 1'b1;
  end

  // Bus master
  // Transfers are driven 1 ns after the hclk edge. A write's data phase overlaps the next
  // address phase when the two calls follow each other.
  logic        data_phase_write = 1'b0;
  logic [31:0] data_phase_value;

  task automatic address_phase(input logic write, input logic [11:0] address, input logic [2:0] size,
                               input logic [31:0] value);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    hwdata = data_phase_write ? data_phase_value : 32'h0;
    @(posedge hclk);
    #1000;
    data_phase_write = write;
    data_phase_value = value;
  endtask

  task automatic idle_phase();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data_phase_write ? data_phase_value : 32'h0;
    @(posedge hclk);
    #1000;
    data_phase_write = 1'b0;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] value);
    address_phase(1'b1, address, 3'b010, value);
    idle_phase();
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] value);
    address_phase(1'b0, address, 3'b010, 32'h0);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data_phase_write ? data_phase_value : 32'h0;
    #(HCLK_HALF * 2 - 2000);
    value = hrdata;
    @(posedge hclk);
    #1000;
    data_phase_write = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    read_word(address, value);
    if (value !== want)
      fail($sformatf("read %03h = %08h, expected %08h", address, value, want));
  endtask

  task automatic wait_transfer_done();
    logic [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_word(STATUS, value);
      if (value[2] == 1'b0 && value[3] == 1'b0)
        return;
    end
    fail("configuration transfer never finished");
  endtask

  logic [31:0] value;
  logic [175:0] programmed;

  initial begin
    // First transfers after hresetn: write in the first cycle, then read it back at once
    #1;
    hresetn = 1'b0;
    rst_rx_n = 1'b0;
    repeat (3) @(posedge hclk);
    #1000;
    rst_rx_n = 1'b1;
    @(posedge hclk);
    #500;
    hresetn = 1'b1;
    #500;
    address_phase(1'b1, FRAME_LENGTH, 3'b010, 32'h0000_0021);
    address_phase(1'b0, FRAME_LENGTH, 3'b010, 32'h0);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data_phase_value;
    #(HCLK_HALF * 2 - 2000);
    if (hrdata !== 32'h0000_0021)
      fail($sformatf("first read after hresetn %08h", hrdata));
    @(posedge hclk);
    #1000;
    data_phase_write = 1'b0;

    // Reset values
    expect_read(ID, ID_VALUE);
    expect_read(CONTROL, CONTROL_RESET);
    expect_read(DETECT_THRESHOLD, 32'h0000_0F00);
    expect_read(SYNC_WORD_LO, 32'h2728_95B0);
    expect_read(SYNC_WORD_HI, 32'h0347_76C7);
    expect_read(SYNC_CONFIG, 32'h0140_0004);
    expect_read(WINDOW_START, 32'h0);
    expect_read(WINDOW_LENGTH, 32'h0);
    expect_read(12'h024, 32'h0);
    expect_read(12'hFFC, 32'h0);

    // Register writes, read back, and the transfer to clk_rx_d2
    write_word(CONTROL, 32'hFFFF_FFFD);
    write_word(DETECT_THRESHOLD, 32'hABCD_1234);
    write_word(SYNC_WORD_LO, 32'h89AB_CDEF);
    write_word(SYNC_WORD_HI, 32'h0123_4567);
    write_word(SYNC_CONFIG, 32'hFFFF_FFFF);
    write_word(FRAME_LENGTH, 32'hFFFF_F005);
    write_word(WINDOW_START, 32'h1357_9BDF);
    write_word(WINDOW_LENGTH, 32'h2468_ACE0);
    expect_read(CONTROL, 32'h0000_0001);
    expect_read(DETECT_THRESHOLD, 32'h0000_1234);
    expect_read(SYNC_WORD_LO, 32'h89AB_CDEF);
    expect_read(SYNC_WORD_HI, 32'h0123_4567);
    expect_read(SYNC_CONFIG, 32'h0FFF_003F);
    expect_read(FRAME_LENGTH, 32'h0000_0005);
    expect_read(WINDOW_START, 32'h1357_9BDF);
    expect_read(WINDOW_LENGTH, 32'h2468_ACE0);
    programmed = {1'b1, 1'b0, 16'h1234, 64'h0123_4567_89AB_CDEF, 6'h3F, 12'hFFF, 12'h005, 32'h1357_9BDF,
                  32'h2468_ACE0};
    wait_transfer_done();
    repeat (4) @(posedge clk_rx_d2);
    if (cfg_image() != programmed)
      fail("configuration not transferred");

    // Writes other than a word, to read-only and to unmapped offsets are ignored
    address_phase(1'b1, FRAME_LENGTH, 3'b000, 32'h0000_0077);
    idle_phase();
    address_phase(1'b1, FRAME_LENGTH, 3'b001, 32'h0000_0077);
    idle_phase();
    write_word(ID, 32'h0);
    write_word(STATUS, 32'hF);
    write_word(BURSTS_DELIVERED, 32'h55);
    write_word(12'h030, 32'h55);
    expect_read(FRAME_LENGTH, 32'h0000_0005);
    expect_read(ID, ID_VALUE);
    expect_read(12'h030, 32'h0);

    // Back-to-back writes while a transfer is in flight: the last values must arrive
    address_phase(1'b1, FRAME_LENGTH, 3'b010, 32'h0000_0100);
    address_phase(1'b1, FRAME_LENGTH, 3'b010, 32'h0000_0101);
    address_phase(1'b1, DETECT_THRESHOLD, 3'b010, 32'h0000_0042);
    address_phase(1'b0, FRAME_LENGTH, 3'b010, 32'h0);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0;
    #(HCLK_HALF * 2 - 2000);
    if (hrdata !== 32'h0000_0101)
      fail($sformatf("read after write %08h", hrdata));
    @(posedge hclk);
    #1000;
    data_phase_write = 1'b0;
    repeat (3) begin
      write_word(WINDOW_START, 32'h0000_0001);
      write_word(WINDOW_START, 32'h0000_0002);
    end
    wait_transfer_done();
    programmed = {1'b1, 1'b0, 16'h0042, 64'h0123_4567_89AB_CDEF, 6'h3F, 12'hFFF, 12'h101, 32'h0000_0002,
                  32'h2468_ACE0};
    repeat (4) @(posedge clk_rx_d2);
    if (cfg_image() != programmed)
      fail("last writes not transferred");

    // Status snapshot
    @(posedge clk_rx_d2);
    state = 2'd3;
    peaks_detected = 16'h1111;
    bursts_abandoned = 16'h2222;
    bursts_delivered = 16'h3333;
    bursts_dropped = 16'h4444;
    repeat (20) @(posedge hclk);
    #1000;
    // Bit 4 still holds the rx reset of power-up, since the write of 0xF left it.
    expect_read(STATUS, 32'h0000_0013);
    write_word(STATUS, 32'h0000_0010);
    expect_read(STATUS, 32'h0000_0003);
    expect_read(PEAKS_DETECTED, 32'h0000_1111);
    expect_read(BURSTS_ABANDONED, 32'h0000_2222);
    expect_read(BURSTS_DELIVERED, 32'h0000_3333);
    expect_read(BURSTS_DROPPED, 32'h0000_4444);

    // rx reset alone: defaults while in reset, the programmed set again afterwards
    @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b0;
    repeat (4) @(posedge hclk);
    #1000;
    if (cfg_image() != CFG_DEFAULT)
      fail("configuration not at defaults in rx reset");
    read_word(STATUS, value);
    if (value[3] !== 1'b1)
      fail("rx reset not shown in STATUS");
    expect_read(FRAME_LENGTH, 32'h0000_0101);
    @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b1;
    wait_transfer_done();
    read_word(STATUS, value);
    if (value[4] !== 1'b1)
      fail("rx reset not kept in STATUS[4]");
    repeat (4) @(posedge clk_rx_d2);
    if (cfg_image() != programmed)
      fail("configuration not sent again after rx reset");

    // A one-cycle rx reset is seen as well
    @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b0;
    @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b1;
    wait_transfer_done();
    repeat (4) @(posedge clk_rx_d2);
    if (cfg_image() != programmed)
      fail("configuration not sent again after a short rx reset");

    // hresetn alone: defaults on both sides, the receiver told, and the first cycle works
    hclk_reset_was_seen = 1'b0;
    @(posedge hclk);
    #500;
    hresetn = 1'b0;
    @(posedge hclk);
    #500;
    hresetn = 1'b1;
    #500;
    address_phase(1'b1, WINDOW_LENGTH, 3'b010, 32'h0000_0BAD);
    address_phase(1'b0, WINDOW_LENGTH, 3'b010, 32'h0);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data_phase_value;
    #(HCLK_HALF * 2 - 2000);
    if (hrdata !== 32'h0000_0BAD)
      fail($sformatf("first read after the second hresetn %08h", hrdata));
    @(posedge hclk);
    #1000;
    data_phase_write = 1'b0;
    expect_read(FRAME_LENGTH, 32'h0000_0010);
    wait_transfer_done();
    repeat (4) @(posedge clk_rx_d2);
    if (cfg_image() != {CFG_DEFAULT[175:32], 32'h0000_0BAD})
      fail("defaults not sent after hresetn");
    if (!hclk_reset_was_seen)
      fail("hclk_reset_seen never rose after a one-cycle hresetn");
    if (hclk_reset_seen)
      fail("hclk_reset_seen stuck high");

    if (errors == 0)
      $display("AHB PASS");
    else
      $display("AHB FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("AHB FAIL timeout");
    $finish;
  end

endmodule
