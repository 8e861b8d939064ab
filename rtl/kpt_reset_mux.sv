module kpt_reset_mux (
  input  logic rst_n_internal,
  input  logic rst_n_port,
  input  logic scan_mode,
  output logic rst_n_out
);

  sg13g2_mux2_1 u_cell (
    .X  (rst_n_out),
    .A0 (rst_n_internal),
    .A1 (rst_n_port),
    .S  (scan_mode)
  );

endmodule
