`ifdef RP3MUX_DEEP
module rp3mux_deep
`else
module rp3mux
`endif
  import rp3mux_pkg::*;
#(
  parameter int TABLE_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  up_rx_data,
  input  logic [7:0]   up_rx_k,
  input  logic         up_rx_valid,
  output logic [63:0]  up_tx_data,
  output logic [7:0]   up_tx_k,
  output logic         up_tx_valid,
  input  logic         dn_rx_clk,
  input  logic         dn_rx_rst_n,
  input  logic [63:0]  dn_rx_data,
  input  logic [7:0]   dn_rx_k,
  input  logic         dn_rx_valid,
  output logic [63:0]  dn_tx_data,
  output logic [7:0]   dn_tx_k,
  output logic         dn_tx_valid,
  output logic [151:0] loc_out_data,
  output logic         loc_out_valid,
  input  logic         loc_out_ready,
  input  logic [151:0] loc_in_data,
  input  logic         loc_in_valid,
  output logic         loc_in_ready,
  input  logic         frm_sync,
  output logic         frm_rx,
  input  logic [12:0]  cfg_node_addr,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,
  input  logic         dft_scan_en,
  input  logic         dft_test_mode,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   dft_scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   dft_scan_out
);

  logic rst_core_n;

  // configuration
  logic [20:0] dl_delay;
  logic [20:0] ul_delay;
  logic        up_rate;
  logic        dn_rate;
  logic [13:0] up_frame_groups;
  logic [13:0] dn_frame_groups;
  logic [9:0]  dl_map_len;
  logic [9:0]  ul_map_len;
  logic        dl_map_valid;
  logic        ul_map_valid;
  logic [12:0] steer_addr;
  logic [12:0] steer_mask;
  logic [2:0]  up_tx_lane;
  logic [31:0] status;
  logic        dl_buf_rd_late;
  logic        ul_buf_rd_late;

  // upstream receiver
  logic             up_hdr_valid;
  logic [23:0]      up_hdr;
  logic [SEQ_W-1:0] up_hdr_seq;
  logic             up_hdr_in_frame;
  logic             up_s1_valid;
  logic [63:0]      up_s1_data;
  logic             up_s2_valid;
  logic [63:0]      up_s2_data;
  logic             up_s2_next;
  logic [MSG_W-1:0] up_msg;
  logic             up_frame_start;
  logic [SEQ_W-1:0] up_frame_seq;
  logic             up_word_valid;
  logic [2:0]       up_comma_lane;
  logic             up_group_aligned;
  logic             up_in_frame;

  // downstream receiver
  logic             dn_word_data_valid;
  logic [63:0]      dn_word_data;
  logic [7:0]       dn_word_k;
  logic             dn_link_clear;
  logic             dn_hdr_valid;
  logic [23:0]      dn_hdr;
  logic [SEQ_W-1:0] dn_hdr_seq;
  logic             dn_hdr_in_frame;
  logic             dn_s1_valid;
  logic [63:0]      dn_s1_data;
  logic             dn_s2_valid;
  logic [63:0]      dn_s2_data;
  logic             dn_s2_next;
  logic             dn_frame_start;
  logic [SEQ_W-1:0] dn_frame_seq;
  logic             dn_word_valid;
  logic [2:0]       dn_comma_lane;
  logic             dn_group_aligned;
  logic             dn_in_frame;

  // the buffers take only the entry (bits 8 to 0) of a slice's sequence number
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SEQ_W-1:0] up_s1_seq;
  logic [SEQ_W-1:0] up_s2_seq;
  logic             up_msg_in_frame;
  logic [SEQ_W-1:0] dn_s1_seq;
  logic [SEQ_W-1:0] dn_s2_seq;
  logic [MSG_W-1:0] dn_msg;
  logic             dn_msg_in_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  // address decision
  logic [31:0]      tbl_rdata;
  logic             tbl_we;
  logic [5:0]       tbl_index;
  logic [31:0]      tbl_wdata;
  logic             dec_valid;
  logic             dec_ctrl;
  logic             dec_hit;
  logic             dec_fwd;
  logic [23:0]      dec_hdr;
  logic [SEQ_W-1:0] dec_seq;
  logic             dec_in_frame;

  // local ports and responses
  logic             resp_valid;
  logic [MSG_W-1:0] resp_msg;
  logic             resp_ready;
  logic             dl_local_valid;
  logic [MSG_W-1:0] dl_local_msg;
  logic             dl_local_pop;
  logic             ul_local_valid;
  logic [MSG_W-1:0] ul_local_msg;
  logic             ul_local_pop;
  logic             loc_out_drop;

  // self-test
  logic        bist_busy;
  logic        bist_hold;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [ENTRY_W-1:0] bist_addr;
  logic [63:0] bist_din;
  logic        bist_check;
  logic        bist_expect_one;
  logic        bist_clear;
  logic        bist_end;
  logic        map_access;
  logic        map_compare;
  logic [2:0]  dl_buf_fail;
  logic [2:0]  ul_buf_fail;
  logic        dl_map_fail;
  logic        ul_map_fail;

  // core reset
  reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (dft_test_mode),
    .rst_sync_n (rst_core_n)
  );

  assign dft_scan_out = '0;

  // pin registers
  logic        frm_sync_pin;
  logic [12:0] node_addr;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frm_sync_pin <= 1'b0;
      node_addr <= '0;
      frm_rx <= 1'b0;
    end else begin
      frm_sync_pin <= frm_sync;
      node_addr <= cfg_node_addr;
      frm_rx <= up_frame_start;
    end
  end

  // receivers
  link_rx u_up_rx (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (dft_scan_en),
    .link_clear    (1'b0),
    .in_data       (up_rx_data),
    .in_k          (up_rx_k),
    .in_valid      (up_rx_valid),
    .frame_groups  (up_frame_groups),
    .hdr_valid     (up_hdr_valid),
    .hdr           (up_hdr),
    .hdr_seq       (up_hdr_seq),
    .hdr_in_frame  (up_hdr_in_frame),
    .s1_valid      (up_s1_valid),
    .s1_data       (up_s1_data),
    .s1_seq        (up_s1_seq),
    .s2_valid      (up_s2_valid),
    .s2_data       (up_s2_data),
    .s2_next       (up_s2_next),
    .s2_seq        (up_s2_seq),
    .msg           (up_msg),
    .msg_in_frame  (up_msg_in_frame),
    .frame_start   (up_frame_start),
    .frame_seq     (up_frame_seq),
    .word_valid    (up_word_valid),
    .comma_lane    (up_comma_lane),
    .group_aligned (up_group_aligned),
    .in_frame      (up_in_frame)
  );

  rx_cdc_fifo u_dn_cdc (
    .wr_clk     (dn_rx_clk),
    .rd_clk     (clk),
    .rst_n      (rst_n),
    .rd_rst_n   (rst_core_n),
    .wr_rst_n   (dn_rx_rst_n),
    .test_mode  (dft_test_mode),
    .scan_en    (dft_scan_en),
    .in_data    (dn_rx_data),
    .in_k       (dn_rx_k),
    .in_valid   (dn_rx_valid),
    .out_data   (dn_word_data),
    .out_k      (dn_word_k),
    .out_valid  (dn_word_data_valid),
    .link_clear (dn_link_clear)
  );

  link_rx u_dn_rx (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (dft_scan_en),
    .link_clear    (dn_link_clear),
    .in_data       (dn_word_data),
    .in_k          (dn_word_k),
    .in_valid      (dn_word_data_valid),
    .frame_groups  (dn_frame_groups),
    .hdr_valid     (dn_hdr_valid),
    .hdr           (dn_hdr),
    .hdr_seq       (dn_hdr_seq),
    .hdr_in_frame  (dn_hdr_in_frame),
    .s1_valid      (dn_s1_valid),
    .s1_data       (dn_s1_data),
    .s1_seq        (dn_s1_seq),
    .s2_valid      (dn_s2_valid),
    .s2_data       (dn_s2_data),
    .s2_next       (dn_s2_next),
    .s2_seq        (dn_s2_seq),
    .msg           (dn_msg),
    .msg_in_frame  (dn_msg_in_frame),
    .frame_start   (dn_frame_start),
    .frame_seq     (dn_frame_seq),
    .word_valid    (dn_word_valid),
    .comma_lane    (dn_comma_lane),
    .group_aligned (dn_group_aligned),
    .in_frame      (dn_in_frame)
  );

  // frm_sync flywheel, frame of FRAME_GROUPS x 80 or x 160 cycles
  logic [21:0] frm_period;
  logic        frm_boundary;
  logic        frm_in_frame;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frm_period <= 22'd1228800;
    end else if (up_rate) begin
      frm_period <= {1'b0, up_frame_groups, 7'd0} + {3'd0, up_frame_groups, 5'd0};
    end else begin
      frm_period <= {2'd0, up_frame_groups, 6'd0} + {4'd0, up_frame_groups, 4'd0};
    end
  end

  frame_flywheel #(
    .COUNT_W (22),
    .GATED   (1'b0)
  ) u_frm_check (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (dft_scan_en),
    .wake          (1'b1),
    .clear         (1'b0),
    .tick          (1'b1),
    .mark          (frm_sync_pin),
    .period        (frm_period),
    .boundary      (frm_boundary),
    .in_frame      (frm_in_frame),
    /* verilator lint_off PINCONNECTEMPTY */
    .unit_in_frame ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // address extraction
  addr_extract #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_extract (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (dft_scan_en),
    .hdr_valid    (up_hdr_valid),
    .hdr          (up_hdr),
    .hdr_seq      (up_hdr_seq),
    .hdr_in_frame (up_hdr_in_frame),
    .node_addr    (node_addr),
    .tbl_we       (tbl_we),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .dec_valid    (dec_valid),
    .dec_ctrl     (dec_ctrl),
    .dec_hit      (dec_hit),
    .dec_fwd      (dec_fwd),
    .dec_hdr      (dec_hdr),
    .dec_seq      (dec_seq),
    .dec_in_frame (dec_in_frame)
  );

  // A message completes no later than the next header is assembled, so one register holds the decision of the
  // message in flight until its last slice.
  logic pending_hit;
  logic pending_ctrl;
  logic hit_valid;
  logic ctrl_valid;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_hit <= 1'b0;
      pending_ctrl <= 1'b0;
    end else if (dec_valid) begin
      pending_hit <= dec_hit;
      pending_ctrl <= dec_ctrl;
    end else if (up_s2_valid) begin
      pending_hit <= 1'b0;
      pending_ctrl <= 1'b0;
    end
  end

  assign hit_valid = up_s2_valid & pending_hit;
  assign ctrl_valid = up_s2_valid & pending_ctrl;

  // control
  logic        dlm_req;
  logic        dlm_we;
  logic [8:0]  dlm_addr;
  logic [31:0] dlm_wdata;
  logic        dlm_ack;
  logic        dlm_rvalid;
  logic [31:0] dlm_rdata;
  logic        ulm_req;
  logic        ulm_we;
  logic [8:0]  ulm_addr;
  logic [31:0] ulm_wdata;
  logic        ulm_ack;
  logic        ulm_rvalid;
  logic [31:0] ulm_rdata;

  assign status = {7'd0, bist_hold, 7'd0, frm_in_frame, 3'd0, dn_comma_lane, dn_in_frame, dn_group_aligned,
                   3'd0, up_comma_lane, up_in_frame, up_group_aligned};

  cfg_ctrl #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_cfg (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (dft_scan_en),
    .ctrl_valid      (ctrl_valid),
    .ctrl_msg        (up_msg),
    .node_addr       (node_addr),
    .tbl_we          (tbl_we),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .dlm_req         (dlm_req),
    .dlm_we          (dlm_we),
    .dlm_addr        (dlm_addr),
    .dlm_wdata       (dlm_wdata),
    .dlm_ack         (dlm_ack),
    .dlm_rvalid      (dlm_rvalid),
    .dlm_rdata       (dlm_rdata),
    .ulm_req         (ulm_req),
    .ulm_we          (ulm_we),
    .ulm_addr        (ulm_addr),
    .ulm_wdata       (ulm_wdata),
    .ulm_ack         (ulm_ack),
    .ulm_rvalid      (ulm_rvalid),
    .ulm_rdata       (ulm_rdata),
    .resp_valid      (resp_valid),
    .resp_msg        (resp_msg),
    .resp_ready      (resp_ready),
    .dl_delay        (dl_delay),
    .ul_delay        (ul_delay),
    .up_rate         (up_rate),
    .dn_rate         (dn_rate),
    .up_frame_groups (up_frame_groups),
    .dn_frame_groups (dn_frame_groups),
    .dl_map_len      (dl_map_len),
    .ul_map_len      (ul_map_len),
    .dl_map_valid    (dl_map_valid),
    .ul_map_valid    (ul_map_valid),
    .steer_addr      (steer_addr),
    .steer_mask      (steer_mask),
    .up_tx_lane      (up_tx_lane),
    .status          (status),
    .dl_read_late    (dl_buf_rd_late),
    .ul_read_late    (ul_buf_rd_late),
    .loc_out_drop    (loc_out_drop),
    .bist_end        (bist_end)
  );

  // local ports
  local_out u_loc_out (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (dft_scan_en),
    .hit_valid     (hit_valid),
    .hit_msg       (up_msg),
    .loc_out_data  (loc_out_data),
    .loc_out_valid (loc_out_valid),
    .loc_out_ready (loc_out_ready),
    .drop          (loc_out_drop)
  );

  local_in u_loc_in (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (dft_scan_en),
    .loc_in_data  (loc_in_data),
    .loc_in_valid (loc_in_valid),
    .loc_in_ready (loc_in_ready),
    .steer_addr   (steer_addr),
    .steer_mask   (steer_mask),
    .resp_valid   (resp_valid),
    .resp_msg     (resp_msg),
    .resp_ready   (resp_ready),
    .dl_valid     (dl_local_valid),
    .dl_msg       (dl_local_msg),
    .dl_pop       (dl_local_pop),
    .ul_valid     (ul_local_valid),
    .ul_msg       (ul_local_msg),
    .ul_pop       (ul_local_pop)
  );

  // self-test windows, shared by both directions: the schedulers leave slots empty from the hold until three
  // cycles after it, and the map ports return zero for a configuration read that meets the busy window
  logic [2:0] hold_history;
  logic       hold_recent;
  logic       map_busy_delayed;
  logic       map_busy_window;
  logic       map_read_zero;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_history <= '0;
      map_busy_delayed <= 1'b0;
      map_busy_window <= 1'b0;
      map_read_zero <= 1'b0;
    end else begin
      hold_history <= {hold_history[1:0], bist_hold};
      map_busy_delayed <= bist_busy;
      map_busy_window <= map_busy_delayed | bist_busy;
      map_read_zero <= map_busy_window;
    end
  end

  assign hold_recent = bist_hold | (|hold_history);

  // downlink: buffer, map, scheduler and transmitter
  logic [2:0]       dl_buf_rd_en;
  logic [ENTRY_W-1:0] dl_buf_rd_entry;
  logic [SEQ_W-1:0] dl_buf_rd_seq;
  logic [23:0]      dl_buf_rd0_header;
  logic             dl_buf_rd0_hit;
  logic [63:0]      dl_buf_rd1_data;
  logic [63:0]      dl_buf_rd2_data;
  logic             dl_map_rd_en;
  logic [8:0]       dl_map_rd_addr;
  logic [31:0]      dl_map_rd_data;
  logic             dn_slot_start_map;
  logic             dn_frame_start_map;
  logic             dn_frame_start_base;
  logic             dn_slot_start_read;
  logic             dn_slice1_read;
  logic             dn_slice2_read;
  logic             dn_slice2_soon;
  logic             dn_slot_start_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic dn_slice1_load;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        dn_slice2_load;
  logic        dn_slot_cut;
  logic        dn_slot_open;
  logic        dn_open_end;
  logic        dn_open_cut;
  logic [23:0] dn_slice0_data;
  logic [63:0] dn_slice1_data;
  logic [63:0] dn_slice2_data;

  fwd_buffer u_dl_buf (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (dft_scan_en),
    .wr0_valid       (dec_valid),
    .wr0_data        ({dec_hdr, dec_fwd & dec_in_frame, dec_seq}),
    .wr1_valid       (up_s1_valid),
    .wr1_entry       (up_s1_seq[ENTRY_W-1:0]),
    .wr1_data        (up_s1_data),
    .wr2_valid       (up_s2_valid),
    .wr2_entry       (up_s2_seq[ENTRY_W-1:0]),
    .wr2_data        (up_s2_data),
    .rd_en           (dl_buf_rd_en),
    .rd_entry        (dl_buf_rd_entry),
    .rd_seq          (dl_buf_rd_seq),
    .rd2_soon        (dn_slice2_soon),
    .wr2_next        (up_s2_next),
    .wr2_word        (up_rx_valid),
    .rd0_header      (dl_buf_rd0_header),
    .rd0_hit         (dl_buf_rd0_hit),
    .rd1_data        (dl_buf_rd1_data),
    .rd2_data        (dl_buf_rd2_data),
    .rd_late         (dl_buf_rd_late),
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
    .bist_fail       (dl_buf_fail)
  );

  slot_map u_dl_map (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (dft_scan_en),
    .rd_en           (dl_map_rd_en),
    .rd_addr         (dl_map_rd_addr),
    .rd_data         (dl_map_rd_data),
    .cfg_req         (dlm_req),
    .cfg_we          (dlm_we),
    .cfg_addr        (dlm_addr),
    .cfg_wdata       (dlm_wdata),
    .cfg_ack         (dlm_ack),
    .cfg_rvalid      (dlm_rvalid),
    .cfg_rdata       (dlm_rdata),
    .bist_busy       (bist_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men & map_access),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[8:0]),
    .bist_din        (bist_din[31:0]),
    .bist_check      (bist_check & map_compare),
    .bist_expect_one (bist_expect_one),
    .bist_clear      (bist_clear),
    .bist_fail       (dl_map_fail),
    .read_zero       (map_read_zero)
  );

  slot_sched u_dl_sched (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (dft_scan_en),
    .in_rate          (up_rate),
    .out_rate         (dn_rate),
    .map_len          (dl_map_len),
    .map_valid        (dl_map_valid),
    .rx_frame_start   (up_frame_start),
    .rx_frame_seq     (up_frame_seq),
    .local_valid      (dl_local_valid),
    .local_msg        (dl_local_msg),
    .local_pop        (dl_local_pop),
    .busy_recent      (hold_recent),
    .slot_start_map   (dn_slot_start_map),
    .frame_start_map  (dn_frame_start_map),
    .frame_start_base (dn_frame_start_base),
    .slot_start_read  (dn_slot_start_read),
    .slice1_read      (dn_slice1_read),
    .slice2_read      (dn_slice2_read),
    .slot_start_load  (dn_slot_start_load),
    .slice2_load      (dn_slice2_load),
    .slot_cut         (dn_slot_cut),
    .slot_open        (dn_slot_open),
    .open_end         (dn_open_end),
    .open_cut         (dn_open_cut),
    .slice0_data      (dn_slice0_data),
    .slice1_data      (dn_slice1_data),
    .slice2_data      (dn_slice2_data),
    .map_rd_en        (dl_map_rd_en),
    .map_rd_addr      (dl_map_rd_addr),
    .map_rd_data      (dl_map_rd_data),
    .buf_rd_en        (dl_buf_rd_en),
    .buf_rd_entry     (dl_buf_rd_entry),
    .buf_rd_seq       (dl_buf_rd_seq),
    .buf_rd0_header   (dl_buf_rd0_header),
    .buf_rd0_hit      (dl_buf_rd0_hit),
    .buf_rd1_data     (dl_buf_rd1_data),
    .buf_rd2_data     (dl_buf_rd2_data)
  );

  link_tx u_dn_tx (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (dft_scan_en),
    .delay            (dl_delay),
    .out_rate         (dn_rate),
    .frame_groups     (dn_frame_groups),
    .replay           (up_rate == dn_rate),
    .lane             (up_comma_lane),
    .sync             (up_frame_start),
    .rx_frame_start   (up_frame_start),
    .rx_word_valid    (up_word_valid),
    .slot_start_map   (dn_slot_start_map),
    .frame_start_map  (dn_frame_start_map),
    .frame_start_base (dn_frame_start_base),
    .slot_start_read  (dn_slot_start_read),
    .slice1_read      (dn_slice1_read),
    .slice2_read      (dn_slice2_read),
    .slice2_soon      (dn_slice2_soon),
    .slot_start_load  (dn_slot_start_load),
    .slice1_load      (dn_slice1_load),
    .slice2_load      (dn_slice2_load),
    .slot_cut         (dn_slot_cut),
    .slot_open        (dn_slot_open),
    .open_end         (dn_open_end),
    .open_cut         (dn_open_cut),
    .slice0_data      (dn_slice0_data),
    .slice1_data      (dn_slice1_data),
    .slice2_data      (dn_slice2_data),
    .tx_data          (dn_tx_data),
    .tx_k             (dn_tx_k),
    .tx_valid         (dn_tx_valid)
  );

  // uplink: buffer, map, scheduler and transmitter
  logic [2:0]       ul_buf_rd_en;
  logic [ENTRY_W-1:0] ul_buf_rd_entry;
  logic [SEQ_W-1:0] ul_buf_rd_seq;
  logic [23:0]      ul_buf_rd0_header;
  logic             ul_buf_rd0_hit;
  logic [63:0]      ul_buf_rd1_data;
  logic [63:0]      ul_buf_rd2_data;
  logic             ul_map_rd_en;
  logic [8:0]       ul_map_rd_addr;
  logic [31:0]      ul_map_rd_data;
  logic             up_slot_start_map;
  logic             up_frame_start_map;
  logic             up_frame_start_base;
  logic             up_slot_start_read;
  logic             up_slice1_read;
  logic             up_slice2_read;
  logic             up_slice2_soon;
  logic             up_slot_start_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic up_slice1_load;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        up_slice2_load;
  logic        up_slot_cut;
  logic        up_slot_open;
  logic        up_open_end;
  logic        up_open_cut;
  logic [23:0] up_slice0_data;
  logic [63:0] up_slice1_data;
  logic [63:0] up_slice2_data;

  fwd_buffer u_ul_buf (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (dft_scan_en),
    .wr0_valid       (dn_hdr_valid),
    .wr0_data        ({dn_hdr, dn_hdr_in_frame, dn_hdr_seq}),
    .wr1_valid       (dn_s1_valid),
    .wr1_entry       (dn_s1_seq[ENTRY_W-1:0]),
    .wr1_data        (dn_s1_data),
    .wr2_valid       (dn_s2_valid),
    .wr2_entry       (dn_s2_seq[ENTRY_W-1:0]),
    .wr2_data        (dn_s2_data),
    .rd_en           (ul_buf_rd_en),
    .rd_entry        (ul_buf_rd_entry),
    .rd_seq          (ul_buf_rd_seq),
    .rd2_soon        (up_slice2_soon),
    .wr2_next        (dn_s2_next),
    // dn_rx_rst_n can still drop a word that the receive FIFO gave
    .wr2_word        (1'b0),
    .rd0_header      (ul_buf_rd0_header),
    .rd0_hit         (ul_buf_rd0_hit),
    .rd1_data        (ul_buf_rd1_data),
    .rd2_data        (ul_buf_rd2_data),
    .rd_late         (ul_buf_rd_late),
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
    .bist_fail       (ul_buf_fail)
  );

  slot_map u_ul_map (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (dft_scan_en),
    .rd_en           (ul_map_rd_en),
    .rd_addr         (ul_map_rd_addr),
    .rd_data         (ul_map_rd_data),
    .cfg_req         (ulm_req),
    .cfg_we          (ulm_we),
    .cfg_addr        (ulm_addr),
    .cfg_wdata       (ulm_wdata),
    .cfg_ack         (ulm_ack),
    .cfg_rvalid      (ulm_rvalid),
    .cfg_rdata       (ulm_rdata),
    .bist_busy       (bist_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men & map_access),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[8:0]),
    .bist_din        (bist_din[31:0]),
    .bist_check      (bist_check & map_compare),
    .bist_expect_one (bist_expect_one),
    .bist_clear      (bist_clear),
    .bist_fail       (ul_map_fail),
    .read_zero       (map_read_zero)
  );

  slot_sched u_ul_sched (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (dft_scan_en),
    .in_rate          (dn_rate),
    .out_rate         (up_rate),
    .map_len          (ul_map_len),
    .map_valid        (ul_map_valid),
    .rx_frame_start   (dn_frame_start),
    .rx_frame_seq     (dn_frame_seq),
    .local_valid      (ul_local_valid),
    .local_msg        (ul_local_msg),
    .local_pop        (ul_local_pop),
    .busy_recent      (hold_recent),
    .slot_start_map   (up_slot_start_map),
    .frame_start_map  (up_frame_start_map),
    .frame_start_base (up_frame_start_base),
    .slot_start_read  (up_slot_start_read),
    .slice1_read      (up_slice1_read),
    .slice2_read      (up_slice2_read),
    .slot_start_load  (up_slot_start_load),
    .slice2_load      (up_slice2_load),
    .slot_cut         (up_slot_cut),
    .slot_open        (up_slot_open),
    .open_end         (up_open_end),
    .open_cut         (up_open_cut),
    .slice0_data      (up_slice0_data),
    .slice1_data      (up_slice1_data),
    .slice2_data      (up_slice2_data),
    .map_rd_en        (ul_map_rd_en),
    .map_rd_addr      (ul_map_rd_addr),
    .map_rd_data      (ul_map_rd_data),
    .buf_rd_en        (ul_buf_rd_en),
    .buf_rd_entry     (ul_buf_rd_entry),
    .buf_rd_seq       (ul_buf_rd_seq),
    .buf_rd0_header   (ul_buf_rd0_header),
    .buf_rd0_hit      (ul_buf_rd0_hit),
    .buf_rd1_data     (ul_buf_rd1_data),
    .buf_rd2_data     (ul_buf_rd2_data)
  );

  link_tx #(
    .LANE_ON_EVENT (1'b0)
  ) u_up_tx (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (dft_scan_en),
    .delay            (ul_delay),
    .out_rate         (up_rate),
    .frame_groups     (up_frame_groups),
    .replay           (1'b0),
    .lane             (up_tx_lane),
    .sync             (frm_boundary),
    .rx_frame_start   (dn_frame_start),
    .rx_word_valid    (dn_word_valid),
    .slot_start_map   (up_slot_start_map),
    .frame_start_map  (up_frame_start_map),
    .frame_start_base (up_frame_start_base),
    .slot_start_read  (up_slot_start_read),
    .slice1_read      (up_slice1_read),
    .slice2_read      (up_slice2_read),
    .slice2_soon      (up_slice2_soon),
    .slot_start_load  (up_slot_start_load),
    .slice1_load      (up_slice1_load),
    .slice2_load      (up_slice2_load),
    .slot_cut         (up_slot_cut),
    .slot_open        (up_slot_open),
    .open_end         (up_open_end),
    .open_cut         (up_open_cut),
    .slice0_data      (up_slice0_data),
    .slice1_data      (up_slice1_data),
    .slice2_data      (up_slice2_data),
    .tx_data          (up_tx_data),
    .tx_k             (up_tx_k),
    .tx_valid         (up_tx_valid)
  );

  // memory self-test
  mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (dft_scan_en),
    .start           (bist_start),
    .done            (bist_done),
    .fail            (bist_fail),
    .hold            (bist_hold),
    .busy            (bist_busy),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_check      (bist_check),
    .bist_expect_one (bist_expect_one),
    .bist_clear      (bist_clear),
    .map_access      (map_access),
    .map_compare     (map_compare),
    .macro_fail      ({ul_map_fail, dl_map_fail, ul_buf_fail, dl_buf_fail}),
    .bist_end        (bist_end)
  );

endmodule
