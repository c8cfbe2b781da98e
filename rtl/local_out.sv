module local_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hit_valid,
  input  logic [151:0] hit_msg,
  output logic [151:0] loc_out_data,
  output logic         loc_out_valid,
  input  logic         loc_out_ready,
  output logic         drop
);

  logic         queue_full;
  logic         queue_empty;
  logic [151:0] queue_head;
  logic         load;
  logic         output_clk;

  msg_fifo #(
    .DEPTH (8),
    .WIDTH (152)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (hit_valid),
    .push_data (hit_msg),
    .full      (queue_full),
    .pop       (load),
    .head      (queue_head),
    .empty     (queue_empty)
  );

  assign drop = hit_valid & queue_full;

  // loc_out_ready enables the output register in the same cycle
  assign load = loc_out_ready | ~loc_out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_out_valid <= 1'b0;
    end else if (load) begin
      loc_out_valid <= ~queue_empty;
    end
  end

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (load & ~queue_empty),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_out_data <= '0;
    end else begin
      loc_out_data <= queue_head;
    end
  end

endmodule
