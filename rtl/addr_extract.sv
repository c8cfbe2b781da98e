module addr_extract #(
  parameter int TABLE_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hdr_valid,
  input  logic [23:0] hdr,
  input  logic [38:0] hdr_seq,
  input  logic        hdr_in_frame,
  input  logic [12:0] node_addr,
  input  logic        tbl_we,
  input  logic [5:0]  tbl_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tbl_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] tbl_rdata,
  output logic        dec_valid,
  output logic        dec_ctrl,
  output logic        dec_hit,
  output logic        dec_fwd,
  output logic [23:0] dec_hdr,
  output logic [38:0] dec_seq,
  output logic        dec_in_frame
);

  logic [12:0]              address;
  logic [TABLE_ENTRIES-1:0] entry_match;
  logic [31:0]              entry_row [TABLE_ENTRIES];
  logic                     is_ctrl;
  logic                     is_hit;
  logic                     capture_clk;

  assign address = hdr[23:11];

  // table entries
  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : gen_entry
    logic        entry_clk;
    logic        enable;
    logic [12:0] mask;
    logic [12:0] match_address;

    clock_gate u_gate (
      .clk     (clk),
      .en      (tbl_we && (tbl_index == 6'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        mask <= '0;
        match_address <= '0;
      end else begin
        enable <= tbl_wdata[31];
        mask <= tbl_wdata[28:16];
        match_address <= tbl_wdata[12:0];
      end
    end

    assign entry_match[i] = enable & ~|((address ^ match_address) & mask);
    assign entry_row[i] = {enable, 2'b00, mask, 3'b000, match_address};
  end

  // table read, combinational
  always_comb begin
    tbl_rdata = '0;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (tbl_index == 6'(i)) begin
        tbl_rdata = entry_row[i];
      end
    end
  end

  assign is_ctrl = (address == node_addr);
  assign is_hit = |entry_match;

  // decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_ctrl <= 1'b0;
      dec_hit <= 1'b0;
      dec_fwd <= 1'b0;
    end else begin
      dec_valid <= hdr_valid;
      dec_ctrl <= hdr_valid & is_ctrl;
      dec_hit <= hdr_valid & ~is_ctrl & is_hit;
      dec_fwd <= hdr_valid & ~is_ctrl & ~is_hit;
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (hdr_valid),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_hdr <= '0;
      dec_seq <= '0;
      dec_in_frame <= 1'b0;
    end else begin
      dec_hdr <= hdr;
      dec_seq <= hdr_seq;
      dec_in_frame <= hdr_in_frame;
    end
  end

  // decision exactly one cycle after the header
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) dec_valid == $past(hdr_valid));
  /* verilator lint_on SYNCASYNCNET */

endmodule
