module fwd_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr0_valid,
  input  logic [63:0] wr0_data,
  input  logic        wr1_valid,
  input  logic [8:0]  wr1_entry,
  input  logic [63:0] wr1_data,
  input  logic        wr2_valid,
  input  logic [8:0]  wr2_entry,
  input  logic [63:0] wr2_data,
  input  logic [2:0]  rd_en,
  input  logic [8:0]  rd_entry,
  input  logic [38:0] rd_seq,
  output logic [23:0] rd0_header,
  output logic        rd0_hit,
  output logic [63:0] rd1_data,
  output logic [63:0] rd2_data,
  input  logic        bist_busy,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic        bist_check,
  input  logic        bist_expect_one,
  input  logic        bist_clear,
  output logic [2:0]  bist_fail
);

  logic        write_valid [3];
  logic [8:0]  write_entry [3];
  logic [63:0] write_data [3];
  logic        stage_pending [3];
  logic [8:0]  stage_entry [3];
  logic [63:0] stage_data [3];
  logic [63:0] read_data [3];
  logic [2:0]  macro_men;
  logic [2:0]  macro_wen;
  logic [8:0]  macro_addr [3];

  assign write_valid[0] = wr0_valid;
  assign write_entry[0] = wr0_data[8:0];
  assign write_data[0] = wr0_data;
  assign write_valid[1] = wr1_valid;
  assign write_entry[1] = wr1_entry;
  assign write_data[1] = wr1_data;
  assign write_valid[2] = wr2_valid;
  assign write_entry[2] = wr2_entry;
  assign write_data[2] = wr2_data;

  for (genvar s = 0; s < 3; s++) begin : gen_slice
    logic [8:0] entry;
    logic [63:0] data;
    logic stage_clk;
    logic stage_load;

    // write staging: a read takes the cycle, the write waits one
    assign stage_load = write_valid[s] & ~bist_busy;

    clock_gate u_stage_gate (
      .clk     (clk),
      .en      (stage_load),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
        data <= '0;
      end else begin
        entry <= write_entry[s];
        data <= write_data[s];
      end
    end

    assign stage_entry[s] = entry;
    assign stage_data[s] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_pending[s] <= 1'b0;
      end else begin
        stage_pending[s] <= stage_load | (stage_pending[s] & rd_en[s] & ~bist_busy);
      end
    end

    assign macro_wen[s] = stage_pending[s] & ~rd_en[s];
    assign macro_men[s] = rd_en[s] | macro_wen[s];
    assign macro_addr[s] = rd_en[s] ? rd_entry : stage_entry[s];
  end

  // one macro per slice
  sram_512x64 u_buf0 (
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

  sram_512x64 u_buf1 (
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

  sram_512x64 u_buf2 (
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

  // tag check against the sequence number the slot expects
  logic        seq_clk;
  logic [38:0] expected_seq;

  clock_gate u_seq_gate (
    .clk     (clk),
    .en      (rd_en[0]),
    .test_en (scan_en),
    .gclk    (seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_seq <= '0;
    end else begin
      expected_seq <= rd_seq;
    end
  end

  assign rd0_header = read_data[0][63:40];
  assign rd0_hit = read_data[0][39] & (read_data[0][38:0] == expected_seq);
  assign rd1_data = read_data[1];
  assign rd2_data = read_data[2];

  // read after write: the payload slices in flight belong to the latest header with that entry
  // the checks sample the reset, which the lint counts as a synchronous use
  /* verilator lint_off SYNCASYNCNET */
  logic [38:0] header_seq;
  logic [38:0] payload_seq;

  assign header_seq = stage_data[0][38:0];
  assign payload_seq = (rd_entry <= header_seq[8:0]) ? {header_seq[38:9], rd_entry}
                                                     : {header_seq[38:9] - 30'd1, rd_entry};

  property header_written_before_read;
    @(posedge clk) disable iff (!rst_n)
      rd_en[0] |-> !((stage_pending[0] && (stage_data[0][38:0] == rd_seq))
                     || (wr0_valid && (wr0_data[38:0] == rd_seq)));
  endproperty

  property payload_written_before_read(logic read, logic pending, logic [8:0] pending_entry,
                                       logic write, logic [8:0] new_entry);
    @(posedge clk) disable iff (!rst_n)
      (read && (payload_seq == rd_seq)) |-> !((pending && (pending_entry == rd_entry))
                                              || (write && (new_entry == rd_entry)));
  endproperty

  assert property (header_written_before_read);
  assert property (payload_written_before_read(rd_en[1], stage_pending[1], stage_entry[1], wr1_valid, wr1_entry));
  assert property (payload_written_before_read(rd_en[2], stage_pending[2], stage_entry[2], wr2_valid, wr2_entry));

endmodule
