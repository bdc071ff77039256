// Test-mode multiplexer in front of a scan-out pin.
module scan_out_mux (
  input  wire functional,
  input  wire scan,
  input  wire test_mode,
  output wire out
);

  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (scan),
    .S  (test_mode),
    .X  (out)
  );

endmodule
