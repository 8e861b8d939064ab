module kpt_record_port #(
  parameter logic [5:0] CHANNEL_BASE = 6'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [63:0] record_data,
  input  logic        record_marker,
  input  logic        record_valid,
  output logic        record_ready,
  output logic [63:0] out_data,
  output logic        out_marker,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        empty
);

  logic [63:0] global_data;
  logic        take;
  logic        advance;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_marker;

  // partition-local channel to global channel
  assign global_data = {record_data[63:58] + CHANNEL_BASE, record_data[57:0]};

  assign record_ready = ~spare_valid;
  assign take         = record_valid & ~spare_valid;
  assign advance      = ~out_valid | out_ready;
  // end markers pass every period, so only a held record counts
  assign empty        = ~(out_valid & ~out_marker) & ~(spare_valid & ~spare_marker);

  // output register and a spare, so the ready to the partition comes from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_marker   <= 1'b0;
      out_data     <= 64'd0;
      spare_valid  <= 1'b0;
      spare_marker <= 1'b0;
      spare_data   <= 64'd0;
    end else if (flush) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid   <= spare_valid | take;
      out_marker  <= spare_valid ? spare_marker : record_marker;
      out_data    <= spare_valid ? spare_data : (record_marker ? record_data : global_data);
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid  <= 1'b1;
      spare_marker <= record_marker;
      spare_data   <= record_marker ? record_data : global_data;
    end
  end

endmodule
