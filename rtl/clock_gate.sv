module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable;
  logic enable_latched;

  assign enable = en | test_en;

  // transparent while clk is low
  sg13g2_dllrq_1 u_latch (
    .D       (enable),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (enable_latched)
  );

  sg13g2_and2_1 u_and (
    .A (clk),
    .B (enable_latched),
    .X (gclk)
  );

endmodule
