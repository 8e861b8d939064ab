module kpt_reg_bridge (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        logic_ready,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        rst_n_port,
  input  logic        ctrl_rst_n_port,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        ctrl_alive;
  logic        clk_ready_synced;
  logic        clk_domain_ready;
  logic        ctrl_ready_synced;
  logic        ctrl_domain_ready;
  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      ctrl_alive <= 1'b0;
    end else begin
      ctrl_alive <= 1'b1;
    end
  end

  // each reset into the other domain, assertion and release synchronized
  kpt_sync #(.WIDTH(1)) u_clk_reset_to_ctrl (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (logic_ready),
    .q     (clk_ready_synced)
  );

  kpt_reset_mux u_clk_reset_to_ctrl_mux (
    .rst_n_internal (clk_ready_synced),
    .rst_n_port     (rst_n_port),
    .scan_mode      (scan_mode),
    .rst_n_out      (clk_domain_ready)
  );

  kpt_sync #(.WIDTH(1)) u_ctrl_reset_to_clk (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (ctrl_alive),
    .q     (ctrl_ready_synced)
  );

  kpt_reset_mux u_ctrl_reset_to_clk_mux (
    .rst_n_internal (ctrl_ready_synced),
    .rst_n_port     (ctrl_rst_n_port),
    .scan_mode      (scan_mode),
    .rst_n_out      (ctrl_domain_ready)
  );

  kpt_reg_bridge_ctrl u_ctrl_half (
    .clk              (ctrl_clk),
    .rst_n            (ctrl_rst_n),
    .clk_domain_ready (clk_domain_ready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cross_req        (cross_req),
    .cross_write      (cross_write),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata)
  );

  kpt_reg_bridge_clk u_clk_half (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .logic_ready       (logic_ready),
    .ctrl_domain_ready (ctrl_domain_ready),
    .cross_req         (cross_req),
    .cross_write       (cross_write),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .cross_ack         (cross_ack),
    .cross_rdata       (cross_rdata),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

endmodule
