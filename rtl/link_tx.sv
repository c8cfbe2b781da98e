module link_tx
  import rp3mux_pkg::*;
#(
  // 1: a new comma lane is taken up at a frame start event only (downlink); 0: at every frame start
  parameter bit LANE_ON_EVENT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [20:0] delay,
  input  logic        out_rate,
  input  logic [13:0] frame_groups,
  input  logic        replay,
  input  logic [2:0]  lane,
  input  logic        sync,
  input  logic        rx_frame_start,
  input  logic        rx_word_valid,
  output logic        slot_start_map,
  output logic        frame_start_map,
  output logic        frame_start_base,
  output logic        slot_start_read,
  output logic        slice1_read,
  output logic        slice2_read,
  output logic        slice2_soon,
  output logic        slot_start_load,
  output logic        slice1_load,
  output logic        slice2_load,
  output logic        slot_cut,
  output logic        slot_open,
  output logic        open_end,
  output logic        open_cut,
  input  logic [23:0] slice0_data,
  input  logic [63:0] slice1_data,
  input  logic [63:0] slice2_data,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_k,
  output logic        tx_valid
);

  // stages in cycles before the output register: slice registers load, buffer read issued, base taken,
  // map read issued, and the position generator itself
  localparam int STAGE_LOAD = 3;
  localparam int STAGE_READ = STAGE_LOAD + 3;
  localparam int STAGE_BASE = STAGE_READ + 1;
  localparam int STAGE_MAP = STAGE_READ + 3;
  localparam int AHEAD = STAGE_MAP + 1;
  localparam int MESSAGE_BYTES = 19;
  localparam logic [4:0] CODE_IDLE = 5'd30;
  localparam logic [4:0] CODE_K = 5'd31;
  localparam logic [5:0] LAST_WORD = 6'(GROUP_WORDS - 1);
  localparam logic [15:0] PATTERN_FAST = 16'h6D6D;
  localparam logic [15:0] PATTERN_SLOW = 16'h1249;

  // lane code: message byte 0 to 18, the K character or idle; below the comma of a group's first word the lanes end
  // the message before in the comma lane of the word before (tail), which differs after a lane change, and lanes
  // past its end are idle
  function automatic logic [4:0] lane_code(input logic [4:0] first, input logic word0,
                                           input logic [2:0] comma, input logic [2:0] tail, input logic [2:0] l);
    logic [5:0] sum;
    sum = 6'(first) + 6'(l);
    if (word0 && (l == comma)) begin
      return CODE_K;
    end else if (word0 && (l < comma) && (l < tail)) begin
      return 5'(6'(MESSAGE_BYTES) + 6'(l) - 6'(tail));
    end else if (word0 && (l < comma)) begin
      return CODE_IDLE;
    end else if (sum >= 6'(MESSAGE_BYTES)) begin
      return 5'(sum - 6'(MESSAGE_BYTES));
    end else begin
      return 5'(sum);
    end
  endfunction

  // frame start event: sync comes one cycle after the event was at the pin, and the generator sees the
  // K word AHEAD cycles before it leaves
  logic        start_pending;
  logic [20:0] start_count;
  logic        start_count_zero;
  logic [20:0] start_wait;
  logic        start_now;

  assign start_wait = (delay > 21'(AHEAD + 2)) ? delay - 21'(AHEAD + 2) : '0;
  assign start_now = start_pending & start_count_zero;

  // a sync while one is pending is ignored: with a delay above the frame length the free-running
  // frames land on the later events anyway; the count is clocked on a sync or while one is pending
  logic start_clk;

  clock_gate u_start_gate (
    .clk     (clk),
    .en      (sync | start_pending),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_count <= '0;
      start_count_zero <= 1'b0;
    end else if (sync && (!start_pending || start_now)) begin
      start_pending <= 1'b1;
      start_count <= start_wait;
      start_count_zero <= (start_wait == '0);
    end else if (start_now) begin
      start_pending <= 1'b0;
    end else if (start_pending) begin
      start_count <= start_count - 21'd1;
      start_count_zero <= (start_count == 21'd1);
    end
  end

  // comma lane: a new one is taken up only with the first word of a frame
  logic [2:0] lane_ahead;
  logic       lane_take;

  // valid pattern of the source receiver, first 16 cycles of its frame
  logic [15:0] recorded_pattern;
  logic [4:0]  record_index;
  logic        recorded;
  logic [15:0] pattern;
  logic        record_clk;

  // clocked through the first 16 cycles of each source frame, and with each valid word of the source receiver,
  // which every frame start comes with, so that the gate's enable comes straight from registers
  clock_gate u_record_gate (
    .clk     (clk),
    .en      (rx_word_valid | ~record_index[4]),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded_pattern <= '0;
      record_index <= 5'd16;
      recorded <= 1'b0;
    end else if (rx_frame_start) begin
      recorded_pattern[0] <= rx_word_valid;
      record_index <= 5'd1;
      recorded <= 1'b1;
    end else if (!record_index[4]) begin
      recorded_pattern[record_index[3:0]] <= rx_word_valid;
      record_index <= record_index + 5'd1;
    end
  end

  assign pattern = (replay && recorded) ? recorded_pattern : (out_rate ? PATTERN_SLOW : PATTERN_FAST);

  // position generator, AHEAD cycles early
  logic [3:0]  phase;
  logic [5:0]  word_next;
  logic [13:0] group_next;
  logic [4:0]  first_next;
  logic [3:0]  phase_now;
  logic [2:0]  lane_now;
  logic        valid_now;
  logic [5:0]  word_now;
  logic [13:0] group_now;
  logic        word0_now;
  logic [4:0]  first_now;
  logic        last_now;
  logic        frame_first_now;
  logic        byte0_now;
  logic        byte3_now;
  logic        byte11_now;
  logic [2:0]  lane_before;

  assign phase_now = start_now ? 4'd0 : phase;
  assign lane_take = start_now | (~LANE_ON_EVENT & (word_next == 6'd0) & (group_next == 14'd0));
  assign lane_now = lane_take ? lane : lane_ahead;
  assign valid_now = start_now | pattern[phase_now];
  assign word_now = start_now ? 6'd0 : word_next;
  assign group_now = start_now ? 14'd0 : group_next;
  assign word0_now = (word_now == 6'd0);
  assign first_now = word0_now ? 5'd18 - 5'(lane_now) : first_next;
  assign last_now = (group_now == frame_groups - 14'd1);
  assign frame_first_now = valid_now & word0_now & (group_now == 14'd0);

  // slot events from the lane 0 byte: in the first word of a group the K character takes the comma lane,
  // so byte 0 follows it unless the comma is in lane 7, byte 3 follows it for a comma in lanes 0 to 3,
  // and byte 11 never falls in that word
  assign byte0_now = valid_now & (word0_now ? (lane_now != 3'd7) : ((first_now == 5'd0) | (first_now >= 5'd12)));
  assign byte3_now = valid_now & (word0_now ? (lane_now <= 3'd3) : ((first_now <= 5'd3) | (first_now >= 5'd15)));
  assign byte11_now = valid_now & ~word0_now & (first_now >= 5'd4) & (first_now <= 5'd11);

  // comma lane, clocked when one is taken up
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk     (clk),
    .en      (lane_take),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ahead <= '0;
    end else if (lane_take) begin
      lane_ahead <= lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      word_next <= '0;
      group_next <= '0;
      first_next <= '0;
      lane_before <= '0;
    end else begin
      phase <= frame_first_now ? 4'd1 : phase_now + 4'd1;
      if (valid_now) begin
        lane_before <= lane_now;
        word_next <= (word_now == LAST_WORD) ? 6'd0 : word_now + 6'd1;
        group_next <= (word_now != LAST_WORD) ? group_now : (last_now ? 14'd0 : group_now + 14'd1);
        first_next <= (first_now >= 5'd11) ? first_now - 5'd11 : first_now + 5'd8;
      end else begin
        word_next <= word_now;
        group_next <= group_now;
      end
    end
  end

  // word state carried from the generator to the gearbox select; the one-bit stages are packed vectors, so that
  // a stage goes by its own index in every tool (the RTL comparison pairs registers by these names)
  logic [AHEAD-1:STAGE_LOAD] stage_valid;
  logic [AHEAD-1:STAGE_LOAD] stage_word0;
  logic [AHEAD-1:STAGE_LOAD] stage_last;
  logic [4:0]                stage_first [STAGE_LOAD:AHEAD-1];
  logic [AHEAD-1:STAGE_LOAD] stage_byte0;
  logic [AHEAD-1:STAGE_LOAD] stage_byte3;
  logic [AHEAD-1:STAGE_LOAD] stage_byte11;
  logic [AHEAD-1:STAGE_BASE] stage_frame;
  logic [2:0]                stage_lane [STAGE_LOAD:AHEAD-1];
  logic [2:0]                stage_tail [STAGE_LOAD:AHEAD-1];
  logic [AHEAD-1:STAGE_LOAD]   stage_open;
  logic [AHEAD-2:STAGE_LOAD]   stage_cut;

  // A slot whose byte 11 word is open is cut by the next valid word if that word starts a group in the middle of
  // one (frame start event) or takes a comma lane below the tail. With up to 5 idle cycles between valid words the
  // decision reaches the open word before the load stage. A replayed pattern can leave up to 15, so a slot still
  // open at its load stays open (open_wait) until the next valid word decides it.
  logic cut_now;
  logic open_wait;
  logic open_late;

  assign cut_now = valid_now & word0_now & ((word_next != 6'd0) | (lane_now < lane_before));
  assign open_late = stage_open[STAGE_LOAD] | open_wait;
  assign open_end = open_late & valid_now;
  assign open_cut = open_late & cut_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_wait <= 1'b0;
    end else begin
      open_wait <= open_late & ~valid_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = STAGE_LOAD; i < AHEAD; i++) begin
        stage_valid[i] <= 1'b0;
        stage_word0[i] <= 1'b0;
        stage_last[i] <= 1'b0;
        stage_first[i] <= '0;
        stage_byte0[i] <= 1'b0;
        stage_byte3[i] <= 1'b0;
        stage_byte11[i] <= 1'b0;
        stage_lane[i] <= '0;
        stage_tail[i] <= '0;
      end
      for (int i = STAGE_LOAD; i < AHEAD; i++) begin
        stage_open[i] <= 1'b0;
      end
      for (int i = STAGE_LOAD; i < AHEAD - 1; i++) begin
        stage_cut[i] <= 1'b0;
      end
      for (int i = STAGE_BASE; i < AHEAD; i++) begin
        stage_frame[i] <= 1'b0;
      end
    end else begin
      stage_valid[AHEAD-1] <= valid_now;
      stage_word0[AHEAD-1] <= word0_now;
      stage_last[AHEAD-1] <= last_now;
      stage_first[AHEAD-1] <= first_now;
      stage_byte0[AHEAD-1] <= byte0_now;
      stage_byte3[AHEAD-1] <= byte3_now;
      stage_byte11[AHEAD-1] <= byte11_now;
      stage_frame[AHEAD-1] <= frame_first_now;
      stage_lane[AHEAD-1] <= lane_now;
      stage_tail[AHEAD-1] <= lane_before;
      stage_open[AHEAD-1] <= byte11_now & (first_now != 5'd11);
      stage_cut[AHEAD-2] <= stage_open[AHEAD-1] & cut_now;
      for (int i = STAGE_LOAD; i < AHEAD - 1; i++) begin
        stage_valid[i] <= stage_valid[i+1];
        stage_word0[i] <= stage_word0[i+1];
        stage_last[i] <= stage_last[i+1];
        stage_first[i] <= stage_first[i+1];
        stage_byte0[i] <= stage_byte0[i+1];
        stage_byte3[i] <= stage_byte3[i+1];
        stage_byte11[i] <= stage_byte11[i+1];
        stage_lane[i] <= stage_lane[i+1];
        stage_tail[i] <= stage_tail[i+1];
      end
      for (int i = STAGE_LOAD; i < AHEAD - 1; i++) begin
        stage_open[i] <= stage_open[i+1] & ~valid_now;
      end
      for (int i = STAGE_LOAD; i < AHEAD - 2; i++) begin
        stage_cut[i] <= stage_cut[i+1] | (stage_open[i+1] & cut_now);
      end
      for (int i = STAGE_BASE; i < AHEAD - 1; i++) begin
        stage_frame[i] <= stage_frame[i+1];
      end
    end
  end

  // events to the scheduler
  assign slot_start_map = stage_byte0[STAGE_MAP];
  assign frame_start_map = stage_frame[STAGE_MAP];
  assign frame_start_base = stage_frame[STAGE_BASE];
  assign slot_start_read = stage_byte0[STAGE_READ];
  assign slice1_read = stage_byte3[STAGE_READ];
  assign slice2_read = stage_byte11[STAGE_READ];
  // slice 2 read due within four cycles
  assign slice2_soon = |stage_byte11[AHEAD-1:STAGE_READ];
  assign slot_start_load = stage_byte0[STAGE_LOAD];
  assign slice1_load = stage_byte3[STAGE_LOAD];
  assign slice2_load = stage_byte11[STAGE_LOAD];
  assign slot_cut = stage_cut[STAGE_LOAD];
  assign slot_open = stage_open[STAGE_LOAD];

  // slice registers, each held until the same slice of the next slot
  logic        slice0_clk;
  logic        slice1_clk;
  logic        slice2_clk;
  logic [23:0] slice0;
  logic [63:0] slice1;
  logic [63:0] slice2;

  clock_gate u_slice0_gate (
    .clk     (clk),
    .en      (slot_start_load),
    .test_en (scan_en),
    .gclk    (slice0_clk)
  );

  clock_gate u_slice1_gate (
    .clk     (clk),
    .en      (slice1_load),
    .test_en (scan_en),
    .gclk    (slice1_clk)
  );

  clock_gate u_slice2_gate (
    .clk     (clk),
    .en      (slice2_load),
    .test_en (scan_en),
    .gclk    (slice2_clk)
  );

  always_ff @(posedge slice0_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice0 <= '0;
    end else begin
      slice0 <= slice0_data;
    end
  end

  always_ff @(posedge slice1_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice1 <= '0;
    end else begin
      slice1 <= slice1_data;
    end
  end

  always_ff @(posedge slice2_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice2 <= '0;
    end else begin
      slice2 <= slice2_data;
    end
  end

  // lane selects, packed for the same reason as the stages
  logic [7:0][4:0] lane_select;
  logic            select_valid;
  logic            select_last;


  // the selects and the gearbox word are clocked in valid words only, and the output register zeroes the
  // others, as the idle select did
  logic select_clk;
  logic gear_clk;

  clock_gate u_select_gate (
    .clk     (clk),
    .en      (stage_valid[STAGE_LOAD]),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  clock_gate u_gear_gate (
    .clk     (clk),
    .en      (select_valid),
    .test_en (scan_en),
    .gclk    (gear_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 8; l++) begin
        lane_select[l] <= CODE_IDLE;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        lane_select[l] <= lane_code(stage_first[STAGE_LOAD], stage_word0[STAGE_LOAD], stage_lane[STAGE_LOAD],
                                   stage_tail[STAGE_LOAD], 3'(l));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= stage_valid[STAGE_LOAD];
      select_last <= stage_last[STAGE_LOAD];
    end
  end

  // gearbox: every lane picks one of the message bytes, the K character or zero
  logic [7:0]  lane_byte [32];
  logic [63:0] gear_data;
  logic [7:0]  gear_k;
  logic        gear_valid;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      lane_byte[k] = 8'h00;
    end
    for (int k = 0; k < 3; k++) begin
      lane_byte[k] = slice0[23 - 8*k -: 8];
    end
    for (int k = 0; k < 8; k++) begin
      lane_byte[3 + k] = slice1[63 - 8*k -: 8];
      lane_byte[11 + k] = slice2[63 - 8*k -: 8];
    end
    lane_byte[CODE_K] = select_last ? K28_7 : K28_5;
  end

  always_ff @(posedge gear_clk or negedge rst_n) begin
    if (!rst_n) begin
      gear_data <= '0;
      gear_k <= '0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        gear_data[8*l +: 8] <= lane_byte[lane_select[l]];
        gear_k[l] <= (lane_select[l] == CODE_K);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gear_valid <= 1'b0;
      tx_data <= '0;
      tx_k <= '0;
      tx_valid <= 1'b0;
    end else begin
      gear_valid <= select_valid;
      tx_data <= gear_valid ? gear_data : '0;
      tx_k <= gear_valid ? gear_k : '0;
      tx_valid <= gear_valid;
    end
  end

endmodule
