module kpt_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        time_sync,
  input  logic        all_idle,
  output logic [5:0]  phase,
  output logic [35:0] count,
  output logic [3:0]  period_tick,
  output logic [3:0]  period_clear
);

  logic        sync_port;
  logic        sync_seen;
  logic        restart;
  logic        clear_pending;
  logic        boundary;
  logic        tick;
  logic        tick_clear;
  logic [35:0] count_next;

  // west edge input flop, then one stage into the time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_port <= 1'b0;
      sync_seen <= 1'b0;
    end else begin
      sync_port <= time_sync;
      sync_seen <= sync_port;
    end
  end

  // restart when nothing is in flight, else clear at the next boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart       <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      restart <= sync_seen & all_idle;
      if (restart || boundary) begin
        clear_pending <= sync_seen & ~all_idle;
      end else if (sync_seen && !all_idle) begin
        clear_pending <= 1'b1;
      end
    end
  end

  assign boundary = (phase == 6'd63);

  kpt_incrementer #(.WIDTH(36)) u_count_increment (
    .value    (count),
    .sum      (count_next),
    .all_ones ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      count <= 36'd0;
    end else if (restart) begin
      phase <= 6'd0;
      count <= 36'd0;
    end else begin
      phase <= phase + 6'd1;
      if (boundary) begin
        count <= clear_pending ? 36'd0 : count_next;
      end
    end
  end

  // period strobes, one register stage per partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick         <= 1'b0;
      tick_clear   <= 1'b0;
      period_tick  <= 4'd0;
      period_clear <= 4'd0;
    end else begin
      tick         <= restart | boundary;
      tick_clear   <= restart | (boundary & clear_pending);
      period_tick  <= {4{tick}};
      period_clear <= {4{tick_clear}};
    end
  end

endmodule
