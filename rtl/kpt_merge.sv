module kpt_merge
  import kpt_pkg::*;
#(
  parameter int N = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,
  input  logic                flush,
  input  logic [N-1:0]        in_valid,
  input  logic [N-1:0]        in_marker,
  input  logic [N-1:0][63:0]  in_data,
  output logic [N-1:0]        in_ready,
  output logic                out_valid,
  output logic                out_marker,
  output logic [63:0]         out_data,
  input  logic                out_ready,
  output logic                idle
);

  // two-entry input buffers, head in main
  logic [N-1:0]        main_valid;
  logic [N-1:0]        main_marker;
  logic [N-1:0][63:0]  main_data;
  logic [N-1:0]        skid_valid;
  logic [N-1:0]        skid_marker;
  logic [N-1:0][63:0]  skid_data;

  // head selection
  logic [N-1:0][9:0]   key;
  logic [N-1:0]        win;
  logic                all_present;
  logic                all_marker;
  logic                fire;
  logic [N-1:0]        pop;
  logic [63:0]         win_data;

  always_comb begin
    all_present = &main_valid;
    all_marker = &main_marker;
    fire = all_present & (~out_valid | out_ready) & ~hold;
    for (int i = 0; i < N; i++) begin
      key[i] = {main_data[i][FRACTION_MSB:0], main_data[i][CHANNEL_MSB:CHANNEL_LSB]};
    end
    for (int i = 0; i < N; i++) begin
      win[i] = ~main_marker[i];
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          win[i] = win[i] & (main_marker[j] | (key[i] < key[j]));
        end else if (j > i) begin
          win[i] = win[i] & (main_marker[j] | (key[i] <= key[j]));
        end
      end
    end
    win_data = '0;
    for (int i = 0; i < N; i++) begin
      win_data = win_data | (main_data[i] & {64{win[i]}});
    end
    for (int i = 0; i < N; i++) begin
      pop[i] = fire & (win[i] | all_marker);
    end
  end

  // no record held, markers do not count
  assign idle = ~|(main_valid & ~main_marker) & ~|(skid_valid & ~skid_marker) & ~(out_valid & ~out_marker);

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      out_data <= '0;
    end else if (flush) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
    end else if (fire) begin
      out_valid <= 1'b1;
      out_marker <= all_marker;
      out_data <= win_data;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // input buffers
  for (genvar i = 0; i < N; i++) begin : g_input
    logic accept;

    assign accept = in_valid[i] & in_ready[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid[i] <= 1'b0;
        main_marker[i] <= 1'b0;
        main_data[i] <= '0;
        skid_valid[i] <= 1'b0;
        skid_marker[i] <= 1'b0;
        skid_data[i] <= '0;
        in_ready[i] <= 1'b0;
      end else if (flush) begin
        main_valid[i] <= 1'b0;
        skid_valid[i] <= 1'b0;
        in_ready[i] <= 1'b1;
      end else begin
        if (!main_valid[i] || pop[i]) begin
          if (skid_valid[i]) begin
            main_valid[i] <= 1'b1;
            main_marker[i] <= skid_marker[i];
            main_data[i] <= skid_data[i];
            skid_valid[i] <= accept;
            skid_marker[i] <= in_marker[i];
            skid_data[i] <= in_data[i];
          end else begin
            main_valid[i] <= accept;
            main_marker[i] <= in_marker[i];
            main_data[i] <= in_data[i];
          end
        end else if (accept) begin
          skid_valid[i] <= 1'b1;
          skid_marker[i] <= in_marker[i];
          skid_data[i] <= in_data[i];
        end
        in_ready[i] <= (main_valid[i] & ~pop[i]) ? ~(skid_valid[i] | accept) : ~(skid_valid[i] & accept);
      end
    end
  end

endmodule
