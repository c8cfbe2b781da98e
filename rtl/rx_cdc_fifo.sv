module rx_cdc_fifo (
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        rst_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rd_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        wr_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_k,
  input  logic        in_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_k,
  output logic        out_valid,
  output logic        link_clear
);

  localparam int DEPTH = 8;

  /* verilator lint_off SYNCASYNCNET */
  logic        wr_side_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        store_rst_n;
  logic        wr_live;
  logic [63:0] held_data;
  logic [7:0]  held_k;
  logic        held_valid;
  logic [3:0]  wr_bin;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_wr;
  logic        full;
  logic        write;
  logic [3:0]  wr_bin_next;

  logic [71:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_en;
  logic [DEPTH-1:0] entry_clk;

  logic        wr_running;
  logic        blocked;
  logic [3:0]  wr_gray_sync;
  logic [3:0]  wr_gray_seen;
  logic [3:0]  seen_bin;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_gray;
  logic [3:0]  rd_bin_next;
  logic        empty;
  logic        read;
  logic        out_clk;
  logic        out_ready;

  // write side resets
  // the words are cleared by the core reset alone, so that a downstream reset
  // never changes a word that the read side may be taking
  reset_sync u_store_rst (
    .clk        (wr_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (store_rst_n)
  );

  // dn_rx_rst_n clears the write side at a wr_clk edge, because a clear through the reset
  // pins can move a word's gate enable while its latch is open and load a word that the
  // read side may still take
  sync_2ff #(
    .WIDTH (1)
  ) u_wr_rst (
    .clk   (wr_clk),
    .rst_n (rst_n),
    .d     (wr_rst_n),
    .q     (wr_live)
  );

  // scan controls both resets directly
  assign wr_side_rst_n = test_mode ? (rst_n & wr_rst_n) : store_rst_n;

  // input register; the word is clocked only with a valid flag, since the store takes no other
  logic held_clk;

  clock_gate u_held_gate (
    .clk     (wr_clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      held_data <= '0;
      held_k <= '0;
    end else begin
      held_data <= in_data;
      held_k <= in_k;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid && wr_live;
    end
  end

  // write pointer
  sync_2ff #(
    .WIDTH (4)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign write = held_valid && !full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (!wr_live) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // the link clocks match within ppm, so a full store means a broken
  // valid pattern upstream: the word is dropped and the receiver realigns
  no_overflow: assert property (@(posedge wr_clk) disable iff (!wr_side_rst_n) !(held_valid && full));

  // words
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign entry_en[i] = write && (wr_bin[2:0] == 3'(i));

    clock_gate u_gate (
      .clk     (wr_clk),
      .en      (entry_en[i]),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [71:0] word;

    always_ff @(posedge entry_clk[i] or negedge store_rst_n) begin
      if (!store_rst_n) begin
        word <= '0;
      end else begin
        word <= {held_k, held_data};
      end
    end

    assign entry[i] = word;
  end

  // the gate latches are open while wr_clk is low
  no_open_enable_change: assert property (@(edge wr_clk) disable iff (!store_rst_n) !wr_clk |-> $stable(entry_en));

  // downstream reset seen by the read side
  sync_2ff #(
    .WIDTH (1)
  ) u_wr_rst_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (wr_running)
  );

  assign blocked = !wr_running;
  assign link_clear = blocked;

  // read pointer; the extra register on the write pointer lets the block
  // arrive no later than a pointer disturbed by the write side's reset
  sync_2ff #(
    .WIDTH (4)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign empty = (rd_gray == wr_gray_seen);
  assign read = !blocked && !empty;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
      rd_bin <= '0;
      rd_gray <= '0;
      out_ready <= 1'b0;
    end else begin
      out_ready <= read;
      if (blocked) begin
        wr_gray_seen <= '0;
        rd_bin <= '0;
        rd_gray <= '0;
      end else begin
        wr_gray_seen <= wr_gray_sync;
        if (read) begin
          rd_bin <= rd_bin_next;
          rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
      end
    end
  end

  // the pointer seen moves on by at most two words a cycle (a slightly faster
  // writer), and never past a full store, unless the block came first
  assign seen_bin = {wr_gray_seen[3], ^wr_gray_seen[3:2], ^wr_gray_seen[3:1], ^wr_gray_seen[3:0]};

  no_pointer_jump: assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    blocked || $past(blocked) || (4'(seen_bin - $past(seen_bin)) <= 4'd2));

  no_excess_words: assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    blocked || (4'(seen_bin - rd_bin) <= 4'(DEPTH)));

  // output register, blocked at once
  assign out_valid = out_ready && !blocked;

  clock_gate u_out_gate (
    .clk     (rd_clk),
    .en      (read),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      out_data <= '0;
      out_k <= '0;
    end else begin
      {out_k, out_data} <= entry[rd_bin[2:0]];
    end
  end

endmodule
