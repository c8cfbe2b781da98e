module sram_buffer
  import rp3mux_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [ENTRY_W-1:0] addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_busy,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [ENTRY_W-1:0] bist_addr,
  input  logic [63:0] bist_din,
  input  logic        bist_check,
  input  logic        bist_expect_one,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_men;
  logic [63:0] macro_dout;
  logic        read_done;
  logic        capture_clk;

  // functional port off while the self-test owns the macro
  assign macro_men = men & ~bist_busy;

  // the macro of the block's depth
`ifdef RP3MUX_DEEP
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (
`else
  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
`endif
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= (macro_men & ren) | (bist_men & bist_ren);
    end
  end

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (read_done),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // self-test compare, sticky
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (rdata != {64{bist_expect_one}})) begin
      bist_fail <= 1'b1;
    end
  end

  // no access in the cycle before or after a change of the port select
  // the check samples the reset, which the lint counts as a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  property port_switch_idle;
    @(posedge clk) disable iff (!rst_n)
      (bist_en != $past(bist_en)) |-> (!macro_men && !bist_men && !$past(macro_men) && !$past(bist_men));
  endproperty

  assert property (port_switch_idle);

endmodule
