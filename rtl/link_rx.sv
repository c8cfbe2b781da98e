module link_rx
  import rp3mux_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_clear,
  input  logic [63:0]  in_data,
  input  logic [7:0]   in_k,
  input  logic         in_valid,
  input  logic [13:0]  frame_groups,
  output logic         hdr_valid,
  output logic [23:0]  hdr,
  output logic [38:0]  hdr_seq,
  output logic         hdr_in_frame,
  output logic         s1_valid,
  output logic [63:0]  s1_data,
  output logic [38:0]  s1_seq,
  output logic         s2_valid,
  output logic [63:0]  s2_data,
  output logic         s2_next,
  output logic [38:0]  s2_seq,
  output logic [151:0] msg,
  output logic         msg_in_frame,
  output logic         frame_start,
  output logic [38:0]  frame_seq,
  output logic         word_valid,
  output logic [2:0]   comma_lane,
  output logic         group_aligned,
  output logic         in_frame
);

  localparam int LANES = 8;
  localparam logic [5:0] LAST_WORD = 6'(GROUP_WORDS - 1);

  logic [63:0] word_data;
  logic [7:0]  word_k;
  logic [63:0] prev_data;

  logic [5:0]  word_index;
  logic [4:0]  lane_byte [LANES];
  logic [1:0]  align_misses;

  logic [7:0]  lane_k285;
  logic [7:0]  lane_k287;
  logic [7:0]  lane_comma;
  logic [7:0]  lane_above;
  logic [7:0]  hunt_lanes;
  logic [7:0]  found_lanes;
  logic [2:0]  found_lane;
  logic        found;

  logic        active;
  logic        group_start;
  logic        comma_ok;
  logic        loss;
  logic        detect;

  logic [7:0]  hdr_hit;
  logic [7:0]  s1_hit;
  logic [7:0]  s2_hit;
  logic        hdr_event;
  logic        s1_event;
  logic        s2_event;
  logic [2:0]  hdr_lane;
  logic [2:0]  slice_lane;

  logic [127:0] window;
  logic [23:0]  hdr_bytes;
  logic [63:0]  slice_bytes;
  logic [23:0]  hdr_next;
  logic [63:0]  slice_next;

  logic        tick;
  logic        mark;
  logic        frame_clear;
  logic        unit_in_frame;
  logic        group_in_frame;
  logic [38:0] seq_next;
  logic [38:0] frame_base;
  logic [23:0] msg_hdr;

  logic        word_clk;
  logic        hdr_clk;
  logic        s1_clk;
  logic        s2_clk;
  logic        base_clk;

  // input register; the word is clocked only with a valid flag, since nothing reads it without one
  logic in_clk;

  clock_gate u_in_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_k <= '0;
    end else begin
      word_data <= in_data;
      word_k <= in_k;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  // comma characters by lane
  for (genvar j = 0; j < LANES; j++) begin : gen_lane_decode
    assign lane_k285[j] = word_k[j] && (word_data[8*j +: 8] == K28_5);
    assign lane_k287[j] = word_k[j] && (word_data[8*j +: 8] == K28_7);
  end

  assign lane_comma = lane_k285 | lane_k287;
  assign lane_above = 8'hFE << comma_lane;

  // group alignment
  assign active = group_aligned && word_valid && !link_clear;
  assign group_start = active && (word_index == '0);
  assign comma_ok = lane_comma[comma_lane];
  assign loss = group_start && !comma_ok && (align_misses == 2'd2);

  // comma hunt, resumed behind the missing comma on a loss
  always_comb begin
    if (!group_aligned) begin
      hunt_lanes = 8'hFF;
    end else if (loss) begin
      hunt_lanes = lane_above;
    end else begin
      hunt_lanes = 8'h00;
    end
  end

  assign found_lanes = lane_comma & hunt_lanes;
  assign found = |found_lanes;
  assign detect = found && word_valid && !link_clear;

  always_comb begin
    found_lane = 3'd0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (found_lanes[j]) begin
        found_lane = 3'(j);
      end
    end
  end

  // byte position state, k of message byte per lane for the next word; clocked by a valid word or a clear,
  // which every detect and every active word needs, so that the gate's enable comes straight from registers
  logic align_clk;

  clock_gate u_align_gate (
    .clk     (clk),
    .en      (link_clear | word_valid),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_aligned <= 1'b0;
      comma_lane <= 3'd0;
      word_index <= '0;
      align_misses <= 2'd0;
      for (int j = 0; j < LANES; j++) begin
        lane_byte[j] <= '0;
      end
    end else if (link_clear) begin
      group_aligned <= 1'b0;
    end else if (detect) begin
      group_aligned <= 1'b1;
      comma_lane <= found_lane;
      word_index <= 6'd1;
      align_misses <= 2'd0;
      for (int j = 0; j < LANES; j++) begin
        lane_byte[j] <= 5'd7 + 5'(j) - 5'(found_lane);
      end
    end else if (loss) begin
      group_aligned <= 1'b0;
    end else if (active) begin
      word_index <= (word_index == LAST_WORD) ? '0 : word_index + 1'b1;
      if (group_start) begin
        align_misses <= comma_ok ? 2'd0 : align_misses + 1'b1;
      end
      for (int j = 0; j < LANES; j++) begin
        if (word_index == '0) begin
          lane_byte[j] <= 5'd7 + 5'(j) - 5'(comma_lane);
        end else if ((word_index == LAST_WORD) && (3'(j) >= comma_lane)) begin
          lane_byte[j] <= 5'(j) - 5'(comma_lane) - 5'd1;
        end else if (lane_byte[j] < 5'd11) begin
          lane_byte[j] <= lane_byte[j] + 5'd8;
        end else begin
          lane_byte[j] <= lane_byte[j] - 5'd11;
        end
      end
    end
  end

  // message events in this word
  for (genvar j = 0; j < LANES; j++) begin : gen_lane_event
    assign hdr_hit[j] = (lane_byte[j] == 5'd2);
    assign s1_hit[j] = (lane_byte[j] == 5'd10);
    assign s2_hit[j] = (lane_byte[j] == 5'd18);
  end

  // a loss word ends message 20 below the comma lane and drops the rest
  assign hdr_event = (active && !loss && |hdr_hit) || (detect && (found_lane <= 3'd4));
  assign s1_event = active && |s1_hit;
  assign s2_event = active && |s2_hit;
  assign s2_next = s2_event;

  always_comb begin
    hdr_lane = 3'd0;
    slice_lane = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      if (hdr_hit[j]) begin
        hdr_lane = 3'(j);
      end
      if (s1_hit[j] || s2_hit[j]) begin
        slice_lane = 3'(j);
      end
    end
    if (detect) begin
      hdr_lane = found_lane + 3'd3;
    end
  end

  // bytes from the last two words, ending in the event lane
  assign window = {word_data, prev_data};
  assign hdr_bytes = window[8*hdr_lane + 48 +: 24];
  assign slice_bytes = window[8*slice_lane + 8 +: 64];

  for (genvar b = 0; b < 3; b++) begin : gen_hdr_order
    assign hdr_next[8*b +: 8] = hdr_bytes[8*(2-b) +: 8];
  end

  for (genvar b = 0; b < 8; b++) begin : gen_slice_order
    assign slice_next[8*b +: 8] = slice_bytes[8*(7-b) +: 8];
  end

  // frame flywheel over groups
  assign tick = group_start || detect;
  assign mark = detect ? lane_k287[found_lane] : lane_k287[comma_lane];
  assign frame_clear = link_clear || loss;

  frame_flywheel #(
    .COUNT_W    (14),
    .MARK_FIRST (1'b0)
  ) u_flywheel (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wake          (link_clear | word_valid),
    .clear         (frame_clear),
    .tick          (tick),
    .mark          (mark),
    .period        (frame_groups),
    .boundary      (frame_start),
    .in_frame      (in_frame),
    .unit_in_frame (unit_in_frame)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_in_frame <= 1'b0;
    end else if (tick) begin
      group_in_frame <= unit_in_frame;
    end
  end

  // event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      hdr_valid <= hdr_event;
      s1_valid <= s1_event;
      s2_valid <= s2_event;
    end
  end

  // previous valid word
  clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_valid),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_data <= '0;
    end else begin
      prev_data <= word_data;
    end
  end

  // header and sequence number
  clock_gate u_hdr_gate (
    .clk     (clk),
    .en      (hdr_event),
    .test_en (scan_en),
    .gclk    (hdr_clk)
  );

  always_ff @(posedge hdr_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr <= '0;
      hdr_seq <= '0;
      hdr_in_frame <= 1'b0;
      seq_next <= '0;
    end else begin
      hdr <= hdr_next;
      hdr_seq <= seq_next;
      hdr_in_frame <= tick ? unit_in_frame : group_in_frame;
      seq_next <= seq_next + 1'b1;
    end
  end

  // slice 1, with the header kept for the whole message
  clock_gate u_s1_gate (
    .clk     (clk),
    .en      (s1_event),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_data <= '0;
      s1_seq <= '0;
      msg_hdr <= '0;
      msg_in_frame <= 1'b0;
    end else begin
      s1_data <= slice_next;
      s1_seq <= hdr_seq;
      msg_hdr <= hdr;
      msg_in_frame <= hdr_in_frame;
    end
  end

  // slice 2
  clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s2_event),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_data <= '0;
    end else begin
      s2_data <= slice_next;
    end
  end

  // a message completes before the next slice 1 is taken
  assign s2_seq = s1_seq;
  assign msg = {msg_hdr, s1_data, s2_data};

  // frame base
  clock_gate u_base_gate (
    .clk     (clk),
    .en      (frame_start),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= '0;
    end else begin
      frame_base <= seq_next;
    end
  end

  assign frame_seq = frame_start ? seq_next : frame_base;

endmodule
