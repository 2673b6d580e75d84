// view_case.v : the smallest design whose timing view shows the writer's
// fault. The sum of one full adder is reached through its carry output
// (B -> CON -> SN), since the carry net carries a load; the register that
// takes the sum makes a setup arc of each input in the view.
module view_case (clk, a, b, ci, q);
  input clk, a, b, ci;
  output q;
  wire con, sn, qn, clk_buf;
  BUFx2_ASAP7_75t_R u_clk (.A(clk), .Y(clk_buf));
  FAx1_ASAP7_75t_R u_fa (.A(a), .B(b), .CI(ci), .CON(con), .SN(sn));
  DFFHQNx1_ASAP7_75t_R u_ff (.CLK(clk_buf), .D(sn), .QN(qn));
  INVx1_ASAP7_75t_R u_inv (.A(qn), .Y(q));
endmodule
