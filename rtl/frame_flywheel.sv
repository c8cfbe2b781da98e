module frame_flywheel #(
  parameter int COUNT_W = 21,
  parameter bit MARK_FIRST = 1'b1,
  // 1: the registers are clocked only in the cycles that wake marks, a set of cycles that holds every tick and
  // every clear and comes straight from registers
  parameter bit GATED = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               wake,
  input  logic               clear,
  input  logic               tick,
  input  logic               mark,
  input  logic [COUNT_W-1:0] period,
  output logic               boundary,
  output logic               in_frame,
  output logic               unit_in_frame
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;

  logic [1:0]         state;
  logic [1:0]         misses;
  logic [COUNT_W-1:0] remaining;

  logic searching;
  logic checking;
  logic locked;
  logic expected;
  logic lost;
  logic framed;

  // a clear in the cycle of a tick leaves that unit to the search
  assign searching = clear || (state == SEARCH);
  assign checking = !clear && (state == CHECK);
  assign locked = !clear && (state == LOCKED);
  assign expected = (remaining == '0);
  assign lost = locked && expected && !mark && (misses == 2'd2);

  // the expected unit confirms or keeps the frame
  assign framed = expected && ((checking && mark) || (locked && !lost));

  assign in_frame = (state == LOCKED);

  // flywheel registers, clocked in the cycles that wake marks
  logic unit_clk;

  if (GATED) begin : gen_gate
    clock_gate u_unit_gate (
      .clk     (clk),
      .en      (wake),
      .test_en (scan_en),
      .gclk    (unit_clk)
    );
  end else begin : gen_free
    assign unit_clk = clk;
  end

  if (MARK_FIRST) begin : gen_mark_first
    assign boundary = tick && framed;
    assign unit_in_frame = (locked && !lost) || (checking && expected && mark);
  end else begin : gen_mark_last
    logic pending;

    // the frame starts with the unit after the marked one
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (tick) begin
        pending <= framed;
      end else if (clear) begin
        pending <= 1'b0;
      end
    end

    assign boundary = tick && pending && !clear;
    assign unit_in_frame = locked && !lost;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      misses <= 2'd0;
      remaining <= '0;
    end else if (tick) begin
      if (searching) begin
        misses <= 2'd0;
        remaining <= period - 1'b1;
        state <= mark ? CHECK : SEARCH;
      end else if (expected) begin
        remaining <= period - 1'b1;
        if (checking) begin
          state <= mark ? LOCKED : SEARCH;
        end else if (mark) begin
          misses <= 2'd0;
        end else if (lost) begin
          misses <= 2'd0;
          state <= SEARCH;
        end else begin
          misses <= misses + 1'b1;
        end
      end else if (checking && mark) begin
        remaining <= period - 1'b1;
      end else begin
        remaining <= remaining - 1'b1;
      end
    end else if (clear) begin
      state <= SEARCH;
      misses <= 2'd0;
    end
  end

endmodule
