module slot_sched
  import rp3mux_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_rate,
  input  logic         out_rate,
  input  logic [9:0]   map_len,
  input  logic         map_valid,
  input  logic         rx_frame_start,
  input  logic [38:0]  rx_frame_seq,
  input  logic         local_valid,
  input  logic [151:0] local_msg,
  output logic         local_pop,
  input  logic         busy_recent,
  input  logic         slot_start_map,
  input  logic         frame_start_map,
  input  logic         frame_start_base,
  input  logic         slot_start_read,
  input  logic         slice1_read,
  input  logic         slice2_read,
  input  logic         slot_start_load,
  input  logic         slice2_load,
  input  logic         slot_cut,
  input  logic         slot_open,
  input  logic         open_end,
  input  logic         open_cut,
  output logic [23:0]  slice0_data,
  output logic [63:0]  slice1_data,
  output logic [63:0]  slice2_data,
  output logic         map_rd_en,
  output logic [8:0]   map_rd_addr,
  // bits 29 to 16 are the reserved field of the entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  map_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   buf_rd_en,
  output logic [ENTRY_W-1:0] buf_rd_entry,
  output logic [38:0]  buf_rd_seq,
  input  logic [23:0]  buf_rd0_header,
  input  logic         buf_rd0_hit,
  input  logic [63:0]  buf_rd1_data,
  input  logic [63:0]  buf_rd2_data
);

  localparam logic [23:0] EMPTY_HEADER = {13'h0, TYPE_EMPTY, 6'h0};
  localparam logic [1:0] SOURCE_FORWARD = 2'b01;
  localparam logic [1:0] SOURCE_LOCAL = 2'b10;

  // map length and base advance per map period, registered from the configuration
  logic        out_faster;
  logic        in_faster;
  logic [9:0]  length_written;
  logic [9:0]  length_even;
  logic [9:0]  length_next;
  logic [9:0]  length;
  logic [10:0] advance;

  assign out_faster = in_rate & ~out_rate;
  assign in_faster = ~in_rate & out_rate;
  assign length_written = ((map_len == 10'd0) || map_len[9]) ? 10'd512 : map_len;
  assign length_even = (length_written[9:1] == 9'd0) ? 10'd512 : {length_written[9:1], 1'b0};
  assign length_next = out_faster ? length_even : length_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 10'd512;
      advance <= 11'd512;
    end else begin
      length <= length_next;
      advance <= in_faster ? {length_next, 1'b0} : (out_faster ? {2'b00, length_next[9:1]} : {1'b0, length_next});
    end
  end

  // map index of the slot whose read is issued now
  logic [8:0] next_index;
  logic [8:0] map_index;
  logic       map_wrap;
  logic       wrap_stage [3];

  assign map_index = frame_start_map ? 9'd0 : next_index;
  assign map_wrap = (10'(map_index) + 10'd1) >= length;
  assign map_rd_en = slot_start_map;
  assign map_rd_addr = map_index;

  // map index, clocked at slot and frame starts
  logic index_clk;

  clock_gate u_index_gate (
    .clk     (clk),
    .en      (slot_start_map | frame_start_map),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else if (slot_start_map) begin
      next_index <= map_wrap ? 9'd0 : map_index + 9'd1;
    end else if (frame_start_map) begin
      next_index <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_stage[0] <= 1'b0;
      wrap_stage[1] <= 1'b0;
      wrap_stage[2] <= 1'b0;
    end else begin
      wrap_stage[0] <= slot_start_map & map_wrap;
      wrap_stage[1] <= wrap_stage[0];
      wrap_stage[2] <= wrap_stage[1];
    end
  end

  // latest receive boundary, visible to a transmit frame start from the next cycle on
  logic        fresh;
  logic        boundary_clk;
  logic [38:0] boundary_seq;

  clock_gate u_boundary_gate (
    .clk     (clk),
    .en      (rx_frame_start),
    .test_en (scan_en),
    .gclk    (boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_seq <= '0;
    end else begin
      boundary_seq <= rx_frame_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (rx_frame_start) begin
      fresh <= 1'b1;
    end else if (frame_start_base) begin
      fresh <= 1'b0;
    end
  end

  // incoming base, split at bit 16 so that no carry runs the full width in one cycle
  logic        base_valid;
  logic [15:0] base_low;
  logic [22:0] base_high;
  logic [22:0] base_high_next;
  logic        base_clk;
  logic        base_advance;
  logic [16:0] advanced_low;

  assign base_advance = slot_start_read & wrap_stage[2];
  assign advanced_low = 17'(base_low) + 17'(advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else if (frame_start_base) begin
      base_valid <= fresh;
    end
  end

  clock_gate u_base_gate (
    .clk     (clk),
    .en      (frame_start_base | base_advance),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_low <= '0;
      base_high <= '0;
      base_high_next <= 23'd1;
    end else if (frame_start_base) begin
      base_low <= boundary_seq[15:0];
      base_high <= boundary_seq[38:16];
      base_high_next <= boundary_seq[38:16] + 23'd1;
    end else if (advanced_low[16]) begin
      base_low <= advanced_low[15:0];
      base_high <= base_high_next;
      base_high_next <= base_high_next + 23'd1;
    end else begin
      base_low <= advanced_low[15:0];
    end
  end

  // map entry to buffer entry, and the read of each slice; a slot whose map read or first slice falls in the
  // self-test window (busy_recent) is empty, and one decided before it leaves whole when the test starts later
  // than its last read (the buffer zeroes slices that the test kept from the macros)
  logic [1:0]  source;
  logic [16:0] target_low;
  logic [22:0] target_high;
  logic        forward_ok;
  logic        local_ok;
  logic        slot_forward;
  logic        read_clk;

  assign source = map_rd_data[31:30];
  assign target_low = 17'(base_low) + 17'(map_rd_data[15:0]);
  assign target_high = target_low[16] ? base_high_next : base_high;
  assign forward_ok = (source == SOURCE_FORWARD) & map_valid & base_valid & ~busy_recent;
  assign local_ok = (source == SOURCE_LOCAL) & map_valid & ~busy_recent;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (slot_start_read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_seq <= '0;
    end else begin
      buf_rd_seq <= {target_high, target_low[15:0]};
    end
  end

  assign buf_rd_entry = buf_rd_seq[ENTRY_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_forward <= 1'b0;
      buf_rd_en <= '0;
    end else begin
      if (slot_start_read) begin
        slot_forward <= forward_ok;
      end
      buf_rd_en[0] <= slot_start_read & forward_ok;
      buf_rd_en[1] <= slice1_read & (slot_start_read ? forward_ok : slot_forward);
      buf_rd_en[2] <= slice2_read & slot_forward;
    end
  end

  // reads and local choice carried to the slice selection
  logic [2:0] read_stage [2];
  logic       local_stage [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage[0] <= '0;
      read_stage[1] <= '0;
      local_stage[0] <= 1'b0;
      local_stage[1] <= 1'b0;
      local_stage[2] <= 1'b0;
    end else begin
      read_stage[0] <= buf_rd_en;
      read_stage[1] <= read_stage[0];
      local_stage[0] <= slot_start_read & local_ok;
      local_stage[1] <= local_stage[0];
      local_stage[2] <= local_stage[1];
    end
  end

  // slot contents: forwarded, local or empty
  logic take_forward;
  logic take_local;
  logic kind_forward;
  logic kind_local;
  logic slot_kind_forward;
  logic slot_kind_local;

  assign take_forward = read_stage[1][0] & buf_rd0_hit & ~busy_recent;
  assign take_local = local_stage[2] & local_valid & ~busy_recent;
  assign kind_forward = slot_start_load ? take_forward : slot_kind_forward;
  assign kind_local = slot_start_load ? take_local : slot_kind_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_kind_forward <= 1'b0;
      slot_kind_local <= 1'b0;
    end else if (slot_start_load) begin
      slot_kind_forward <= take_forward;
      slot_kind_local <= take_local;
    end
  end

  always_comb begin
    if (take_forward) begin
      slice0_data = buf_rd0_header;
    end else if (take_local) begin
      slice0_data = local_msg[151:128];
    end else begin
      slice0_data = EMPTY_HEADER;
    end

    if (kind_forward && read_stage[1][1]) begin
      slice1_data = buf_rd1_data;
    end else if (kind_local) begin
      slice1_data = local_msg[127:64];
    end else begin
      slice1_data = '0;
    end

    if (slot_kind_forward && read_stage[1][2]) begin
      slice2_data = buf_rd2_data;
    end else if (slot_kind_local) begin
      slice2_data = local_msg[63:0];
    end else begin
      slice2_data = '0;
    end
  end

  // the local message leaves the queue once its last slice is taken and the slot can no longer be cut; a slot
  // still open then waits for the next valid word (pop_wait)
  logic pop_due;
  logic pop_wait;

  assign pop_due = slice2_load & slot_kind_local & ~slot_cut;
  assign local_pop = (pop_due & ~slot_open) | ((pop_due | pop_wait) & open_end & ~open_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_wait <= 1'b0;
    end else begin
      pop_wait <= ((pop_due & slot_open) | pop_wait) & ~open_end;
    end
  end

endmodule
