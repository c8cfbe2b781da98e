module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic [7:0]  fail,
  output logic        busy,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic        bist_check,
  output logic        bist_expect_one,
  output logic        bist_clear,
  input  logic [7:0]  macro_fail,
  output logic        bist_end
);

  typedef enum logic [2:0] {
    IDLE,
    OFF_IN,
    ENABLE_IN,
    MARCH,
    ENABLE_OUT,
    OFF_OUT,
    FINISH
  } phase_t;

  phase_t phase;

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
  logic [8:0] address;
  logic       step;
  logic       descending;
  logic       two_step;
  logic       element_end;
  logic       march_last;
  logic [2:0] next_element;
  logic [8:0] next_address;
  logic       next_step;
  logic       data_one;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_step = (element != 3'd0) & (element != 3'd5);
  assign element_end = descending ? (address == 9'd0) : (address == 9'd511);
  assign march_last = (element == 3'd5) & element_end;

  always_comb begin
    next_element = element;
    next_address = address;
    next_step = 1'b0;
    if (two_step & ~step) begin
      next_step = 1'b1;
    end else if (element_end) begin
      next_element = element + 3'd1;
      next_address = ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
    end else if (descending) begin
      next_address = address - 9'd1;
    end else begin
      next_address = address + 9'd1;
    end
  end

  // one background value for every data bit
  assign bist_din = {64{data_one}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= '0;
      address <= '0;
      step <= 1'b0;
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
            phase <= OFF_IN;
            busy <= 1'b1;
            bist_clear <= 1'b1;
            done <= 1'b0;
          end
        end
        OFF_IN: begin
          phase <= ENABLE_IN;
          bist_en <= 1'b1;
        end
        ENABLE_IN: begin
          phase <= MARCH;
          element <= 3'd0;
          address <= 9'd0;
          step <= 1'b0;
          bist_men <= 1'b1;
          bist_wen <= 1'b1;
          bist_ren <= 1'b0;
          bist_addr <= 9'd0;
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

endmodule
