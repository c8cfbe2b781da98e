`timescale 1ns/1ps

`ifndef DUT_TOP
`define DUT_TOP rp3mux
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 8192;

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

  // clocks: the receive clock runs slightly slower, so that the two drift against each other
  realtime clk_half = 4.069ns;
  realtime dn_half = 4.311ns;

  initial clk = 1'b0;
  always #(clk_half) clk = ~clk;

  initial dn_rx_clk = 1'b0;
  always #(dn_half) dn_rx_clk = ~dn_rx_clk;

  // chains as stitched
  int    length [CHAINS];
  bit    on_receive_clock [CHAINS];
  bit    known [CHAINS];
  int    pattern_bits;
  int    margin;
  bit    pattern [CHAINS][MAX_BITS];

  // results
  int    checked [CHAINS];
  int    wrong [CHAINS];
  int    first_wrong [CHAINS];
  int    edges [2];
  int    edges_needed [2];
  bit    finished [2];

  task automatic read_chains(input string path);
    int    file;
    string line;
    int    index;
    string clock_name;
    int    bits;
    int    fields;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-sim: cannot open chain list %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() <= 1) continue;
      fields = $sscanf(line, "chain %d clock %s length %d", index, clock_name, bits);
      if (fields != 3 || index < 0 || index >= CHAINS || bits < 1 || known[index])
        $fatal(1, "scan-sim: unparsed line in %s: %s", path, line);
      if (clock_name == "clk") on_receive_clock[index] = 1'b0;
      else if (clock_name == "dn_rx_clk") on_receive_clock[index] = 1'b1;
      else $fatal(1, "scan-sim: chain %0d on unknown clock %s", index, clock_name);
      length[index] = bits;
      known[index] = 1'b1;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!known[chain]) $fatal(1, "scan-sim: chain %0d missing from %s", chain, path);
  endtask

  // one xorshift generator a chain, so that the pattern does not depend on the simulator
  task automatic make_patterns(input int seed);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 ^ (seed * 32'h01000193) ^ (chain * 32'h85EBCA6B);
      if (state == 0) state = 1;
      for (int position = 0; position < pattern_bits; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position] = state[0];
      end
    end
  endtask

  // after `count` rising edges the chain output holds the bit shifted in `length` edges before
  task automatic shift_step(input bit receive_side, input int count);
    int position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_receive_clock[chain] != receive_side) continue;
      position = count - length[chain];
      if (position >= 0 && position < pattern_bits) begin
        checked[chain]++;
        if (dft_scan_out[chain] !== pattern[chain][position]) begin
          if (wrong[chain] == 0) first_wrong[chain] = position;
          wrong[chain]++;
        end
      end
      dft_scan_in[chain] = count < pattern_bits ? pattern[chain][count] : 1'b0;
    end
  endtask

  always @(negedge clk) begin
    if (pattern_bits > 0 && !finished[0]) begin
      shift_step(1'b0, edges[0]);
      if (edges[0] >= edges_needed[0]) finished[0] = 1'b1;
    end
  end

  always @(negedge dn_rx_clk) begin
    if (pattern_bits > 0 && !finished[1]) begin
      shift_step(1'b1, edges[1]);
      if (edges[1] >= edges_needed[1]) finished[1] = 1'b1;
    end
  end

  always @(posedge clk) edges[0]++;
  always @(posedge dn_rx_clk) edges[1]++;

  initial begin
    string chain_file;
    int    seed;
    int    longest;
    int    total_checked;
    int    total_wrong;
    string failures;

    // scan shift with quiet functional inputs and both resets high
    dft_test_mode = 1'b1;
    dft_scan_en = 1'b1;
    dft_scan_in = '0;
    rst_n = 1'b1;
    dn_rx_rst_n = 1'b1;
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

    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "scan-sim: no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("margin=%d", margin)) margin = 64;
    read_chains(chain_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      first_wrong[chain] = -1;
    end
    pattern_bits = longest + margin;
    if (2 * pattern_bits > MAX_BITS) $fatal(1, "scan-sim: chains of %0d flip-flops exceed the bench", longest);

    // every pattern bit must come out of each chain
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] + pattern_bits > edges_needed[on_receive_clock[chain]])
        edges_needed[on_receive_clock[chain]] = length[chain] + pattern_bits;
    for (int side = 0; side < 2; side++) if (edges_needed[side] == 0) finished[side] = 1'b1;
    make_patterns(seed);

    // the first rising edge comes before the first falling edge
    for (int chain = 0; chain < CHAINS; chain++) dft_scan_in[chain] = pattern[chain][0];

    wait (finished[0] && finished[1]);

    total_checked = 0;
    total_wrong = 0;
    failures = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-sim: chain %0d on %s, %0d flip-flops: %0d bits checked, %0d wrong%s", chain,
               on_receive_clock[chain] ? "dn_rx_clk" : "clk", length[chain], checked[chain], wrong[chain],
               wrong[chain] ? $sformatf(", first at pattern bit %0d", first_wrong[chain]) : "");
      total_checked += checked[chain];
      total_wrong += wrong[chain];
      if (wrong[chain] || checked[chain] != pattern_bits) failures = {failures, $sformatf(" %0d", chain)};
    end
    if (failures == "") begin
      $display("scan-sim PASS: %0d chains, %0d-bit pattern, %0d bits checked, 0 wrong (%0d clk and %0d dn_rx_clk edges)",
               CHAINS, pattern_bits, total_checked, edges[0], edges[1]);
      $finish;
    end
    $display("scan-sim FAIL: chains%s wrong, %0d-bit pattern, %0d bits checked, %0d wrong", failures, pattern_bits,
             total_checked, total_wrong);
    $fatal(1, "scan-sim: chains do not shift the pattern");
  end

endmodule
