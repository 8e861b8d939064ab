module kpt_bist_engine #(
  parameter int DEPTH = 64,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          run,
  output logic          done,
  output logic          fail,
  output logic [AW-1:0] fail_addr,
  output logic          bist_en,
  output logic          bist_men,
  output logic          bist_wen,
  output logic          bist_ren,
  output logic [AW-1:0] bist_addr,
  output logic [63:0]   bist_din,
  output logic [63:0]   bist_bm,
  input  logic [63:0]   rdata
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    ENTER,
    MARCH,
    LEAVE,
    FINISH,
    DONE
  } state_t;

  localparam logic [AW-1:0] LAST = AW'(DEPTH - 1);

  state_t        state;
  logic [1:0]    wait_count;
  logic          run_prev;
  logic [2:0]    element;
  logic          second;
  logic [AW-1:0] address;
  logic          pattern;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic          op_read;
  logic          op_data;
  logic          descending;
  logic          element_end;
  logic          address_end;

  always_comb begin
    descending = (element == 3'd3) | (element == 3'd4);
    op_read = (element == 3'd5) | ((element != 3'd0) & ~second);
    case (element)
      3'd1, 3'd3: op_data = second;
      3'd2, 3'd4: op_data = ~second;
      default: op_data = 1'b0;
    endcase
    address_end = descending ? (address == '0) : (address == LAST);
    element_end = (element == 3'd0) | (element == 3'd5) | second;
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      run_prev <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      done <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      pattern <= 1'b0;
    end else begin
      run_prev <= run;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      case (state)
        IDLE, DONE: begin
          if (run & ~run_prev) begin
            state <= START;
            done <= 1'b0;
            wait_count <= '0;
          end
        end
        START: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= ENTER;
            bist_en <= 1'b1;
            wait_count <= '0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= MARCH;
            element <= '0;
            second <= 1'b0;
            address <= '0;
          end
        end
        MARCH: begin
          bist_men <= 1'b1;
          bist_wen <= ~op_read;
          bist_ren <= op_read;
          bist_addr <= address;
          pattern <= op_data;
          second <= ~element_end;
          if (element_end) begin
            if (address_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST : '0;
              if (element == 3'd5) begin
                state <= LEAVE;
                wait_count <= '0;
              end
            end else if (descending) begin
              address <= address - AW'(1);
            end else begin
              address <= address + AW'(1);
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= FINISH;
            bist_en <= 1'b0;
            wait_count <= '0;
          end
        end
        FINISH: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            state <= DONE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_din = {64{pattern}};
  assign bist_bm = '1;

  // read compare pipeline
  // the wrapper captures A_DOUT one edge after the macro read, so the
  // expected value is delayed two cycles behind the engine's outputs
  logic [1:0]    check_valid;
  logic [1:0]    check_data;
  logic [AW-1:0] check_addr [2];
  logic          compare_valid;
  logic [AW-1:0] compare_addr;
  logic [7:0]    compare_miss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_data <= '0;
      check_addr[0] <= '0;
      check_addr[1] <= '0;
      compare_valid <= 1'b0;
      compare_addr <= '0;
      compare_miss <= '0;
      fail <= 1'b0;
      fail_addr <= '0;
    end else begin
      check_valid[0] <= bist_men & bist_ren;
      check_data[0] <= pattern;
      check_addr[0] <= bist_addr;
      check_valid[1] <= check_valid[0];
      check_data[1] <= check_data[0];
      check_addr[1] <= check_addr[0];
      compare_valid <= check_valid[1];
      compare_addr <= check_addr[1];
      for (int i = 0; i < 8; i++) begin
        compare_miss[i] <= |(rdata[8*i +: 8] ^ {8{check_data[1]}});
      end
      if ((state == IDLE || state == DONE) && run && !run_prev) begin
        fail <= 1'b0;
        fail_addr <= '0;
      end else if (compare_valid && (|compare_miss) && !fail) begin
        fail <= 1'b1;
        fail_addr <= compare_addr;
      end
    end
  end

endmodule
