module cfg_ctrl #(
  parameter int TABLE_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctrl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [151:0] ctrl_msg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  node_addr,
  output logic         tbl_we,
  output logic [5:0]   tbl_index,
  output logic [31:0]  tbl_wdata,
  input  logic [31:0]  tbl_rdata,
  output logic         dlm_req,
  output logic         dlm_we,
  output logic [8:0]   dlm_addr,
  output logic [31:0]  dlm_wdata,
  input  logic         dlm_ack,
  input  logic         dlm_rvalid,
  input  logic [31:0]  dlm_rdata,
  output logic         ulm_req,
  output logic         ulm_we,
  output logic [8:0]   ulm_addr,
  output logic [31:0]  ulm_wdata,
  input  logic         ulm_ack,
  input  logic         ulm_rvalid,
  input  logic [31:0]  ulm_rdata,
  output logic         resp_valid,
  output logic [151:0] resp_msg,
  input  logic         resp_ready,
  output logic [20:0]  dl_delay,
  output logic [20:0]  ul_delay,
  output logic         up_rate,
  output logic         dn_rate,
  output logic [13:0]  up_frame_groups,
  output logic [13:0]  dn_frame_groups,
  output logic [9:0]   dl_map_len,
  output logic [9:0]   ul_map_len,
  output logic         dl_map_valid,
  output logic         ul_map_valid,
  output logic [12:0]  steer_addr,
  output logic [12:0]  steer_mask,
  output logic [2:0]   up_tx_lane,
  input  logic [31:0]  status,
  input  logic         dl_read_late,
  input  logic         ul_read_late,
  input  logic         loc_out_drop,
  input  logic         bist_end
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_RESPONSE = 8'h82;

  localparam logic [1:0] SPACE_REGS = 2'd0;
  localparam logic [1:0] SPACE_TABLE = 2'd1;
  localparam logic [1:0] SPACE_DL_MAP = 2'd2;
  localparam logic [1:0] SPACE_UL_MAP = 2'd3;

  // message fields
  logic [7:0]  msg_opcode;
  logic [7:0]  msg_space;
  logic        msg_space_known;

  assign msg_opcode = ctrl_msg[127:120];
  assign msg_space = ctrl_msg[119:112];
  assign msg_space_known = (msg_space[7:2] == 6'd0);

  // command register
  logic        command_clk;
  logic        cmd_valid;
  logic        cmd_write;
  logic        cmd_read;
  logic        cmd_error;
  logic [1:0]  cmd_space;
  logic [15:0] cmd_index;
  logic [31:0] cmd_wdata;
  logic [12:0] cmd_resp_addr;
  logic [7:0]  cmd_tag;
  logic [4:0]  cmd_type;
  logic [5:0]  cmd_timestamp;

  clock_gate u_command_gate (
    .clk     (clk),
    .en      (ctrl_valid),
    .test_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_read <= 1'b0;
      cmd_error <= 1'b0;
      cmd_space <= '0;
      cmd_index <= '0;
      cmd_wdata <= '0;
      cmd_resp_addr <= '0;
      cmd_tag <= '0;
      cmd_type <= '0;
      cmd_timestamp <= '0;
    end else begin
      cmd_write <= (msg_opcode == OP_WRITE) & msg_space_known;
      cmd_read <= (msg_opcode == OP_READ) & msg_space_known;
      cmd_error <= ~((msg_opcode == OP_WRITE) | (msg_opcode == OP_READ)) | ~msg_space_known;
      cmd_space <= msg_space[1:0];
      cmd_index <= ctrl_msg[111:96];
      cmd_wdata <= ctrl_msg[95:64];
      cmd_resp_addr <= ctrl_msg[60:48];
      cmd_tag <= ctrl_msg[47:40];
      cmd_type <= ctrl_msg[138:134];
      cmd_timestamp <= ctrl_msg[133:128];
    end
  end

  // execute stage
  logic        map_command;
  logic        map_pending;
  logic        stall;
  logic        execute;
  logic        do_write;
  logic        do_read;
  logic        index_is_reg;
  logic        index_is_features;
  logic        index_in_table;
  logic        index_in_map;
  logic        reg_write;
  logic        map_access;
  logic        read_accept;
  logic        read_discard;
  logic        read_now;
  logic [31:0] reg_rdata;
  logic [31:0] read_data;

  assign map_command = cmd_space[1];
  assign map_pending = dlm_req | ulm_req;
  assign stall = map_command & map_pending;
  assign execute = cmd_valid & ~stall;
  assign do_write = execute & cmd_write;
  assign do_read = execute & cmd_read;

  assign index_is_reg = (cmd_index[15:4] == 12'd0);
  assign index_is_features = (cmd_index == 16'd16);
  assign index_in_table = (cmd_index < 16'(TABLE_ENTRIES));
  assign index_in_map = (cmd_index[15:9] == 7'd0);

  assign reg_write = do_write & (cmd_space == SPACE_REGS) & index_is_reg;
  assign tbl_we = do_write & (cmd_space == SPACE_TABLE) & index_in_table;
  assign tbl_index = cmd_index[5:0];
  assign tbl_wdata = cmd_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= ctrl_valid | (cmd_valid & stall);
    end
  end

  // map requests, held until acknowledged
  assign map_access = execute & map_command & index_in_map & (cmd_write | (cmd_read & read_accept));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dlm_req <= 1'b0;
      ulm_req <= 1'b0;
    end else begin
      if (map_access & (cmd_space == SPACE_DL_MAP)) begin
        dlm_req <= 1'b1;
      end else if (dlm_ack) begin
        dlm_req <= 1'b0;
      end
      if (map_access & (cmd_space == SPACE_UL_MAP)) begin
        ulm_req <= 1'b1;
      end else if (ulm_ack) begin
        ulm_req <= 1'b0;
      end
    end
  end

  // request fields, so that the next command may be taken while a request waits
  logic        request_clk;
  logic        map_we;
  logic [8:0]  map_addr;
  logic [31:0] map_wdata;

  clock_gate u_request_gate (
    .clk     (clk),
    .en      (map_access),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_we <= 1'b0;
      map_addr <= '0;
      map_wdata <= '0;
    end else begin
      map_we <= cmd_write;
      map_addr <= cmd_index[8:0];
      map_wdata <= cmd_wdata;
    end
  end

  assign dlm_we = map_we;
  assign dlm_addr = map_addr;
  assign dlm_wdata = map_wdata;
  assign ulm_we = map_we;
  assign ulm_addr = map_addr;
  assign ulm_wdata = map_wdata;

  // registers, clocked only by a register write
  logic [15:0] loc_out_drops;
  logic [15:0] read_discards;
  logic [15:0] ctrl_errors;
  logic        regs_clk;
  logic        valid_clk;
  logic        drops_clk;
  logic        discards_clk;
  logic        errors_clk;

  clock_gate u_regs_gate (
    .clk     (clk),
    .en      (reg_write),
    .test_en (scan_en),
    .gclk    (regs_clk)
  );

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_delay <= 21'd16;
      ul_delay <= 21'd16;
      up_rate <= 1'b0;
      dn_rate <= 1'b0;
      up_frame_groups <= 14'd15360;
      dn_frame_groups <= 14'd15360;
      dl_map_len <= '0;
      ul_map_len <= '0;
      steer_mask <= 13'h1FFF;
      steer_addr <= '0;
      up_tx_lane <= '0;
    end else if (reg_write) begin
      case (cmd_index[3:0])
        4'd0: dl_delay <= cmd_wdata[20:0];
        4'd1: ul_delay <= cmd_wdata[20:0];
        4'd2: up_rate <= cmd_wdata[0];
        4'd3: dn_rate <= cmd_wdata[0];
        4'd4: up_frame_groups <= cmd_wdata[13:0];
        4'd5: dn_frame_groups <= cmd_wdata[13:0];
        4'd6: dl_map_len <= cmd_wdata[9:0];
        4'd7: ul_map_len <= cmd_wdata[9:0];
        4'd9: begin
          steer_mask <= cmd_wdata[28:16];
          steer_addr <= cmd_wdata[12:0];
        end
        4'd10: up_tx_lane <= cmd_wdata[2:0];
        default: ;
      endcase
    end
  end

  // bist end clears both map valid bits
  clock_gate u_valid_gate (
    .clk     (clk),
    .en      (bist_end | reg_write),
    .test_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_map_valid <= 1'b0;
      ul_map_valid <= 1'b0;
    end else if (bist_end) begin
      dl_map_valid <= 1'b0;
      ul_map_valid <= 1'b0;
    end else if (reg_write & (cmd_index[3:0] == 4'd8)) begin
      dl_map_valid <= cmd_wdata[0];
      ul_map_valid <= cmd_wdata[1];
    end
  end

  // saturating counters, cleared by any write; each clocked on a write or a count
  clock_gate u_drops_gate (
    .clk     (clk),
    .en      (reg_write | loc_out_drop),
    .test_en (scan_en),
    .gclk    (drops_clk)
  );

  clock_gate u_discards_gate (
    .clk     (clk),
    .en      (reg_write | read_discard),
    .test_en (scan_en),
    .gclk    (discards_clk)
  );

  clock_gate u_errors_gate (
    .clk     (clk),
    .en      (reg_write | (execute & cmd_error)),
    .test_en (scan_en),
    .gclk    (errors_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_out_drops <= '0;
    end else if (reg_write & (cmd_index[3:0] == 4'd12)) begin
      loc_out_drops <= '0;
    end else if (loc_out_drop & ~&loc_out_drops) begin
      loc_out_drops <= loc_out_drops + 16'd1;
    end
  end

  always_ff @(posedge discards_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_discards <= '0;
    end else if (reg_write & (cmd_index[3:0] == 4'd13)) begin
      read_discards <= '0;
    end else if (read_discard & ~&read_discards) begin
      read_discards <= read_discards + 16'd1;
    end
  end

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_errors <= '0;
    end else if (reg_write & (cmd_index[3:0] == 4'd14)) begin
      ctrl_errors <= '0;
    end else if (execute & cmd_error & ~&ctrl_errors) begin
      ctrl_errors <= ctrl_errors + 16'd1;
    end
  end

  // late reads, sticky until STATUS is written with a one in their bit. A late read in the same cycle wins.
  logic dl_late;
  logic ul_late;
  logic status_write;

  assign status_write = reg_write & (cmd_index[3:0] == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_late <= 1'b0;
      ul_late <= 1'b0;
    end else begin
      dl_late <= dl_read_late | (dl_late & ~(status_write & cmd_wdata[17]));
      ul_late <= ul_read_late | (ul_late & ~(status_write & cmd_wdata[18]));
    end
  end

  // revision number
  // Every bit has a tie cell of its own that synthesis keeps, so that a metal change can move any bit to a spare
  // tie cell of the other value. The read logic sees the bits as signals, never as constants.
  (* keep, dont_touch *) logic [15:0] revision;

  for (genvar i = 0; i < 16; i++) begin : gen_revision
    if (rp3mux_pkg::REVISION[i]) begin : gen_tie
      (* keep, dont_touch *) sg13g2_tiehi u_tie (.L_HI(revision[i]));
    end else begin : gen_tie
      (* keep, dont_touch *) sg13g2_tielo u_tie (.L_LO(revision[i]));
    end
  end

  always_comb begin
    case (cmd_index[3:0])
      4'd0: reg_rdata = 32'(dl_delay);
      4'd1: reg_rdata = 32'(ul_delay);
      4'd2: reg_rdata = 32'(up_rate);
      4'd3: reg_rdata = 32'(dn_rate);
      4'd4: reg_rdata = 32'(up_frame_groups);
      4'd5: reg_rdata = 32'(dn_frame_groups);
      4'd6: reg_rdata = 32'(dl_map_len);
      4'd7: reg_rdata = 32'(ul_map_len);
      4'd8: reg_rdata = {30'd0, ul_map_valid, dl_map_valid};
      4'd9: reg_rdata = {3'd0, steer_mask, 3'd0, steer_addr};
      4'd10: reg_rdata = 32'(up_tx_lane);
      4'd11: reg_rdata = {status[31:19], ul_late, dl_late, status[16:0]};
      4'd12: reg_rdata = 32'(loc_out_drops);
      4'd13: reg_rdata = 32'(read_discards);
      4'd14: reg_rdata = 32'(ctrl_errors);
      4'd15: reg_rdata = 32'(revision);
    endcase
  end

  // data of a read that completes now; a map read fills its entry later
  always_comb begin
    read_data = '0;
    if (cmd_space == SPACE_REGS) begin
      read_data = index_is_reg ? reg_rdata : (index_is_features ? 32'(rp3mux_pkg::FEATURES) : '0);
    end else if (cmd_space == SPACE_TABLE) begin
      read_data = index_in_table ? tbl_rdata : '0;
    end
  end

  assign read_now = ~(map_command & index_in_map);

  // response queue: an entry is taken when the read executes
  logic       resp_write_ptr;
  logic       resp_read_ptr;
  logic [1:0] resp_count;
  logic [1:0] resp_ready_flags;
  logic       resp_pop;
  logic       map_rvalid;
  logic [31:0] map_rdata;
  logic       fill_ptr;
  logic [81:0] resp_entry [2];
  logic [81:0] resp_head;

  assign read_accept = resp_count != 2'd2;
  assign read_discard = do_read & ~read_accept;
  assign map_rvalid = dlm_rvalid | ulm_rvalid;
  assign map_rdata = dlm_rvalid ? dlm_rdata : ulm_rdata;

  // map reads return in order, so the oldest waiting entry is filled
  assign fill_ptr = resp_ready_flags[resp_read_ptr] ? ~resp_read_ptr : resp_read_ptr;

  assign resp_head = resp_entry[resp_read_ptr];
  assign resp_valid = (resp_count != 2'd0) & resp_ready_flags[resp_read_ptr];
  assign resp_pop = resp_valid & resp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_write_ptr <= 1'b0;
      resp_read_ptr <= 1'b0;
      resp_count <= 2'd0;
    end else begin
      if (do_read & read_accept) begin
        resp_write_ptr <= ~resp_write_ptr;
      end
      if (resp_pop) begin
        resp_read_ptr <= ~resp_read_ptr;
      end
      if ((do_read & read_accept) & ~resp_pop) begin
        resp_count <= resp_count + 2'd1;
      end else if (resp_pop & ~(do_read & read_accept)) begin
        resp_count <= resp_count - 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_resp
    logic        allocate;
    logic        fill;
    logic        fields_clk;
    logic        data_clk;
    logic [49:0] fields;
    logic [31:0] data;

    assign allocate = do_read & read_accept & (resp_write_ptr == 1'(i));
    assign fill = map_rvalid & (fill_ptr == 1'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resp_ready_flags[i] <= 1'b0;
      end else if (allocate) begin
        resp_ready_flags[i] <= read_now;
      end else if (fill) begin
        resp_ready_flags[i] <= 1'b1;
      end
    end

    clock_gate u_fields_gate (
      .clk     (clk),
      .en      (allocate),
      .test_en (scan_en),
      .gclk    (fields_clk)
    );

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields <= {cmd_resp_addr, cmd_type, cmd_timestamp, cmd_space, cmd_index, cmd_tag};
      end
    end

    clock_gate u_data_gate (
      .clk     (clk),
      .en      (allocate | fill),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= fill ? map_rdata : read_data;
      end
    end

    assign resp_entry[i] = {fields, data};
  end

  // response message
  assign resp_msg = {
    resp_head[81:58],
    OP_RESPONSE,
    6'd0,
    resp_head[57:56],
    resp_head[55:40],
    resp_head[31:0],
    3'd0,
    node_addr,
    resp_head[39:32],
    40'd0
  };

  // Control messages complete at least two cycles apart and a map acknowledges within one cycle of its request,
  // so a command waits at most one cycle and is never overwritten before it executes.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) ctrl_valid |-> ~(cmd_valid & stall));
  /* verilator lint_on SYNCASYNCNET */

endmodule
