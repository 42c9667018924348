module bad (input a, output y);
  sg13g2_inv_1 u0 (.A(a), .Y(n));
  mystery_cell u1 (.A(n), .Y(y));
endmodule
