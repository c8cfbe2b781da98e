// one clock phase a step
module mutant27_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule

// the clock gate's cells by their function
module sg13g2_dllrq_1 (
  input      D,
  input      GATE_N,
  input      RESET_B,
  output reg Q
);

  always @*
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;

endmodule

module sg13g2_and2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule

// buffer macros with read data free in every step, which the pair takes equal in both copies
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  assign A_DOUT = $anyseq;

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  assign A_DOUT = $anyseq;

endmodule

// the pair's checks, since its source is read along with the RTL, whose assertions are left out
module mutant27_assert (
  input ok
);

  always @*
    assert (ok);

endmodule

module mutant27_assume (
  input ok
);

  always @*
    assume (ok);

endmodule

module mutant27_cover (
  input ok
);

  always @*
    cover (ok);

endmodule
