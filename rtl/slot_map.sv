module slot_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  input  logic        bist_busy,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic        bist_check,
  input  logic        bist_expect_one,
  input  logic        bist_clear,
  output logic        bist_fail,
  input  logic        read_zero
);

  logic        cfg_access;
  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [8:0]  pin_addr;
  logic [31:0] pin_din;
  logic        din_clk;
  logic        read_pipe [2];

  // scheduler first, configuration in the next free cycle, ignored during the self-test
  assign cfg_ack = cfg_req & (bist_busy | ~rd_en);
  assign cfg_access = cfg_ack & ~bist_busy;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_addr <= '0;
    end else begin
      pin_men <= rd_en | cfg_access;
      pin_wen <= cfg_access & cfg_we;
      pin_ren <= rd_en | (cfg_access & ~cfg_we);
      pin_addr <= rd_en ? rd_addr : cfg_addr;
    end
  end

  clock_gate u_din_gate (
    .clk     (clk),
    .en      (cfg_access & cfg_we),
    .test_en (scan_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_din <= '0;
    end else begin
      pin_din <= cfg_wdata;
    end
  end

  sram_512x32 u_ram (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .men             (pin_men),
    .wen             (pin_wen),
    .ren             (pin_ren),
    .addr            (pin_addr),
    .din             (pin_din),
    .rdata           (rd_data),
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
    .bist_fail       (bist_fail)
  );

  // configuration read data three cycles after the acknowledge, zero where the self-test held the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe[0] <= 1'b0;
      read_pipe[1] <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      read_pipe[0] <= cfg_ack & ~cfg_we;
      read_pipe[1] <= read_pipe[0];
      cfg_rvalid <= read_pipe[1];
    end
  end

  assign cfg_rdata = read_zero ? '0 : rd_data;

endmodule
