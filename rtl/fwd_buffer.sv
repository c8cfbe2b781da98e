module fwd_buffer
  import rp3mux_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr0_valid,
  input  logic [63:0] wr0_data,
  input  logic        wr1_valid,
  input  logic [ENTRY_W-1:0] wr1_entry,
  input  logic [63:0] wr1_data,
  input  logic        wr2_valid,
  input  logic [ENTRY_W-1:0] wr2_entry,
  input  logic [63:0] wr2_data,
  input  logic [2:0]  rd_en,
  input  logic [ENTRY_W-1:0] rd_entry,
  input  logic [38:0] rd_seq,
  input  logic        rd2_soon,
  input  logic        wr2_next,
  input  logic        wr2_word,
  output logic [23:0] rd0_header,
  output logic        rd0_hit,
  output logic [63:0] rd1_data,
  output logic [63:0] rd2_data,
  output logic        rd_late,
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
  output logic [2:0]  bist_fail
);

  logic        write_valid [3];
  logic [ENTRY_W-1:0] write_entry [3];
  logic [63:0] write_data [3];
  logic        stage_pending [3];
  logic [ENTRY_W-1:0] stage_entry [3];
  logic [63:0] stage_data [3];
  logic [38:0] stage_seq;
  logic        stage_write [3];
  logic        pre_valid [2];
  logic [ENTRY_W-1:0] pre_entry [2];
  logic [63:0] pre_data [2];
  logic [63:0] read_data [3];
  logic [2:0]  macro_men;
  logic [2:0]  macro_wen;
  logic [ENTRY_W-1:0] macro_addr [3];
  logic        clear_write;
  logic [ENTRY_W-1:0] clear_entry;

  assign write_valid[0] = wr0_valid & ~bist_busy;
  assign write_entry[0] = wr0_data[ENTRY_W-1:0];
  assign write_data[0] = wr0_data;
  assign write_valid[1] = wr1_valid & ~bist_busy;
  assign write_entry[1] = wr1_entry;
  assign write_data[1] = wr1_data;
  assign write_valid[2] = wr2_valid & ~bist_busy;
  assign write_entry[2] = wr2_entry;
  assign write_data[2] = wr2_data;

  // write staging: a read takes the cycle and the staged write waits. Where a frame start event cuts a slot
  // short, the same slice of two slots is read in consecutive cycles, so slices 0 and 1 have a pre-stage for
  // the write that arrives meanwhile. The staging flops drive the macro's data pins directly.
  for (genvar s = 0; s < 3; s++) begin : gen_slice
    logic        stage_clk;
    logic        stage_load;
    logic [ENTRY_W-1:0] source_entry;
    logic [63:0] source_data;
    logic [ENTRY_W-1:0] entry;
    logic [63:40] field;
    logic [38:0] low;
    logic        bit39;

    assign stage_write[s] = stage_pending[s] & ~rd_en[s];

    if (s < 2) begin : gen_pre
      logic        pre_clk;
      logic        pre_load;
      logic        stage_free;
      logic [ENTRY_W-1:0] held_entry;
      logic [63:0] held_data;

      assign stage_free = ~stage_pending[s] | stage_write[s];
      assign stage_load = stage_free & (pre_valid[s] | write_valid[s]);
      assign pre_load = write_valid[s] & (pre_valid[s] | ~stage_free);

      clock_gate u_pre_gate (
        .clk     (clk),
        .en      (pre_load),
        .test_en (scan_en),
        .gclk    (pre_clk)
      );

      always_ff @(posedge pre_clk or negedge rst_n) begin
        if (!rst_n) begin
          held_entry <= '0;
          held_data <= '0;
        end else begin
          held_entry <= write_entry[s];
          held_data <= write_data[s];
        end
      end

      assign pre_entry[s] = held_entry;
      assign pre_data[s] = held_data;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pre_valid[s] <= 1'b0;
        end else if (bist_busy) begin
          pre_valid[s] <= 1'b0;
        end else begin
          pre_valid[s] <= pre_load | (pre_valid[s] & ~stage_free);
        end
      end

      assign source_entry = pre_valid[s] ? held_entry : write_entry[s];
      assign source_data = pre_valid[s] ? held_data : write_data[s];
    end else begin : gen_direct
      assign stage_load = write_valid[s];
      assign source_entry = write_entry[s];
      assign source_data = write_data[s];
    end

    clock_gate u_stage_gate (
      .clk     (clk),
      .en      (stage_load),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
        field <= '0;
        low <= '0;
      end else begin
        entry <= source_entry;
        field <= source_data[63:40];
        low <= source_data[38:0];
      end
    end

    assign stage_entry[s] = entry;

    if (s == 0) begin : gen_newest
      assign stage_seq = low;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_pending[s] <= 1'b0;
      end else if (bist_busy) begin
        stage_pending[s] <= 1'b0;
      end else begin
        stage_pending[s] <= stage_load | (stage_pending[s] & ~stage_write[s]);
      end
    end

    // slice 0: the tag bit is cleared once the header is written, so that the same flops also serve the
    // write that voids a cut message
    if (s == 0) begin : gen_tag
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bit39 <= 1'b0;
        end else if (stage_load) begin
          bit39 <= source_data[39];
        end else if (stage_write[0] || bist_busy) begin
          bit39 <= 1'b0;
        end
      end

      assign macro_wen[s] = stage_write[s] | clear_write;
      assign macro_addr[s] = rd_en[s] ? rd_entry : (stage_pending[s] ? entry : clear_entry);
    end else begin : gen_payload
      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          bit39 <= 1'b0;
        end else begin
          bit39 <= source_data[39];
        end
      end

      assign macro_wen[s] = stage_write[s];
      assign macro_addr[s] = rd_en[s] ? rd_entry : entry;
    end

    assign stage_data[s] = {field, bit39, low};
    assign macro_men[s] = rd_en[s] | macro_wen[s];
  end

  // cut message: a forwardable header whose last slice has not followed within WATCH_CYCLES, or that is
  // followed by the next header first, belongs to a message the receiver dropped. Its entry reads as not
  // valid at once, and its tag is cleared in the next cycle free of reads and header writes.
  localparam logic [4:0] WATCH_CYCLES = 5'd16;

  logic       watch;
  logic [4:0] watch_count;
  logic [ENTRY_W-1:0] watch_entry;
  logic       watch_slice1;
  logic       watch_done;
  logic       watch_cut;
  logic       clear_due;

  assign watch_done = wr2_valid & (wr2_entry == watch_entry);
  assign watch_cut = watch & ~watch_done & ((watch_count == 5'd0) | write_valid[0]);
  assign clear_write = clear_due & ~stage_pending[0] & ~rd_en[0];

  // watch and clear registers, clocked while they may change
  logic watch_clk;
  logic clear_clk;

  clock_gate u_watch_gate (
    .clk     (clk),
    .en      (bist_busy | write_valid[0] | watch),
    .test_en (scan_en),
    .gclk    (watch_clk)
  );

  clock_gate u_clear_gate (
    .clk     (clk),
    .en      (bist_busy | watch_cut | clear_write),
    .test_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge watch_clk or negedge rst_n) begin
    if (!rst_n) begin
      watch <= 1'b0;
      watch_count <= '0;
      watch_entry <= '0;
      watch_slice1 <= 1'b0;
    end else if (bist_busy) begin
      watch <= 1'b0;
    end else if (write_valid[0]) begin
      watch <= wr0_data[39];
      watch_count <= WATCH_CYCLES - 5'd1;
      watch_entry <= wr0_data[ENTRY_W-1:0];
      watch_slice1 <= write_valid[1] & (write_entry[1] == wr0_data[ENTRY_W-1:0]);
    end else if (watch_done || watch_cut) begin
      watch <= 1'b0;
    end else if (watch) begin
      watch_count <= watch_count - 5'd1;
      watch_slice1 <= watch_slice1 | (write_valid[1] & (write_entry[1] == watch_entry));
    end
  end

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_due <= 1'b0;
      clear_entry <= '0;
    end else if (bist_busy) begin
      clear_due <= 1'b0;
    end else if (watch_cut) begin
      clear_due <= 1'b1;
      clear_entry <= watch_entry;
    end else if (clear_write) begin
      clear_due <= 1'b0;
    end
  end

  // one macro per slice
  sram_buffer u_buf0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .men             (macro_men[0]),
    .wen             (macro_wen[0]),
    .ren             (rd_en[0]),
    .addr            (macro_addr[0]),
    .din             (stage_data[0]),
    .rdata           (read_data[0]),
    .bist_busy       (bist_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_check      (bist_check),
    .bist_expect_one (bist_expect_one),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0])
  );

  sram_buffer u_buf1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .men             (macro_men[1]),
    .wen             (macro_wen[1]),
    .ren             (rd_en[1]),
    .addr            (macro_addr[1]),
    .din             (stage_data[1]),
    .rdata           (read_data[1]),
    .bist_busy       (bist_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_check      (bist_check),
    .bist_expect_one (bist_expect_one),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1])
  );

  sram_buffer u_buf2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .men             (macro_men[2]),
    .wen             (macro_wen[2]),
    .ren             (rd_en[2]),
    .addr            (macro_addr[2]),
    .din             (stage_data[2]),
    .rdata           (read_data[2]),
    .bist_busy       (bist_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_check      (bist_check),
    .bist_expect_one (bist_expect_one),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2])
  );

  // late-read guard: the read of slice 0 is compared with the newest header written or staged, so that no
  // read can meet the payload of the message that overwrites its entry. A late read is voided through the
  // same registers as a cut message.
  logic [38:0] newest_seq;
  logic        read_late;
  logic        read_ahead;

  assign newest_seq = pre_valid[0] ? pre_data[0][38:0] : stage_seq;

  read_guard u_guard (
    .newest_seq (newest_seq),
    .read_seq   (rd_seq),
    .late       (read_late),
    .ahead      (read_ahead)
  );

  assign rd_late = rd_en[0] & read_late;

  // rst_n restarts the sequence numbers but not the tags, so a read ahead of the newest header, and every read
  // before the first header since the reset, is voided as well. Neither is flagged as late.
  logic header_seen;
  logic read_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
    end else if (write_valid[0]) begin
      header_seen <= 1'b1;
    end
  end

  assign read_early = read_ahead | ~header_seen;

  // reads that the self-test kept from the macro give no hit and zero payload
  logic [2:0] read_live;
  logic [2:0] capture_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= '0;
      capture_live <= '0;
    end else begin
      read_live <= rd_en & ~{3{bist_busy}};
      capture_live <= read_live;
    end
  end

  // tag check against the sequence number the slot expects, carried along with the read because a cut
  // slot and the next frame's first slot read in consecutive cycles
  logic        seq_clk;
  logic        held_clk;
  logic [38:0] read_seq;
  logic        read_cleared;
  logic [38:0] expected_seq;
  logic        read_void;
  logic        slice1_staged;

  // a slice waits in its stage while a read of the same slice takes the macro, so a read of slices 0 and 1 in the
  // cycle after slice 1 of its own entry reached the buffer would get the slice 1 held one buffer depth before: it
  // is voided as well
  assign slice1_staged = rd_en[1] & stage_pending[1] & (stage_entry[1] == rd_entry);

  clock_gate u_seq_gate (
    .clk     (clk),
    .en      (rd_en[0]),
    .test_en (scan_en),
    .gclk    (seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seq <= '0;
      read_cleared <= 1'b0;
    end else begin
      read_seq <= rd_seq;
      read_cleared <= (clear_due & (rd_entry == clear_entry)) | read_late | read_early | slice1_staged;
    end
  end

  // payload in flight: a read of the newest header whose last slice has not arrived is voided, unless slice 1 has
  // arrived and the slot reads slice 2 five or more cycles later. A slice 1 in the pre-stage may wait past its own
  // read. The link can stop before the last slice, so one cycle after the read it must be written or staged, or
  // its word in the receiver (wr2_next) or at its input with slice 2 read six or more cycles after slice 0
  // (wr2_word), and the entry not cut, or the read is voided as well. Unless done or cut, the watch still holds
  // the entry then.
  logic open_now;
  logic risk_now;
  logic read_open;
  logic read_risk;
  logic read_done;
  logic read_cut;
  logic last_coming;
  logic last_missing;

  assign open_now = watch & (watch_entry == rd_entry);
  assign risk_now = ~watch_slice1 | rd2_soon | (pre_valid[1] & (pre_entry[1] == rd_entry));
  assign last_coming = wr2_next | (wr2_word & ~rd2_soon);
  assign last_missing = read_cut | (~read_done & ~watch_done & ~last_coming);

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open <= 1'b0;
      read_risk <= 1'b0;
      read_done <= 1'b0;
      read_cut <= 1'b0;
    end else begin
      read_open <= open_now;
      read_risk <= risk_now;
      read_done <= watch_done;
      read_cut <= watch_cut;
    end
  end

  clock_gate u_held_gate (
    .clk     (clk),
    .en      (read_live[0]),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_seq <= '0;
      read_void <= 1'b0;
    end else begin
      expected_seq <= read_seq;
      read_void <= read_cleared | (read_open & (read_risk | last_missing));
    end
  end

  assign rd0_header = read_data[0][63:40];
  assign rd0_hit = capture_live[0] & read_data[0][39] & ~read_void & (read_data[0][38:0] == expected_seq);
  assign rd1_data = read_data[1] & {64{capture_live[1]}};
  assign rd2_data = read_data[2] & {64{capture_live[2]}};

  // write order: a read never meets a staged write that waits for the third cycle, a read that meets its own
  // header before it is written does not hit, and a read of the newest header that is not voided finds its
  // payload written. A read that the guard or a cut voids may meet the payload of the message one depth later.
  // the checks sample the reset, which the lint counts as a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  property input_taken(int s);
    @(posedge clk) disable iff (!rst_n)
      !(write_valid[s] && stage_pending[s] && !stage_write[s] && ((s == 2) || pre_valid[s < 2 ? s : 0]));
  endproperty

  property header_written_before_read;
    @(posedge clk) disable iff (!rst_n)
      rd0_hit |-> !$past(rd_en[0] && ((stage_pending[0] && stage_data[0][39] && (stage_data[0][38:0] == rd_seq))
                                      || (pre_valid[0] && pre_data[0][39] && (pre_data[0][38:0] == rd_seq))
                                      || (write_valid[0] && wr0_data[39] && (wr0_data[38:0] == rd_seq))), 2);
  endproperty

  property payload_written_before_read(int s);
    @(posedge clk) disable iff (!rst_n)
      (rd_en[s] && (rd_en[0] ? (open_now && !risk_now && !read_late && !slice1_staged)
                             : (read_live[0] ? (read_open && !read_risk && !read_cleared && !last_missing)
                                             : (read_open && !read_void))))
        |-> !((stage_pending[s] && (stage_entry[s] == rd_entry))
              || ((s == 1) && pre_valid[1] && (pre_entry[1] == rd_entry))
              || (write_valid[s] && (write_entry[s] == rd_entry)));
  endproperty

  assert property (input_taken(0));
  assert property (input_taken(1));
  assert property (input_taken(2));
  assert property (header_written_before_read);
  assert property (payload_written_before_read(1));
  assert property (payload_written_before_read(2));

endmodule
