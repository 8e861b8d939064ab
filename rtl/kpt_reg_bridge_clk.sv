module kpt_reg_bridge_clk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        logic_ready,
  input  logic        ctrl_domain_ready,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [15:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    REPLY,
    ACK
  } state_t;

  state_t state;
  logic   req_seen;
  logic   armed;
  logic   discard;
  logic   link_up;

  kpt_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_seen)
  );

  assign link_up = logic_ready & ctrl_domain_ready;

  // a request is taken only after it was seen low, so a request left high across a reset never runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!link_up) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end else if (state == IDLE) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      access_start <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= 16'd0;
      access_wdata <= 32'd0;
      discard      <= 1'b0;
      cross_ack    <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (state)
        IDLE: begin
          if (req_seen && armed && link_up) begin
            access_start <= 1'b1;
            access_write <= cross_write;
            access_addr  <= cross_addr;
            access_wdata <= cross_wdata;
            discard      <= 1'b0;
            state        <= RUN;
          end
        end
        RUN: begin
          // an access already handed on always completes; its reply is dropped if the requester went away
          if (access_done) begin
            state <= (discard || !req_seen || !link_up) ? IDLE : REPLY;
          end else if (!req_seen || !link_up) begin
            discard <= 1'b1;
          end
        end
        REPLY: begin
          if (!req_seen || !link_up) begin
            state <= IDLE;
          end else begin
            cross_ack <= 1'b1;
            state     <= ACK;
          end
        end
        default: begin
          if (!req_seen || !link_up) begin
            cross_ack <= 1'b0;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // reply held for the ctrl half; no reset, so a clk reset after the ack keeps it
  always_ff @(posedge clk) begin
    if (state == RUN && access_done) begin
      cross_rdata <= access_rdata;
    end
  end

endmodule
