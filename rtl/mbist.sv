module mbist
  import rp3mux_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic [7:0]  fail,
  output logic        hold,
  output logic        busy,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [ENTRY_W-1:0] bist_addr,
  output logic [63:0] bist_din,
  output logic        bist_check,
  output logic        bist_expect_one,
  output logic        bist_clear,
  output logic        map_access,
  output logic        map_compare,
  input  logic [7:0]  macro_fail,
  output logic        bist_end
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    OFF_IN,
    ENABLE_IN,
    MARCH,
    ENABLE_OUT,
    OFF_OUT,
    FINISH
  } phase_t;

  phase_t phase;

  // slots already decided finish their reads during the lead, before the memories are taken
  logic [2:0] lead_count;

  // start pin register and edge
  logic start_pin;
  logic start_prev;
  logic start_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pin <= 1'b0;
      start_prev <= 1'b0;
    end else begin
      start_pin <= start;
      start_prev <= start_pin;
    end
  end

  assign start_edge = start_pin & ~start_prev;

  // march c- sequencer: the element, address and step of the operation at the pins
  logic [2:0] element;
  logic [ENTRY_W-1:0] address;
  logic       step;
  logic       descending;
  logic       two_step;
  logic       element_end;
  logic       march_last;
  logic [2:0] next_element;
  logic [ENTRY_W-1:0] next_address;
  logic       next_step;
  logic       data_one;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_step = (element != 3'd0) & (element != 3'd5);
  assign element_end = descending ? (address == '0) : (address == '1);
  assign march_last = (element == 3'd5) & element_end;

  always_comb begin
    next_element = element;
    next_address = address;
    next_step = 1'b0;
    if (two_step & ~step) begin
      next_step = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_address = ((element == 3'd2) | (element == 3'd3)) ? '1 : '0;
    end else if (descending) begin
      next_address = address - 1'b1;
    end else begin
      next_address = address + 1'b1;
    end
  end

  // one background value for every data bit
  assign bist_din = {64{data_one}};

  // sequencer, clocked while the test runs, starts or ends a pulse
  logic sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk     (clk),
    .en      ((phase != IDLE) | start_edge | bist_clear | bist_end),
    .test_en (scan_en),
    .gclk    (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= '0;
      address <= '0;
      step <= 1'b0;
      hold <= 1'b0;
      lead_count <= '0;
      busy <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_one <= 1'b0;
      bist_clear <= 1'b0;
      bist_end <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      bist_clear <= 1'b0;
      bist_end <= 1'b0;
      case (phase)
        IDLE: begin
          if (start_edge) begin
            phase <= LEAD;
            hold <= 1'b1;
            lead_count <= '0;
            bist_clear <= 1'b1;
            done <= 1'b0;
          end
        end
        LEAD: begin
          lead_count <= lead_count + 3'd1;
          if (lead_count == 3'd7) begin
            phase <= OFF_IN;
            busy <= 1'b1;
          end
        end
        OFF_IN: begin
          phase <= ENABLE_IN;
          bist_en <= 1'b1;
        end
        ENABLE_IN: begin
          phase <= MARCH;
          element <= 3'd0;
          address <= '0;
          step <= 1'b0;
          bist_men <= 1'b1;
          bist_wen <= 1'b1;
          bist_ren <= 1'b0;
          bist_addr <= '0;
          data_one <= 1'b0;
        end
        MARCH: begin
          if (march_last) begin
            phase <= ENABLE_OUT;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            element <= next_element;
            address <= next_address;
            step <= next_step;
            bist_wen <= (next_element == 3'd0) | ((next_element != 3'd5) & next_step);
            bist_ren <= (next_element == 3'd5) | ((next_element != 3'd0) & ~next_step);
            bist_addr <= next_address;
            data_one <= next_element[0];
          end
        end
        ENABLE_OUT: begin
          phase <= OFF_OUT;
          bist_en <= 1'b0;
          bist_end <= 1'b1;
        end
        OFF_OUT: begin
          phase <= FINISH;
          busy <= 1'b0;
          hold <= 1'b0;
        end
        default: begin
          phase <= IDLE;
          done <= 1'b1;
          fail <= macro_fail;
        end
      endcase
    end
  end

  // compare two cycles after each read
  logic check_stage;
  logic expect_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage <= 1'b0;
      expect_stage <= 1'b0;
      bist_check <= 1'b0;
      bist_expect_one <= 1'b0;
    end else begin
      check_stage <= bist_ren;
      expect_stage <= ~element[0];
      bist_check <= check_stage;
      bist_expect_one <= expect_stage;
    end
  end

  // the maps hold 512 words, so with deeper buffers they take an access and its compare only below address 512;
  // above it they would see words 0 to 511 again and fail on good parts
  if (ENTRY_W > 9) begin : gen_map_window
    logic [1:0] low_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_stage <= '0;
      end else begin
        low_stage <= {low_stage[0], ~|bist_addr[ENTRY_W-1:9]};
      end
    end

    assign map_access = ~|bist_addr[ENTRY_W-1:9];
    assign map_compare = low_stage[1];
  end else begin : gen_map_whole
    assign map_access = 1'b1;
    assign map_compare = 1'b1;
  end

endmodule
