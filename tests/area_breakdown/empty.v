module top(a, y);
  input a;
  output y;
endmodule
