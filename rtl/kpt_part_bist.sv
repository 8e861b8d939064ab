module kpt_part_bist #(
  parameter int LANES = 1,
  localparam int MACROS = 2 * LANES
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         run,
  output logic                         bist_en,
  output logic                         state_men,
  output logic                         state_wen,
  output logic                         state_ren,
  output logic                         spectrum_men,
  output logic                         spectrum_wen,
  output logic                         spectrum_ren,
  output logic [7:0]                   bist_addr,
  output logic                         bist_pattern,
  input  logic [LANES-1:0][63:0]       state_rdata,
  input  logic [LANES-1:0][63:0]       spectrum_rdata,
  output logic [MACROS-1:0]            done,
  output logic [MACROS-1:0]            fail,
  output logic [MACROS-1:0][8:0]       fail_addr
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

  state_t     state;
  logic [1:0] wait_count;
  logic       run_prev;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       run_start;

  assign run_start = run & ~run_prev & ((state == IDLE) | (state == DONE));

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic op_read;
  logic op_data;
  logic descending;
  logic element_end;
  logic address_end;
  logic shallow;

  always_comb begin
    descending = (element == 3'd3) | (element == 3'd4);
    op_read = (element == 3'd5) | ((element != 3'd0) & ~second);
    case (element)
      3'd1, 3'd3: op_data = second;
      3'd2, 3'd4: op_data = ~second;
      default: op_data = 1'b0;
    endcase
    address_end = descending ? (address == '0) : (address == 8'hff);
    element_end = (element == 3'd0) | (element == 3'd5) | second;
  end

  // the state memories take part only below word 64, where their march
  // elements run in the same order with idle cycles above
  assign shallow = (address[7:6] == 2'b00);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      run_prev <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      bist_en <= 1'b0;
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      spectrum_men <= 1'b0;
      spectrum_wen <= 1'b0;
      spectrum_ren <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= 1'b0;
    end else begin
      run_prev <= run;
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      spectrum_men <= 1'b0;
      spectrum_wen <= 1'b0;
      spectrum_ren <= 1'b0;
      case (state)
        IDLE, DONE: begin
          if (run_start) begin
            state <= START;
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
          spectrum_men <= 1'b1;
          spectrum_wen <= ~op_read;
          spectrum_ren <= op_read;
          state_men <= shallow;
          state_wen <= shallow & ~op_read;
          state_ren <= shallow & op_read;
          bist_addr <= address;
          bist_pattern <= op_data;
          second <= ~element_end;
          if (element_end) begin
            if (address_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'hff : '0;
              if (element == 3'd5) begin
                state <= LEAVE;
                wait_count <= '0;
              end
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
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
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // every macro finishes with the spectrum memories' march
  assign done = {MACROS{state == DONE}};

  // read compare pipeline
  // the wrapper captures A_DOUT one edge after the macro read, so the
  // expected value is delayed two cycles behind the pins
  logic [1:0]      check_valid;
  logic [1:0]      check_data;
  logic [1:0][7:0] check_addr;
  logic            compare_valid;
  logic [7:0]      compare_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_data <= '0;
      check_addr <= '0;
      compare_valid <= 1'b0;
      compare_addr <= '0;
    end else begin
      check_valid <= {check_valid[0], spectrum_men & spectrum_ren};
      check_data <= {check_data[0], bist_pattern};
      check_addr <= {check_addr[0], bist_addr};
      compare_valid <= check_valid[1];
      compare_addr <= check_addr[1];
    end
  end

  // byte-wise compare of each macro, first failing address kept
  logic [MACROS-1:0][63:0] macro_rdata;
  logic [MACROS-1:0]       macro_shallow;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_data
    assign macro_rdata[2 * l] = state_rdata[l];
    assign macro_rdata[2 * l + 1] = spectrum_rdata[l];
    assign macro_shallow[2 * l] = 1'b1;
    assign macro_shallow[2 * l + 1] = 1'b0;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    logic [7:0] miss;
    logic       checked;

    assign checked = compare_valid & (~macro_shallow[m] | (compare_addr[7:6] == 2'b00));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        miss <= '0;
        fail[m] <= 1'b0;
        fail_addr[m] <= '0;
      end else begin
        for (int i = 0; i < 8; i++) begin
          miss[i] <= |(macro_rdata[m][8*i +: 8] ^ {8{check_data[1]}});
        end
        if (run_start) begin
          fail[m] <= 1'b0;
          fail_addr[m] <= '0;
        end else if (checked && (|miss) && !fail[m]) begin
          fail[m] <= 1'b1;
          fail_addr[m] <= {1'b0, macro_shallow[m] ? {2'b00, compare_addr[5:0]} : compare_addr};
        end
      end
    end
  end

endmodule
