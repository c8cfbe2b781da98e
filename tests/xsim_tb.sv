`timescale 1ns/1ps

`ifndef DUT_TOP
`define DUT_TOP rp3mux
`endif

module xsim_tb;

  logic         clk;
  logic         rst_n;
  logic [63:0]  up_rx_data;
  logic [7:0]   up_rx_k;
  logic         up_rx_valid;
  logic [63:0]  up_tx_data;
  logic [7:0]   up_tx_k;
  logic         up_tx_valid;
  logic         dn_rx_clk;
  logic         dn_rx_rst_n;
  logic [63:0]  dn_rx_data;
  logic [7:0]   dn_rx_k;
  logic         dn_rx_valid;
  logic [63:0]  dn_tx_data;
  logic [7:0]   dn_tx_k;
  logic         dn_tx_valid;
  logic [151:0] loc_out_data;
  logic         loc_out_valid;
  logic         loc_out_ready;
  logic [151:0] loc_in_data;
  logic         loc_in_valid;
  logic         loc_in_ready;
  logic         frm_sync;
  logic         frm_rx;
  logic [12:0]  cfg_node_addr;
  logic         bist_start;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic         dft_scan_en;
  logic         dft_test_mode;
  logic [7:0]   dft_scan_in;
  logic [7:0]   dft_scan_out;

  `DUT_TOP dut (.*);

  realtime clk_half = 4.069ns;
  realtime dn_half = 4.311ns;

  initial clk = 1'b0;
  always #(clk_half) clk = ~clk;

  initial dn_rx_clk = 1'b0;
  always #(dn_half) dn_rx_clk = ~dn_rx_clk;

  // control outputs, k flags included
  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "up_tx_valid", "dn_tx_valid", "loc_out_valid", "loc_in_ready", "frm_rx", "bist_done", "bist_fail", "up_tx_k", "dn_tx_k"
  };

  logic [CONTROLS-1:0] unknown_now;
  assign unknown_now = {$isunknown(dn_tx_k), $isunknown(up_tx_k), $isunknown(bist_fail), $isunknown(bist_done),
                        $isunknown(frm_rx), $isunknown(loc_in_ready), $isunknown(loc_out_valid),
                        $isunknown(dn_tx_valid), $isunknown(up_tx_valid)};

  bit checking;
  int cycles_checked;
  int control_samples;
  int control_unknown;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];

  // transmit words: all zero while valid is low, and a defined word while it is high
  int word_samples;
  int word_unknown;
  int word_nonzero_idle;
  int words_valid;
  int first_word_fault;

  // loc_out_data is specified only while loc_out_valid is high
  int local_samples;
  int local_unknown_valid;
  int local_unknown_idle;

  int cycle;

  task automatic check_word(input logic valid, input logic [63:0] data, input logic [7:0] k);
    word_samples++;
    if (valid === 1'b1) words_valid++;
    if (valid === 1'b1 && $isunknown({data, k})) begin
      word_unknown++;
      if (first_word_fault < 0) first_word_fault = cycle;
    end
    if (valid === 1'b0 && {data, k} !== '0) begin
      word_nonzero_idle++;
      if (first_word_fault < 0) first_word_fault = cycle;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      cycles_checked++;
      for (int index = 0; index < CONTROLS; index++) begin
        control_samples++;
        if (unknown_now[index]) begin
          if (unknown_count[index] == 0) first_unknown[index] = cycle;
          unknown_count[index]++;
          control_unknown++;
        end
      end
      check_word(up_tx_valid, up_tx_data, up_tx_k);
      check_word(dn_tx_valid, dn_tx_data, dn_tx_k);
      local_samples++;
      if ($isunknown(loc_out_data)) begin
        if (loc_out_valid === 1'b1) local_unknown_valid++;
        else local_unknown_idle++;
      end
    end
  end

  initial begin
    int    reset_cycles;
    int    run_cycles;
    int    reset_cycle;
    int    release_cycle;
    string faults;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 400;
    for (int index = 0; index < CONTROLS; index++) first_unknown[index] = -1;
    first_word_fault = -1;

    // quiet inputs from the start; every register starts unknown
    up_rx_data = '0;
    up_rx_k = '0;
    up_rx_valid = 1'b0;
    dn_rx_data = '0;
    dn_rx_k = '0;
    dn_rx_valid = 1'b0;
    loc_out_ready = 1'b1;
    loc_in_data = '0;
    loc_in_valid = 1'b0;
    frm_sync = 1'b0;
    cfg_node_addr = 13'h0A5A;
    bist_start = 1'b0;
    dft_scan_en = 1'b0;
    dft_test_mode = 1'b0;
    dft_scan_in = '0;

    // Both resets fall from an unknown level before the first clock edge. An edge ahead of the reset would let
    // the design's default branches settle registers that the reset misses.
    #1ns;
    rst_n = 1'b0;
    dn_rx_rst_n = 1'b0;
    reset_cycle = cycle;

    // outputs are reset asynchronously, so they are checked from the next cycle on
    @(negedge clk);
    checking = 1'b1;
    repeat (reset_cycles - 1) @(negedge clk);
    rst_n = 1'b1;
    @(negedge dn_rx_clk);
    dn_rx_rst_n = 1'b1;
    release_cycle = cycle;

    repeat (run_cycles) @(negedge clk);
    checking = 1'b0;

    faults = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_count[index] == 0) continue;
      $display("xsim: %s unknown in %0d cycles, first in cycle %0d (reset from cycle %0d to %0d)",
               CONTROL_NAMES[index], unknown_count[index], first_unknown[index], reset_cycle, release_cycle);
      faults = {faults, " ", CONTROL_NAMES[index]};
    end
    if (word_unknown || word_nonzero_idle) begin
      $display("xsim: transmit words: %0d valid with unknown bits, %0d not zero while valid is low, first in cycle %0d",
               word_unknown, word_nonzero_idle, first_word_fault);
      faults = {faults, " up_tx/dn_tx words"};
    end
    $display("xsim: loc_out_data unknown in %0d of %0d cycles while loc_out_valid is low (not specified there), %0d while high",
             local_unknown_idle, local_samples, local_unknown_valid);
    if (local_unknown_valid) faults = {faults, " loc_out_data"};

    // a run in which nothing moved proves nothing
    if (words_valid == 0) faults = {faults, " no valid transmit word"};
    if (loc_in_ready !== 1'b1) faults = {faults, " loc_in_ready low at the end"};

    if (faults == "") begin
      $display("xsim PASS: %0d cycles checked, %0d control samples and %0d transmit words (%0d valid), 0 unknown, 0 not zero while idle",
               cycles_checked, control_samples, word_samples, words_valid);
      $finish;
    end
    $display("xsim FAIL: %0d cycles checked, %0d of %0d control samples unknown, %0d of %0d transmit words wrong:%s",
             cycles_checked, control_unknown, control_samples, word_unknown + word_nonzero_idle, word_samples, faults);
    $fatal(1, "xsim: outputs unknown after reset");
  end

endmodule
