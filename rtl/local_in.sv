module local_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [151:0] loc_in_data,
  input  logic         loc_in_valid,
  output logic         loc_in_ready,
  input  logic [12:0]  steer_addr,
  input  logic [12:0]  steer_mask,
  input  logic         resp_valid,
  input  logic [151:0] resp_msg,
  output logic         resp_ready,
  output logic         dl_valid,
  output logic [151:0] dl_msg,
  input  logic         dl_pop,
  output logic         ul_valid,
  output logic [151:0] ul_msg,
  input  logic         ul_pop
);

  logic         accept;
  logic         write_ptr;
  logic         read_ptr;
  logic [1:0]   count;
  logic [151:0] skid [2];
  logic [151:0] head;
  logic         head_valid;
  logic         head_to_dl;
  logic         leave;
  logic         dl_full;
  logic         dl_empty;
  logic         dl_push;
  logic         ul_full;
  logic         ul_empty;
  logic         ul_push;
  logic [151:0] ul_push_data;

  assign accept = loc_in_valid & loc_in_ready;

  // skid register at the pins
  for (genvar i = 0; i < 2; i++) begin : gen_skid
    logic         entry_clk;
    logic [151:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .en      (accept && (write_ptr == 1'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= loc_in_data;
      end
    end

    assign skid[i] = data;
  end

  assign head = skid[read_ptr];
  assign head_valid = (count != 2'd0);

  // steering
  assign head_to_dl = ~|((head[151:139] ^ steer_addr) & steer_mask);

  // a read response goes ahead of the skid register
  assign resp_ready = ~ul_full;
  assign dl_push = head_valid & head_to_dl & ~dl_full;
  assign ul_push = ~ul_full & (resp_valid | (head_valid & ~head_to_dl));
  assign ul_push_data = resp_valid ? resp_msg : head;
  assign leave = head_to_dl ? dl_push : (head_valid & ~ul_full & ~resp_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
      loc_in_ready <= 1'b0;
    end else begin
      if (accept) begin
        write_ptr <= ~write_ptr;
      end
      if (leave) begin
        read_ptr <= ~read_ptr;
      end
      if (accept & ~leave) begin
        count <= count + 2'd1;
      end else if (leave & ~accept) begin
        count <= count - 2'd1;
      end
      loc_in_ready <= ~((count == 2'd2) & ~leave) & ~((count == 2'd1) & accept & ~leave);
    end
  end

  // local queues
  msg_fifo #(
    .DEPTH (4),
    .WIDTH (152)
  ) u_dl_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (dl_push),
    .push_data (head),
    .full      (dl_full),
    .pop       (dl_pop),
    .head      (dl_msg),
    .empty     (dl_empty)
  );

  msg_fifo #(
    .DEPTH (4),
    .WIDTH (152)
  ) u_ul_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ul_push),
    .push_data (ul_push_data),
    .full      (ul_full),
    .pop       (ul_pop),
    .head      (ul_msg),
    .empty     (ul_empty)
  );

  assign dl_valid = ~dl_empty;
  assign ul_valid = ~ul_empty;

endmodule
