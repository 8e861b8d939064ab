module kpt_top_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_start,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_any_fail,
  input  logic             spectrum_busy,
  input  logic             active_bank,
  input  logic             all_idle,
  input  logic             reset_clear_busy,
  input  logic [35:0]      period_count,
  input  logic [3:0][31:0] drop_count,
  input  logic [10:0]      event_level,
  input  logic [15:0]      bist_cycles,
  input  logic [2:0]       result_done,
  input  logic [2:0]       result_fail,
  input  logic [2:0][8:0]  result_addr,
  output logic [3:0]       drop_clear,
  output logic             bist_start,
  output logic             spec_cmd_valid,
  output logic             spec_cmd_swap,
  output logic             spec_cmd_clear,
  input  logic             spec_cmd_ack,
  output logic             spec_read_req,
  output logic [8:0]       spec_read_addr,
  input  logic             spec_read_ack,
  input  logic [31:0]      spec_read_data,
  output logic             part_req,
  output logic             part_write,
  output logic [3:0]       part_target,
  output logic [11:0]      part_addr,
  output logic [31:0]      part_wdata,
  input  logic             part_done,
  input  logic [31:0]      part_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    WAIT
  } state_t;

  state_t      state;
  logic        write;
  logic [13:0] addr;
  logic [31:0] wdata;
  logic [3:0]  time_high;

  // address regions, decoded once per access
  logic is_status;
  logic is_time_low;
  logic is_time_high;
  logic is_drop;
  logic is_level;
  logic is_spec_ctrl;
  logic is_bist_ctrl;
  logic is_bist_cycles;
  logic is_result;
  logic is_spectrum;
  logic is_partition;
  logic is_broadcast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write          <= 1'b0;
      addr           <= 14'd0;
      wdata          <= 32'd0;
      is_status      <= 1'b0;
      is_time_low    <= 1'b0;
      is_time_high   <= 1'b0;
      is_drop        <= 1'b0;
      is_level       <= 1'b0;
      is_spec_ctrl   <= 1'b0;
      is_bist_ctrl   <= 1'b0;
      is_bist_cycles <= 1'b0;
      is_result      <= 1'b0;
      is_spectrum    <= 1'b0;
      is_partition   <= 1'b0;
      is_broadcast   <= 1'b0;
    end else if (access_start) begin
      write          <= access_write;
      addr           <= access_addr[13:0];
      wdata          <= access_wdata;
      is_status      <= access_addr == 16'h0002;
      is_time_low    <= access_addr == 16'h0003;
      is_time_high   <= access_addr == 16'h0004;
      is_drop        <= access_addr[15:2] == 14'h0002;
      is_level       <= access_addr == 16'h0010;
      is_spec_ctrl   <= access_addr == 16'h0020;
      is_bist_ctrl   <= access_addr == 16'h0030;
      is_bist_cycles <= access_addr == 16'h0031;
      is_result      <= access_addr[15:2] == 14'h0010 && access_addr[1:0] != 2'd3;
      is_spectrum    <= access_addr[15:9] == 7'h04;
      is_partition   <= access_addr[15:12] >= 4'h1 && access_addr[15:12] <= 4'h4;
      is_broadcast   <= access_addr[15:12] == 4'h5;
    end
  end

  // read data of the plain registers
  logic [31:0] plain_rdata;
  logic [31:0] status_word;
  logic [31:0] result_word;

  assign status_word = {25'd0, reset_clear_busy, all_idle, active_bank, spectrum_busy, bist_any_fail, bist_done, bist_busy};
  // the fourth result slot has no macro and reads 0
  logic [3:0]      slot_done;
  logic [3:0]      slot_fail;
  logic [3:0][8:0] slot_addr;

  assign slot_done = {1'b0, result_done};
  assign slot_fail = {1'b0, result_fail};
  assign slot_addr = {9'd0, result_addr};
  assign result_word = {slot_done[addr[1:0]], slot_fail[addr[1:0]], 21'd0, slot_addr[addr[1:0]]};

  always_comb begin
    plain_rdata = 32'd0;
    if (is_status) begin
      plain_rdata = status_word;
    end
    if (is_time_low) begin
      plain_rdata = period_count[31:0];
    end
    if (is_time_high) begin
      plain_rdata = {28'd0, time_high};
    end
    if (is_drop) begin
      plain_rdata = drop_count[addr[1:0]];
    end
    if (is_level) begin
      plain_rdata = {21'd0, event_level};
    end
    if (is_bist_cycles) begin
      plain_rdata = {16'd0, bist_cycles};
    end
    if (is_result) begin
      plain_rdata = result_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      access_done    <= 1'b0;
      access_rdata   <= 32'd0;
      time_high      <= 4'd0;
      drop_clear     <= 4'd0;
      bist_start     <= 1'b0;
      spec_cmd_valid <= 1'b0;
      spec_cmd_swap  <= 1'b0;
      spec_cmd_clear <= 1'b0;
      spec_read_req  <= 1'b0;
      spec_read_addr <= 9'd0;
      part_req       <= 1'b0;
      part_write     <= 1'b0;
      part_target    <= 4'd0;
      part_addr      <= 12'd0;
      part_wdata     <= 32'd0;
    end else begin
      access_done <= 1'b0;
      drop_clear  <= 4'd0;
      bist_start  <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            state <= EXEC;
          end
        end
        EXEC: begin
          if (is_spec_ctrl && write) begin
            spec_cmd_valid <= 1'b1;
            spec_cmd_swap  <= wdata[0];
            spec_cmd_clear <= wdata[1];
            state          <= WAIT;
          end else if (is_spectrum && !write) begin
            spec_read_req  <= 1'b1;
            spec_read_addr <= addr[8:0];
            state          <= WAIT;
          end else if (is_partition || (is_broadcast && write)) begin
            part_req    <= 1'b1;
            part_write  <= write;
            part_target <= is_broadcast ? 4'hF : (4'b0001 << (addr[13:12] - 2'd1));
            part_addr   <= addr[11:0];
            part_wdata  <= wdata;
            state       <= WAIT;
          end else begin
            access_done  <= 1'b1;
            access_rdata <= write ? 32'd0 : plain_rdata;
            if (is_time_low && !write) begin
              time_high <= period_count[35:32];
            end
            if (is_drop && write) begin
              drop_clear <= 4'b0001 << addr[1:0];
            end
            if (is_bist_ctrl && write && wdata[0]) begin
              bist_start <= 1'b1;
            end
            state <= IDLE;
          end
        end
        default: begin
          if (spec_cmd_valid && spec_cmd_ack) begin
            spec_cmd_valid <= 1'b0;
            access_done    <= 1'b1;
            access_rdata   <= 32'd0;
            state          <= IDLE;
          end
          if (spec_read_req && spec_read_ack) begin
            spec_read_req <= 1'b0;
            access_done   <= 1'b1;
            access_rdata  <= spec_read_data;
            state         <= IDLE;
          end
          if (part_req && part_done) begin
            part_req     <= 1'b0;
            access_done  <= 1'b1;
            access_rdata <= part_write ? 32'd0 : part_rdata;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
