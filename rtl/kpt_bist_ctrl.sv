module kpt_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  part_done,
  input  logic [2:0]  top_done,
  input  logic        clear_busy,
  output logic [3:0]  part_hold,
  output logic [3:0]  part_run,
  output logic        starting,
  output logic        hold,
  output logic        run,
  output logic        flush,
  output logic        busy,
  output logic        done,
  output logic [15:0] cycles,
  output logic [2:0]  result_done
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    FLUSH,
    SETTLE,
    COLLECT
  } state_t;

  // idle cycles around each change of the macros' bist enable
  localparam logic [1:0] GUARD = 2'd3;

  state_t      state;
  logic [3:0]  part_done_in;
  logic [1:0]  wait_count;
  logic [15:0] elapsed;
  logic [15:0] elapsed_next;
  logic        elapsed_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_done_in <= 4'd0;
      result_done  <= 3'd0;
      part_hold    <= 4'd0;
      part_run     <= 4'd0;
    end else begin
      part_done_in <= part_done;
      if (starting) begin
        result_done <= 3'd0;
      end else begin
        result_done <= result_done | top_done;
      end
      part_hold    <= {4{hold}};
      part_run     <= {4{run}};
    end
  end

  assign starting = start & (state == IDLE);

  kpt_incrementer #(.WIDTH(16)) u_elapsed_increment (
    .value    (elapsed),
    .sum      (elapsed_next),
    .all_ones (elapsed_full)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 2'd0;
      hold       <= 1'b0;
      run        <= 1'b0;
      flush      <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      elapsed    <= 16'd0;
      cycles     <= 16'd0;
    end else begin
      flush <= 1'b0;
      if (busy && !elapsed_full) begin
        elapsed <= elapsed_next;
      end
      case (state)
        IDLE: begin
          if (starting) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            hold       <= 1'b1;
            elapsed    <= 16'd1;
            wait_count <= GUARD;
            state      <= ENTER;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            run   <= 1'b1;
            state <= RUN;
          end
        end
        RUN: begin
          if (part_done_in == 4'hF && top_done == 3'b111) begin
            run        <= 1'b0;
            wait_count <= GUARD;
            state      <= LEAVE;
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd1) begin
            hold  <= 1'b0;
            flush <= 1'b1;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= SETTLE;
        end
        SETTLE: begin
          state <= COLLECT;
        end
        default: begin
          if (!clear_busy) begin
            busy   <= 1'b0;
            done   <= 1'b1;
            cycles <= elapsed;
            state  <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
