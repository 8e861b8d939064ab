module kpt_reg_bridge_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_domain_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B50_5431;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_REPLY,
    ACKED,
    RECOVER
  } state_t;

  state_t      state;
  logic        req_port;
  logic        write_port;
  logic [15:0] addr_port;
  logic [31:0] wdata_port;
  logic        ack_seen;
  logic        local_access;
  logic [31:0] scratch;

  // east edge input flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_port   <= 1'b0;
      write_port <= 1'b0;
      addr_port  <= 16'd0;
      wdata_port <= 32'd0;
    end else begin
      req_port   <= reg_req;
      write_port <= reg_write;
      addr_port  <= reg_addr;
      wdata_port <= reg_wdata;
    end
  end

  kpt_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  assign local_access = (addr_port[15:1] == 15'd0);

  // handshake; clk_domain_ready is the clk reset brought over, acting synchronously
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
      cross_req <= 1'b0;
      scratch   <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (req_port && local_access) begin
            reg_ack   <= 1'b1;
            reg_rdata <= write_port ? 32'd0 : (addr_port[0] ? scratch : ID_VALUE);
            if (write_port && addr_port[0]) begin
              scratch <= wdata_port;
            end
            state <= ACKED;
          end else if (req_port && clk_domain_ready && !ack_seen) begin
            cross_req <= 1'b1;
            state     <= WAIT_REPLY;
          end
        end
        WAIT_REPLY: begin
          if (!clk_domain_ready) begin
            cross_req <= 1'b0;
            state     <= RECOVER;
          end else if (ack_seen) begin
            cross_req <= 1'b0;
            reg_ack   <= 1'b1;
            reg_rdata <= cross_rdata;
            state     <= ACKED;
          end
        end
        ACKED: begin
          if (!req_port) begin
            reg_ack <= 1'b0;
            state   <= IDLE;
          end
        end
        default: begin
          if (clk_domain_ready && !ack_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access held for the clk half; no reset, so a ctrl reset never changes it under a running access
  always_ff @(posedge clk) begin
    if (state == IDLE && req_port && !local_access && clk_domain_ready && !ack_seen) begin
      cross_write <= write_port;
      cross_addr  <= addr_port;
      cross_wdata <= wdata_port;
    end
  end

endmodule
