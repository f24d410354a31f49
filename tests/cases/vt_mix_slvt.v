module stage(a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(y));
endmodule

module vt_mix_slvt(clk, d, q);
  input clk;
  input d;
  output q;
  wire mid;
  stage u_stage0 (.a(d), .y(mid));
  DFFHQNx1_ASAP7_75t_L \u_hold.q_reg  (.CLK(clk), .D(mid), .QN(q));
endmodule
