module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire _1_;
  wire _2_;
  wire _3_;
  wire \u_cluster.g_lane[0].u_lane.stage2_a_q ;
  sg13g2_nand2_1 _10_ (
    .Y(_1_),
    .A(a),
    .B(b)
  );
  sg13g2_inv_1 _11_ (
    .Y(_2_),
    .A(_1_)
  );
  sg13g2_xor2_1 _12_ (
    .X(_3_),
    .A(_1_),
    .B(b)
  );
  sg13g2_inv_1 _13_ (
    .Y(y),
    .A(\u_cluster.g_lane[0].u_lane.stage2_a_q )
  );
  sg13g2_dfrbpq_1 \u_cluster.g_lane[0].u_lane.stage2_a_q$_DFF_P_  (
    .Q(\u_cluster.g_lane[0].u_lane.stage2_a_q ),
    .CLK(clk),
    .D(_2_),
    .RESET_B(b)
  );
  sg13g2_dfrbpq_1 \u_beta.s_q$_DFF_P_  (
    .Q(),
    .CLK(clk),
    .D(_3_),
    .RESET_B(b)
  );
  sg13g2_dfrbpq_1 \u_beta.t_q$_DFF_P_  (
    .Q(),
    .CLK(clk),
    .D(_3_),
    .RESET_B(b)
  );
endmodule
