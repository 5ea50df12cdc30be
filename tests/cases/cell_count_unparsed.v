// Bad input for scripts/cell_count.py: behavioural code where a netlist should be.
module omolon_l1i (clk, a, y);
  input clk;
  input a;
  output y;
  reg y;

  always @(posedge clk)
    y <= a;
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y());
endmodule
