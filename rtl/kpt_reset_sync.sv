module kpt_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // scan shift passes the port reset so a 0 on the chain never resets the domain
  kpt_reset_mux u_mux (
    .rst_n_internal (synced),
    .rst_n_port     (rst_n_async),
    .scan_mode      (scan_mode),
    .rst_n_out      (rst_n_out)
  );

endmodule
