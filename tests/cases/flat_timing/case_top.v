// Top of the failing flat timing case

module case_top (clk, test_mode, enable, d, q);
  input clk;
  input test_mode;
  input enable;
  input d;
  output q;

  wire middle;

  case_part u_part0 (.clk(clk), .test_mode(test_mode), .enable(enable), .d(d), .q(middle));
  case_part u_part1 (.clk(clk), .test_mode(test_mode), .enable(enable), .d(middle), .q(q));
endmodule
