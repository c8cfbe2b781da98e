module mutant27_pair
  import rp3mux_pkg::*;
(
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               wr0_valid,
  input  logic [63:0]        wr0_data,
  input  logic               wr1_valid,
  input  logic [ENTRY_W-1:0] wr1_entry,
  input  logic [63:0]        wr1_data,
  input  logic               wr2_valid,
  input  logic [ENTRY_W-1:0] wr2_entry,
  input  logic [63:0]        wr2_data,
  input  logic [2:0]         rd_en,
  input  logic [ENTRY_W-1:0] rd_entry,
  input  logic [38:0]        rd_seq,
  input  logic               rd2_soon,
  input  logic               wr2_next,
  input  logic               wr2_word,
  input  logic               bist_busy,
  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [ENTRY_W-1:0] bist_addr,
  input  logic [63:0]        bist_din,
  input  logic               bist_check,
  input  logic               bist_expect_one,
  input  logic               bist_clear
);

  logic clk;

  mutant27_clock u_clock (.clk);

  // reset held until the first rising edge
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  mutant27_assume u_reset (.ok(started || !rst_n));

  // the design and the mutant on the same inputs
  logic [23:0] ref_rd0_header, mut_rd0_header;
  logic        ref_rd0_hit, mut_rd0_hit;
  logic [63:0] ref_rd1_data, mut_rd1_data;
  logic [63:0] ref_rd2_data, mut_rd2_data;
  logic [2:0]  ref_bist_fail, mut_bist_fail;
  logic        ref_rd_late, mut_rd_late;

  fwd_buffer u_ref (
    .*,
    .rd0_header (ref_rd0_header),
    .rd0_hit    (ref_rd0_hit),
    .rd1_data   (ref_rd1_data),
    .rd2_data   (ref_rd2_data),
    .rd_late    (ref_rd_late),
    .bist_fail  (ref_bist_fail)
  );

  fwd_buffer_mutant27 u_mut (
    .*,
    .rd0_header (mut_rd0_header),
    .rd0_hit    (mut_rd0_hit),
    .rd1_data   (mut_rd1_data),
    .rd2_data   (mut_rd2_data),
    .rd_late    (mut_rd_late),
    .bist_fail  (mut_bist_fail)
  );

  // outputs
  mutant27_assert u_output_rd0_header (.ok(ref_rd0_header == mut_rd0_header));
  mutant27_assert u_output_rd0_hit (.ok(ref_rd0_hit == mut_rd0_hit));
  mutant27_assert u_output_rd1_data (.ok(ref_rd1_data == mut_rd1_data));
  mutant27_assert u_output_rd2_data (.ok(ref_rd2_data == mut_rd2_data));
  mutant27_assert u_output_bist_fail (.ok(ref_bist_fail == mut_bist_fail));
  mutant27_assert u_output_rd_late (.ok(ref_rd_late == mut_rd_late));

  // macro pins, one checker a slice
  mutant27_macro u_macro0 (
    .ref_men       (u_ref.u_buf0.macro_men),
    .ref_wen       (u_ref.u_buf0.wen),
    .ref_ren       (u_ref.u_buf0.ren),
    .ref_addr      (u_ref.u_buf0.addr),
    .ref_din       (u_ref.u_buf0.din),
    .ref_dout      (u_ref.u_buf0.macro_dout),
    .ref_bist_en   (u_ref.u_buf0.bist_en),
    .ref_bist_men  (u_ref.u_buf0.bist_men),
    .ref_bist_wen  (u_ref.u_buf0.bist_wen),
    .ref_bist_ren  (u_ref.u_buf0.bist_ren),
    .ref_bist_addr (u_ref.u_buf0.bist_addr),
    .ref_bist_din  (u_ref.u_buf0.bist_din),
    .mut_men       (u_mut.u_buf0.macro_men),
    .mut_wen       (u_mut.u_buf0.wen),
    .mut_ren       (u_mut.u_buf0.ren),
    .mut_addr      (u_mut.u_buf0.addr),
    .mut_din       (u_mut.u_buf0.din),
    .mut_dout      (u_mut.u_buf0.macro_dout),
    .mut_bist_en   (u_mut.u_buf0.bist_en),
    .mut_bist_men  (u_mut.u_buf0.bist_men),
    .mut_bist_wen  (u_mut.u_buf0.bist_wen),
    .mut_bist_ren  (u_mut.u_buf0.bist_ren),
    .mut_bist_addr (u_mut.u_buf0.bist_addr),
    .mut_bist_din  (u_mut.u_buf0.bist_din)
  );

  mutant27_macro u_macro1 (
    .ref_men       (u_ref.u_buf1.macro_men),
    .ref_wen       (u_ref.u_buf1.wen),
    .ref_ren       (u_ref.u_buf1.ren),
    .ref_addr      (u_ref.u_buf1.addr),
    .ref_din       (u_ref.u_buf1.din),
    .ref_dout      (u_ref.u_buf1.macro_dout),
    .ref_bist_en   (u_ref.u_buf1.bist_en),
    .ref_bist_men  (u_ref.u_buf1.bist_men),
    .ref_bist_wen  (u_ref.u_buf1.bist_wen),
    .ref_bist_ren  (u_ref.u_buf1.bist_ren),
    .ref_bist_addr (u_ref.u_buf1.bist_addr),
    .ref_bist_din  (u_ref.u_buf1.bist_din),
    .mut_men       (u_mut.u_buf1.macro_men),
    .mut_wen       (u_mut.u_buf1.wen),
    .mut_ren       (u_mut.u_buf1.ren),
    .mut_addr      (u_mut.u_buf1.addr),
    .mut_din       (u_mut.u_buf1.din),
    .mut_dout      (u_mut.u_buf1.macro_dout),
    .mut_bist_en   (u_mut.u_buf1.bist_en),
    .mut_bist_men  (u_mut.u_buf1.bist_men),
    .mut_bist_wen  (u_mut.u_buf1.bist_wen),
    .mut_bist_ren  (u_mut.u_buf1.bist_ren),
    .mut_bist_addr (u_mut.u_buf1.bist_addr),
    .mut_bist_din  (u_mut.u_buf1.bist_din)
  );

  mutant27_macro u_macro2 (
    .ref_men       (u_ref.u_buf2.macro_men),
    .ref_wen       (u_ref.u_buf2.wen),
    .ref_ren       (u_ref.u_buf2.ren),
    .ref_addr      (u_ref.u_buf2.addr),
    .ref_din       (u_ref.u_buf2.din),
    .ref_dout      (u_ref.u_buf2.macro_dout),
    .ref_bist_en   (u_ref.u_buf2.bist_en),
    .ref_bist_men  (u_ref.u_buf2.bist_men),
    .ref_bist_wen  (u_ref.u_buf2.bist_wen),
    .ref_bist_ren  (u_ref.u_buf2.bist_ren),
    .ref_bist_addr (u_ref.u_buf2.bist_addr),
    .ref_bist_din  (u_ref.u_buf2.bist_din),
    .mut_men       (u_mut.u_buf2.macro_men),
    .mut_wen       (u_mut.u_buf2.wen),
    .mut_ren       (u_mut.u_buf2.ren),
    .mut_addr      (u_mut.u_buf2.addr),
    .mut_din       (u_mut.u_buf2.din),
    .mut_dout      (u_mut.u_buf2.macro_dout),
    .mut_bist_en   (u_mut.u_buf2.bist_en),
    .mut_bist_men  (u_mut.u_buf2.bist_men),
    .mut_bist_wen  (u_mut.u_buf2.bist_wen),
    .mut_bist_ren  (u_mut.u_buf2.bist_ren),
    .mut_bist_addr (u_mut.u_buf2.bist_addr),
    .mut_bist_din  (u_mut.u_buf2.bist_din)
  );

  // Registers of both copies are equal, but for slice 0's tag bit. That bit may differ only while no write of
  // slice 0's macro can come before the next load of the staging register: no staged or pre-staged write, no
  // watched header and no clear due. The induction takes these checks as given only in the steps before the
  // one it proves, as it does every other.
  logic tag_differs;

  assign tag_differs = u_ref.gen_slice[0].bit39 != u_mut.gen_slice[0].bit39;

  mutant27_assert u_tag_idle (
    .ok(!tag_differs || (!u_ref.stage_pending[0] && !u_ref.pre_valid[0] && !u_ref.watch && !u_ref.clear_due))
  );

  mutant27_assert u_stage0 (
    .ok((u_ref.gen_slice[0].entry == u_mut.gen_slice[0].entry) && (u_ref.gen_slice[0].field == u_mut.gen_slice[0].field)
        && (u_ref.gen_slice[0].low == u_mut.gen_slice[0].low))
  );

  mutant27_assert u_stage12 (
    .ok((u_ref.gen_slice[1].entry == u_mut.gen_slice[1].entry) && (u_ref.stage_data[1] == u_mut.stage_data[1])
        && (u_ref.gen_slice[2].entry == u_mut.gen_slice[2].entry) && (u_ref.stage_data[2] == u_mut.stage_data[2]))
  );

  mutant27_assert u_stage_pending (
    .ok((u_ref.stage_pending[0] == u_mut.stage_pending[0]) && (u_ref.stage_pending[1] == u_mut.stage_pending[1])
        && (u_ref.stage_pending[2] == u_mut.stage_pending[2]))
  );

  mutant27_assert u_pre_stage (
    .ok((u_ref.pre_valid[0] == u_mut.pre_valid[0]) && (u_ref.pre_valid[1] == u_mut.pre_valid[1])
        && (u_ref.gen_slice[0].gen_pre.held_entry == u_mut.gen_slice[0].gen_pre.held_entry)
        && (u_ref.gen_slice[0].gen_pre.held_data == u_mut.gen_slice[0].gen_pre.held_data)
        && (u_ref.gen_slice[1].gen_pre.held_entry == u_mut.gen_slice[1].gen_pre.held_entry)
        && (u_ref.gen_slice[1].gen_pre.held_data == u_mut.gen_slice[1].gen_pre.held_data))
  );

  mutant27_assert u_watch (
    .ok((u_ref.watch == u_mut.watch) && (u_ref.watch_count == u_mut.watch_count)
        && (u_ref.watch_entry == u_mut.watch_entry) && (u_ref.watch_slice1 == u_mut.watch_slice1))
  );

  mutant27_assert u_clear (
    .ok((u_ref.clear_due == u_mut.clear_due) && (u_ref.clear_entry == u_mut.clear_entry))
  );

  mutant27_assert u_read_stages (
    .ok((u_ref.read_live == u_mut.read_live) && (u_ref.capture_live == u_mut.capture_live)
        && (u_ref.read_seq == u_mut.read_seq) && (u_ref.read_cleared == u_mut.read_cleared)
        && (u_ref.expected_seq == u_mut.expected_seq) && (u_ref.read_void == u_mut.read_void)
        && (u_ref.read_open == u_mut.read_open) && (u_ref.read_risk == u_mut.read_risk)
        && (u_ref.read_done == u_mut.read_done) && (u_ref.read_cut == u_mut.read_cut)
        && (u_ref.header_seen == u_mut.header_seen))
  );

  mutant27_assert u_captures (
    .ok((u_ref.u_buf0.read_done == u_mut.u_buf0.read_done) && (u_ref.u_buf0.rdata == u_mut.u_buf0.rdata)
        && (u_ref.u_buf1.read_done == u_mut.u_buf1.read_done) && (u_ref.u_buf1.rdata == u_mut.u_buf1.rdata)
        && (u_ref.u_buf2.read_done == u_mut.u_buf2.read_done) && (u_ref.u_buf2.rdata == u_mut.u_buf2.rdata))
  );

  // reach: the stale tag, a write of slice 0 after it, and a hit
  logic stale_seen = 1'b0;

  always_ff @(posedge clk)
    if (tag_differs) stale_seen <= 1'b1;

  mutant27_cover u_reach_stale (.ok(tag_differs));
  mutant27_cover u_reach_write (.ok(stale_seen && u_ref.u_buf0.macro_men && u_ref.u_buf0.wen));
  mutant27_cover u_reach_hit (.ok(ref_rd0_hit));

endmodule

// A functional macro changes a word only in a cycle with A_MEN and A_WEN high and returns what was last
// written, so two macros whose pins agree in every cycle, A_DIN in the writing cycles only, read the same.
// The read data of both copies are therefore taken equal and otherwise free.
module mutant27_macro
  import rp3mux_pkg::*;
(
  input logic               ref_men,
  input logic               ref_wen,
  input logic               ref_ren,
  input logic [ENTRY_W-1:0] ref_addr,
  input logic [63:0]        ref_din,
  input logic [63:0]        ref_dout,
  input logic               ref_bist_en,
  input logic               ref_bist_men,
  input logic               ref_bist_wen,
  input logic               ref_bist_ren,
  input logic [ENTRY_W-1:0] ref_bist_addr,
  input logic [63:0]        ref_bist_din,
  input logic               mut_men,
  input logic               mut_wen,
  input logic               mut_ren,
  input logic [ENTRY_W-1:0] mut_addr,
  input logic [63:0]        mut_din,
  input logic [63:0]        mut_dout,
  input logic               mut_bist_en,
  input logic               mut_bist_men,
  input logic               mut_bist_wen,
  input logic               mut_bist_ren,
  input logic [ENTRY_W-1:0] mut_bist_addr,
  input logic [63:0]        mut_bist_din
);

  mutant27_assume u_read_data (.ok(ref_dout == mut_dout));

  mutant27_assert u_pin_controls (
    .ok((ref_men == mut_men) && (ref_wen == mut_wen) && (ref_ren == mut_ren) && (ref_addr == mut_addr))
  );

  mutant27_assert u_pin_data_written (.ok(!(ref_men && ref_wen) || (ref_din == mut_din)));

  mutant27_assert u_pin_self_test (
    .ok((ref_bist_en == mut_bist_en) && (ref_bist_men == mut_bist_men) && (ref_bist_wen == mut_bist_wen)
        && (ref_bist_ren == mut_bist_ren) && (ref_bist_addr == mut_bist_addr) && (ref_bist_din == mut_bist_din))
  );

endmodule
