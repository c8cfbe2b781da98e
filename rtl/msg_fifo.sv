module msg_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 152
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               write;
  logic               read;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [DEPTH-1:0]   entry_clk;
  logic [WIDTH-1:0]   entry [DEPTH];

  // a push into a full queue is ignored
  assign write = push & ~full;
  assign read = pop & ~empty;

  assign empty = (count == '0);
  assign full = (count == COUNT_W'(DEPTH));
  assign head = entry[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (write & ~read) begin
        count <= count + 1'b1;
      end else if (read & ~write) begin
        count <= count - 1'b1;
      end
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (write && (write_ptr == PTR_W'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entry[i] = data;
  end

endmodule
