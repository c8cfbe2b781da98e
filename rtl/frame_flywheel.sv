module frame_flywheel #(
  parameter int COUNT_W = 21
) (
  input  logic               clk,
  input  logic               rst_n,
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
  logic               first;

  logic searching;
  logic checking;
  logic locked;
  logic expected;
  logic lost;

  // a clear in the cycle of a tick leaves that unit to the search
  assign searching = clear || (state == SEARCH);
  assign checking = !clear && (state == CHECK);
  assign locked = !clear && (state == LOCKED);
  assign expected = (remaining == '0);
  assign lost = locked && expected && !mark && (misses == 2'd2);

  assign boundary = tick && locked && first;
  assign unit_in_frame = locked && !lost;
  assign in_frame = (state == LOCKED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      misses <= 2'd0;
      remaining <= '0;
      first <= 1'b0;
    end else if (tick) begin
      if (searching) begin
        misses <= 2'd0;
        remaining <= period - 1'b1;
        first <= mark;
        state <= mark ? CHECK : SEARCH;
      end else if (expected) begin
        remaining <= period - 1'b1;
        first <= 1'b1;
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
      end else begin
        first <= 1'b0;
        if (checking && mark) begin
          remaining <= period - 1'b1;
          first <= 1'b1;
        end else begin
          remaining <= remaining - 1'b1;
        end
      end
    end else if (clear) begin
      state <= SEARCH;
      misses <= 2'd0;
      first <= 1'b0;
    end
  end

endmodule
