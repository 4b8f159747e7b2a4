// Unit bench of u_sync and u_cdc: bits in, AXI4-Stream words and descriptors out
`timescale 1ps / 1ps

module tb_back_stream;

  localparam int CLK_RX_HALF = 3676;

  // Clocks
  // clk_rx_d2 and clk_rx_d4 come from gates on clk_rx enabled by a phase counter, as in u_clkgen.
  logic       clk_rx = 1'b0;
  logic       hclk = 1'b0;
  logic       rst_rx_n = 1'b1;
  logic       hresetn = 1'b1;
  logic [1:0] phase = 2'd0;
  logic       clk_rx_d4;

  always #(CLK_RX_HALF) clk_rx = ~clk_rx;

  // The hclk phase and period are varied per seed to move the crossings against clk_rx_d4
  integer hclk_offset = 3333;
  integer hclk_half = 10000;

  initial begin
    void'($value$plusargs("hclk_offset=%d", hclk_offset));
    void'($value$plusargs("hclk_half=%d", hclk_half));
    #(hclk_offset);
    forever #(hclk_half) hclk = ~hclk;
  end

  // The phase counter is held by the rx reset, as in u_clkgen, so clk_rx_d4 stops during it
  always @(posedge clk_rx or negedge rst_rx_n)
    if (!rst_rx_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;

  brx_clock_gate u_gate_d4 (
    .clk         (clk_rx),
    .enable      (phase == 2'd3),
    .test_enable (1'b0),
    .clk_gated   (clk_rx_d4)
  );

  // Device under test
  logic        enable = 1'b0;
  logic        bit_value = 1'b0;
  logic        bit_valid = 1'b0;
  logic        bit_first = 1'b0;
  logic [63:0] act_sync_word = '0;
  logic [5:0]  act_sync_errors = '0;
  logic [11:0] act_sync_limit = '0;
  logic [11:0] act_frame_words = '0;
  logic        est_valid = 1'b0;
  logic [23:0] est_freq = '0;
  logic [15:0] est_phase = '0;
  logic [9:0]  est_tau = '0;
  logic [15:0] est_peak_index = '0;
  logic [15:0] est_peak_mag = '0;
  logic [4:0]  data_free;
  logic [4:0]  desc_free;
  logic        fifo_ready;
  logic        data_write;
  logic [31:0] data_word;
  logic        data_last;
  logic        desc_write;
  logic [31:0] desc_word;
  logic        desc_last;
  logic        burst_done;
  logic        burst_no_sync;
  logic [15:0] bursts_delivered;
  logic [15:0] bursts_dropped;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [31:0] desc_tdata;
  logic        desc_tvalid;
  logic        desc_tlast;
  logic        desc_tready = 1'b0;

  brx_framer u_sync (
    .clk_rx_d4        (clk_rx_d4),
    .rst_n            (rst_rx_n),
    .scan_en          (1'b0),
    .enable           (enable),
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
    .rst_rx_n      (rst_rx_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .write_enable  (enable),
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

  // Log and error count
  integer log_file;
  integer errors = 0;
  integer cycle_d4 = 0;
  integer cycle_hclk = 0;

  always @(posedge clk_rx_d4)
    cycle_d4 <= cycle_d4 + 1;

  always @(posedge hclk)
    cycle_hclk <= cycle_hclk + 1;

  // Sinks
  // Mode 0 is always ready, 1 ready with probability level/256, 2 never ready, and 3 accepts level
  // more words and then stalls.
  integer     data_mode = 0;
  integer     data_level = 0;
  integer     desc_mode = 0;
  integer     desc_level = 0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  always @(posedge hclk) begin
    random_state <= next_random(next_random(next_random(random_state)));
    if (hresetn && m_axis_tvalid && m_axis_tready) begin
      $fdisplay(log_file, "D %0d %08h %0d %0d", cycle_hclk, m_axis_tdata, m_axis_tlast, $time);
      if (data_mode == 3)
        data_level <= data_level - 1;
    end
    if (hresetn && desc_tvalid && desc_tready) begin
      $fdisplay(log_file, "S %0d %08h %0d", cycle_hclk, desc_tdata, desc_tlast);
      if (desc_mode == 3)
        desc_level <= desc_level - 1;
    end
  end

  always @(posedge hclk) begin
    #1000;
    case (data_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = random_state[7:0] < data_level[7:0];
      3: m_axis_tready = data_level > 0;
      default: m_axis_tready = 1'b0;
    endcase
    case (desc_mode)
      0: desc_tready = 1'b1;
      1: desc_tready = random_state[15:8] < desc_level[7:0];
      3: desc_tready = desc_level > 0;
      default: desc_tready = 1'b0;
    endcase
  end

  // AXI4-Stream checks
  // An offer must stand, unchanged, until it is accepted. Only hresetn may withdraw it.
  logic        data_held = 1'b0;
  logic [32:0] data_offer;
  logic        desc_held = 1'b0;
  logic [32:0] desc_offer;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      data_held <= 1'b0;
      desc_held <= 1'b0;
    end else begin
      if (data_held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != data_offer)) begin
        $fdisplay(log_file, "X %0d data offer withdrawn or changed", cycle_hclk);
        errors <= errors + 1;
      end
      if (desc_held && (!desc_tvalid || {desc_tlast, desc_tdata} != desc_offer)) begin
        $fdisplay(log_file, "X %0d descriptor offer withdrawn or changed", cycle_hclk);
        errors <= errors + 1;
      end
      if ((m_axis_tvalid ^ desc_tvalid) === 1'bx) begin
        $fdisplay(log_file, "X %0d unknown tvalid", cycle_hclk);
        errors <= errors + 1;
      end
      data_held <= m_axis_tvalid & ~m_axis_tready;
      data_offer <= {m_axis_tlast, m_axis_tdata};
      desc_held <= desc_tvalid & ~desc_tready;
      desc_offer <= {desc_tlast, desc_tdata};
    end

  // Burst outcomes, by the framer's counters
  integer      burst_index = -1;
  logic [15:0] delivered_seen = '0;
  logic [15:0] dropped_seen = '0;

  always @(posedge clk_rx_d4) begin
    if (rst_rx_n && bursts_delivered == delivered_seen + 16'd1)
      $fdisplay(log_file, "O %0d %0d admitted", cycle_d4, burst_index);
    if (rst_rx_n && bursts_dropped == dropped_seen + 16'd1)
      $fdisplay(log_file, "O %0d %0d dropped", cycle_d4, burst_index);
    if (rst_rx_n && burst_done && burst_no_sync)
      $fdisplay(log_file, "O %0d %0d no_sync", cycle_d4, burst_index);
    if (rst_rx_n && burst_done && !burst_no_sync)
      $fdisplay(log_file, "B %0d %0d done", cycle_d4, burst_index);
    delivered_seen <= bursts_delivered;
    dropped_seen <= bursts_dropped;
  end

  // FIFO writes as accepted
  always @(posedge clk_rx_d4) begin
    if (u_cdc.u_data_fifo.write_accept)
      $fdisplay(log_file, "W %0d %08h %0d", cycle_d4, data_word, data_last);
    if (u_cdc.u_desc_fifo.write_accept)
      $fdisplay(log_file, "V %0d %08h %0d", cycle_d4, desc_word, desc_last);
  end

  // Unknown values after reset
  // Storage and write pointers start unknown in a four-state run, and nothing of them may reach the
  // free counts or the streams.
  logic powered = 1'b0;

  // The checks use a reduction, because Icarus gives $isunknown of a concatenation as 1.
  function automatic logic unknown(input logic [32:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(posedge clk_rx)
    if (powered && unknown({data_free, desc_free, fifo_ready})) begin
      $fdisplay(log_file, "X %0d unknown free count or fifo_ready", cycle_d4);
      errors <= errors + 1;
    end

  // The pops are checked as well, since an unknown pop leaves tvalid low in simulation but not in silicon.
  always @(posedge hclk)
    if (powered && hresetn && unknown({u_cdc.data_pop, u_cdc.desc_pop, u_cdc.u_gate_read.enable})) begin
      $fdisplay(log_file, "X %0d unknown pop or read clock enable", cycle_hclk);
      errors <= errors + 1;
    end

  always @(posedge hclk)
    if (powered && (unknown({m_axis_tvalid, desc_tvalid})
                    || (m_axis_tvalid === 1'b1 && unknown({m_axis_tlast, m_axis_tdata}))
                    || (desc_tvalid === 1'b1 && unknown({desc_tlast, desc_tdata})))) begin
      $fdisplay(log_file, "X %0d unknown stream output", cycle_hclk);
      errors <= errors + 1;
    end

  // No packet or descriptor is offered while the rx domain is in reset
  // The check starts eight hclk cycles after rst_rx_n falls, for the words already on their way. A
  // first word offered before that may still be taken during the reset.
  logic   data_between = 1'b1;
  logic   desc_between = 1'b1;
  logic   data_standing = 1'b0;
  logic   desc_standing = 1'b0;
  integer rx_reset_cycles = 0;

  always @(posedge hclk) begin
    rx_reset_cycles <= rst_rx_n ? 0 : rx_reset_cycles + 1;
    if (!hresetn) begin
      data_between <= 1'b1;
      desc_between <= 1'b1;
      data_standing <= 1'b0;
      desc_standing <= 1'b0;
    end else begin
      if (m_axis_tvalid && !data_standing && data_between && rx_reset_cycles > 8) begin
        $fdisplay(log_file, "X %0d data packet offered during the rx reset", cycle_hclk);
        errors <= errors + 1;
      end
      if (desc_tvalid && !desc_standing && desc_between && rx_reset_cycles > 8) begin
        $fdisplay(log_file, "X %0d descriptor offered during the rx reset", cycle_hclk);
        errors <= errors + 1;
      end
      data_standing <= m_axis_tvalid & ~m_axis_tready;
      desc_standing <= desc_tvalid & ~desc_tready;
      if (m_axis_tvalid && m_axis_tready)
        data_between <= m_axis_tlast;
      if (desc_tvalid && desc_tready)
        desc_between <= desc_tlast;
    end
  end

  // Stimulus
  // Commands, one a line, hexadecimal fields:
  //   1 sync_hi sync_lo errors limit frame freq phase tau peak_index peak_mag   new burst
  //   2 first value                  one bit
  //   3 cycles                       idle clk_rx_d4 cycles
  //   4 value                        en_datapath
  //   5 mode level / 6 mode level    data / descriptor sink
  //   7 cycles                       wait for burst_done, then drop en_datapath
  //   8 kind cycles                  rx reset (0), hresetn (1) or both (4), held for cycles of its clock;
  //                                  rx reset asserted (2) or released (3)
  //   9 cycles                       wait until the data sink stalls with a word on offer
  //   a cycles                       wait until both streams are idle and the FIFOs ready
  //   b index                        wait until the framer is about to write descriptor word index
  //   0                              end
  integer command_file;
  integer code;
  integer count;
  logic [31:0] field [10];
  logic        burst_cut = 1'b0;
  string       path;

  task automatic assert_rx_reset();
    @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b0;
    $fdisplay(log_file, "R %0d rx", cycle_hclk);
    enable = 1'b0;
    burst_cut = 1'b1;
  endtask

  task automatic release_rx_reset();
    @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b1;
  endtask

  task automatic reset_rx(input integer cycles);
    assert_rx_reset();
    repeat (cycles) @(posedge clk_rx);
    release_rx_reset();
  endtask

  // Both resets fall together, and hresetn is released first
  task automatic reset_both(input integer cycles);
    $fdisplay(log_file, "R %0d hclk", cycle_hclk);
    @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b0;
    hresetn = 1'b0;
    $fdisplay(log_file, "R %0d rx", cycle_hclk);
    enable = 1'b0;
    burst_cut = 1'b1;
    repeat (cycles) @(posedge hclk);
    #500;
    hresetn = 1'b1;
    repeat (cycles) @(posedge clk_rx);
    release_rx_reset();
  endtask

  task automatic reset_hclk(input integer cycles);
    $fdisplay(log_file, "R %0d hclk", cycle_hclk);
    @(posedge hclk);
    #500;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #500;
    hresetn = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("random=%h", random_state));
    if (!$value$plusargs("commands=%s", path))
      $fatal(1, "no +commands file");
    command_file = $fopen(path, "r");
    if (!$value$plusargs("log=%s", path))
      $fatal(1, "no +log file");
    log_file = $fopen(path, "w");

    #1;
    hresetn = 1'b0;
    rst_rx_n = 1'b0;
    powered = 1'b1;
    repeat (4) @(posedge hclk);
    #500;
    hresetn = 1'b1;
    repeat (3) @(posedge clk_rx);
    #500;
    rst_rx_n = 1'b1;

    forever begin
      count = $fscanf(command_file, "%h", code);
      if (count != 1 || code == 0)
        break;
      if (code != 2 && bit_valid) begin
        @(posedge clk_rx_d4);
        #1000;
        bit_valid = 1'b0;
        bit_first = 1'b0;
      end
      case (code)
        1: begin
          count = $fscanf(command_file, "%h %h %h %h %h %h %h %h %h %h",
                          field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                          field[8], field[9]);
          @(posedge clk_rx_d4);
          #1000;
          burst_index = burst_index + 1;
          burst_cut = 1'b0;
          act_sync_word = {field[0], field[1]};
          act_sync_errors = field[2][5:0];
          act_sync_limit = field[3][11:0];
          act_frame_words = field[4][11:0];
          est_freq = field[5][23:0];
          est_phase = field[6][15:0];
          est_tau = field[7][9:0];
          est_peak_index = field[8][15:0];
          est_peak_mag = field[9][15:0];
          est_valid = 1'b1;
          enable = 1'b1;
        end
        2: begin
          count = $fscanf(command_file, "%h %h", field[0], field[1]);
          if (!burst_cut) begin
            @(posedge clk_rx_d4);
            #1000;
            bit_valid = 1'b1;
            bit_first = field[0][0];
            bit_value = field[1][0];
            $fdisplay(log_file, "P %0d", $time);
          end
        end
        3: begin
          count = $fscanf(command_file, "%h", field[0]);
          repeat (field[0]) @(posedge clk_rx_d4);
        end
        4: begin
          count = $fscanf(command_file, "%h", field[0]);
          @(posedge clk_rx_d4);
          #1000;
          enable = field[0][0];
        end
        5: begin
          count = $fscanf(command_file, "%h %h", field[0], field[1]);
          @(posedge hclk);
          data_mode = field[0];
          data_level = field[1];
        end
        6: begin
          count = $fscanf(command_file, "%h %h", field[0], field[1]);
          @(posedge hclk);
          desc_mode = field[0];
          desc_level = field[1];
        end
        7: begin
          count = $fscanf(command_file, "%h", field[0]);
          for (int wait_cycle = 0; wait_cycle < field[0]; wait_cycle++) begin
            @(posedge clk_rx_d4);
            if (burst_done)
              break;
          end
          #1000;
          enable = 1'b0;
          est_valid = 1'b0;
        end
        8: begin
          count = $fscanf(command_file, "%h %h", field[0], field[1]);
          case (field[0])
            0: reset_rx(field[1]);
            1: reset_hclk(field[1]);
            2: assert_rx_reset();
            3: release_rx_reset();
            default: reset_both(field[1]);
          endcase
        end
        9: begin
          count = $fscanf(command_file, "%h", field[0]);
          for (int wait_cycle = 0; wait_cycle < field[0]; wait_cycle++) begin
            @(posedge hclk);
            if (m_axis_tvalid && !m_axis_tready)
              break;
          end
        end
        10: begin
          count = $fscanf(command_file, "%h", field[0]);
          for (int wait_cycle = 0; wait_cycle < field[0]; wait_cycle++) begin
            @(posedge hclk);
            if (!m_axis_tvalid && !desc_tvalid && !u_cdc.data_available && !u_cdc.desc_available && fifo_ready
                && u_cdc.read_state == 2'd1)
              break;
          end
        end
        11: begin
          count = $fscanf(command_file, "%h", field[0]);
          while (!(u_sync.state == 2'd3 && u_sync.desc_index == field[0][1:0])) begin
            @(posedge clk_rx_d4);
            #100;
          end
        end
        default: $fatal(1, "unknown command %0h", code);
      endcase
    end

    repeat (50) @(posedge hclk);
    $fdisplay(log_file, "C %0d %0d %0d", bursts_delivered, bursts_dropped, errors);
    $fclose(log_file);
    $finish;
  end

  // Whole run bound
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
