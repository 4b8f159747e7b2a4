// Replay line of 2,048 raw samples in eight SRAM banks, bank k holding the addresses with addr[2:0] == k.
// Each sample is registered into its bank and written in the next cycle, and the same access reads the sample
// written 2,024 samples earlier, which sits in the same bank three rows ahead of the write (2,024 is 253 rows of
// eight). The read data is captured two cycles after the read, then one 8:1 stage selects the bank just captured.

module brx_replay (input logic clk_rx_root, rst_n, scan_en, enable,
  input logic replay_write, input logic [10:0] replay_addr, input logic [31:0] replay_data,
  output logic [11:0] rep_i, rep_q, output logic rep_valid, output logic [15:0] rep_index);

  localparam int DELAY = brx_pkg::REPLAY_DELAY;

  // The delay is a whole number of eight-sample rows, so the read stays in the bank being written.
  localparam logic [7:0] ROWS_AHEAD = 8'((brx_pkg::REPLAY_DEPTH - DELAY) / 8);

  // Clock edges from the bank register load up to the output register, not counting the output edge.
  localparam int PIPELINE = 4;
  localparam logic [10:0] RUN_READY = 11'(DELAY + PIPELINE);

  logic clk;
  logic [4:0] index_high;
  logic [10:0] run_length;
  logic line_full;
  logic line_ready;

  logic [7:0] next_select;
  logic [7:0] next_write_row;
  logic [7:0] next_read_row;
  logic [7:0] bank_access;
  logic [7:0] write_row [8];
  logic [7:0] read_row [8];
  logic [24:0] write_word [8];
  logic [31:0] read_data [8];
  logic [7:0] read_pending;
  logic [7:0] capture_load;
  logic [7:0] capture_loaded;
  logic [24:0] capture_word [8];
  logic [24:0] selected_word;
  logic output_valid;
  logic rep_word_valid;

  brx_clock_gate u_gate (
    .clk         (clk_rx_root),
    .enable      (enable),
    .test_enable (scan_en),
    .clk_gated   (clk)
  );

  // index and run length on the ungated clock
  // index_high follows replay_addr whether or not the gate is open. A word is only good if the line ran without
  // a break from its write to its output, so run_length restarts at every edge the gate holds back and rep_valid
  // needs RUN_READY unbroken edges before the output edge.
  always_ff @(posedge clk_rx_root or negedge rst_n)
    if (!rst_n) begin
      index_high <= 5'd0;
      run_length <= 11'd0;
      line_full <= 1'b0;
    end else begin
      if (replay_addr == 11'h7ff)
        index_high <= index_high + 5'd1;
      line_full <= enable && replay_write && line_ready;
      if (!(enable && replay_write))
        run_length <= 11'd0;
      else if (!line_ready)
        run_length <= run_length + 11'd1;
    end

  assign line_ready = run_length == RUN_READY;

  // next bank and rows
  // The bank, write row and read row of the next sample are registered one cycle ahead from the write
  // address, because the adder and the decode would otherwise sit on the long wires from u_in to every
  // bank channel. replay_write is 1 on every edge after reset and the address steps by one (a_address_step),
  // so the prediction is exact, which a_next_address checks.
  always_ff @(posedge clk_rx_root or negedge rst_n)
    if (!rst_n) begin
      next_select <= 8'd0;
      next_write_row <= 8'd0;
      next_read_row <= ROWS_AHEAD;
    end else begin
      for (int bank = 0; bank < 8; bank++)
        next_select[bank] <= replay_addr[2:0] + 3'd1 == 3'(bank);
      next_write_row <= replay_addr[10:3] + 8'(&replay_addr[2:0]);
      next_read_row <= replay_addr[10:3] + ROWS_AHEAD + 8'(&replay_addr[2:0]);
    end

  // bank registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
        write_row[bank] <= 8'd0;
        read_row[bank] <= 8'd0;
        write_word[bank] <= 25'd0;
        capture_word[bank] <= 25'd0;
      end
      bank_access <= 8'd0;
      read_pending <= 8'd0;
      capture_load <= 8'd0;
      capture_loaded <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (next_select[bank]) begin
          write_row[bank] <= next_write_row;
          read_row[bank] <= next_read_row;
          write_word[bank] <= replay_data[24:0];
        end

        // read capture
        // B_DOUT settles 5.3 to 5.6 ns after the read edge at the slow corner, so capture_word is loaded two
        // cycles after the read and timed as a two-cycle multicycle path. The bank is not read again for eight.
        if (capture_load[bank])
          capture_word[bank] <= read_data[bank][24:0];
      end
      bank_access <= next_select;
      read_pending <= bank_access;
      capture_load <= read_pending;
      capture_loaded <= capture_load;
    end

  // banks
  brx_sram_2p u_ram_0 (
    .write_clk    (clk),
    .write_enable (bank_access[0]),
    .write_addr   (write_row[0]),
    .write_data   ({7'd0, write_word[0]}),
    .read_clk     (clk),
    .read_enable  (bank_access[0]),
    .read_addr    (read_row[0]),
    .read_data    (read_data[0])
  );

  brx_sram_2p u_ram_1 (
    .write_clk    (clk),
    .write_enable (bank_access[1]),
    .write_addr   (write_row[1]),
    .write_data   ({7'd0, write_word[1]}),
    .read_clk     (clk),
    .read_enable  (bank_access[1]),
    .read_addr    (read_row[1]),
    .read_data    (read_data[1])
  );

  brx_sram_2p u_ram_2 (
    .write_clk    (clk),
    .write_enable (bank_access[2]),
    .write_addr   (write_row[2]),
    .write_data   ({7'd0, write_word[2]}),
    .read_clk     (clk),
    .read_enable  (bank_access[2]),
    .read_addr    (read_row[2]),
    .read_data    (read_data[2])
  );

  brx_sram_2p u_ram_3 (
    .write_clk    (clk),
    .write_enable (bank_access[3]),
    .write_addr   (write_row[3]),
    .write_data   ({7'd0, write_word[3]}),
    .read_clk     (clk),
    .read_enable  (bank_access[3]),
    .read_addr    (read_row[3]),
    .read_data    (read_data[3])
  );

  brx_sram_2p u_ram_4 (
    .write_clk    (clk),
    .write_enable (bank_access[4]),
    .write_addr   (write_row[4]),
    .write_data   ({7'd0, write_word[4]}),
    .read_clk     (clk),
    .read_enable  (bank_access[4]),
    .read_addr    (read_row[4]),
    .read_data    (read_data[4])
  );

  brx_sram_2p u_ram_5 (
    .write_clk    (clk),
    .write_enable (bank_access[5]),
    .write_addr   (write_row[5]),
    .write_data   ({7'd0, write_word[5]}),
    .read_clk     (clk),
    .read_enable  (bank_access[5]),
    .read_addr    (read_row[5]),
    .read_data    (read_data[5])
  );

  brx_sram_2p u_ram_6 (
    .write_clk    (clk),
    .write_enable (bank_access[6]),
    .write_addr   (write_row[6]),
    .write_data   ({7'd0, write_word[6]}),
    .read_clk     (clk),
    .read_enable  (bank_access[6]),
    .read_addr    (read_row[6]),
    .read_data    (read_data[6])
  );

  brx_sram_2p u_ram_7 (
    .write_clk    (clk),
    .write_enable (bank_access[7]),
    .write_addr   (write_row[7]),
    .write_data   ({7'd0, write_word[7]}),
    .read_clk     (clk),
    .read_enable  (bank_access[7]),
    .read_addr    (read_row[7]),
    .read_data    (read_data[7])
  );

  // output select
  always_comb begin
    selected_word = 25'd0;
    for (int bank = 0; bank < 8; bank++)
      if (capture_loaded[bank])
        selected_word = selected_word | capture_word[bank];
  end

  // Words from before the current run are stale or never written, so they leave as zero with rep_valid low.
  assign output_valid = selected_word[24] && line_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rep_i <= 12'd0;
      rep_q <= 12'd0;
      rep_word_valid <= 1'b0;
      rep_index <= 16'd0;
    end else begin
      rep_i <= output_valid ? selected_word[11:0] : 12'd0;
      rep_q <= output_valid ? selected_word[23:12] : 12'd0;
      rep_word_valid <= output_valid;
      // The input register of u_in already holds the sample DELAY + PIPELINE after the one leaving here.
      rep_index <= {index_high, replay_addr} - 16'(DELAY + PIPELINE);
    end

  assign rep_valid = rep_word_valid && line_full;

  // access and capture checks
  // $past reaches back across an asynchronous reset, so the spacing check waits two cycles after it.
  logic [1:0] check_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      check_ready <= 2'b00;
    else
      check_ready <= {check_ready[0], 1'b1};

  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    a_read_spacing : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !(bank_access[bank] && $past(bank_access[bank])));

    a_capture_spacing : assert property (@(posedge clk) disable iff (!rst_n || scan_en || !check_ready[1])
      capture_load[bank] == $past(bank_access[bank], 2));

    a_row_conflict : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
      !bank_access[bank] || read_row[bank] != write_row[bank]);
  end

  a_next_address : assert property (@(posedge clk_rx_root) disable iff (!rst_n || scan_en)
    next_select == (replay_write ? 8'd1 << replay_addr[2:0] : 8'd0)
    && (!replay_write || next_write_row == replay_addr[10:3])
    && next_read_row == next_write_row + ROWS_AHEAD);

  a_address_step : assert property (@(posedge clk_rx_root) disable iff (!rst_n || scan_en)
    !(replay_write && $past(replay_write)) || replay_addr == $past(replay_addr) + 11'd1);

endmodule
