// ABC BUFFERS
// Buffers are left to placement and repair, which see the wires.
module sg13g2_buf_1 (input A, output X);
  assign X = A;
endmodule

module sg13g2_buf_2 (input A, output X);
  assign X = A;
endmodule

module sg13g2_buf_4 (input A, output X);
  assign X = A;
endmodule

module sg13g2_buf_8 (input A, output X);
  assign X = A;
endmodule

module sg13g2_buf_16 (input A, output X);
  assign X = A;
endmodule
