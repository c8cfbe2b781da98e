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

  wire [63:0] core_dout;
  reg         stuck_read = 1'b0;
  string      path;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_DLY       (A_DLY),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    path = $sformatf("%m");
    mem_fault::memories++;
  end

  // the port that the core takes
  wire        port_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        port_read = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;
  wire        port_write = A_BIST_EN ? A_BIST_MEN & A_BIST_WEN : A_MEN & A_WEN;
  wire [8:0]  port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] port_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] port_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // stuck bit, on the data of every read of its word
  wire [63:0] stuck_mask = 64'd1 << mem_fault::data_bit;

  always @(posedge port_clk)
    if (port_read)
      stuck_read <= mem_fault::stuck_at(path, int'(port_addr));

  assign A_DOUT = !(mem_fault::enabled && stuck_read) ? core_dout :
                  mem_fault::value ? core_dout | stuck_mask : core_dout & ~stuck_mask;

  // coupling, written into the core's own array
  always @(posedge port_clk)
    if (port_write && mem_fault::aggressor_at(path, int'(port_addr)) && port_bm[mem_fault::data_bit] &&
        port_din[mem_fault::data_bit] != mem_fault::value &&
        u_core.memory[port_addr][mem_fault::data_bit] == mem_fault::value)
      u_core.memory[mem_fault::word][mem_fault::data_bit] <= mem_fault::value;

endmodule
