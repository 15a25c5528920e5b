// bad.v : routed netlist of the small block, not the one that was judged
module bad (a, b, clk);
  input a;
  output b;
  input clk;
  sg13g2_sdfrbpq_1 state (.CLK(clk), .D(a), .Q(b));
endmodule
