module slvt_case (clk,
    a,
    b,
    c,
    y,
    z);
 input clk;
 input a;
 input b;
 input c;
 output y;
 output z;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;
 wire n13;
 wire n14;
 wire \u_stage.q_reg[0]_D ;
 wire [1:0] q;

 BUFx2_ASAP7_75t_L input1 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_L input2 (.A(b),
    .Y(n2));
 BUFx2_ASAP7_75t_L input3 (.A(c),
    .Y(n3));
 NAND2xp5_ASAP7_75t_SL _01_ (.A(n1),
    .B(n2),
    .Y(n4));
 NOR2xp33_ASAP7_75t_SL _02_ (.A(n2),
    .B(n3),
    .Y(n5));
 INVx1_ASAP7_75t_SL _03_ (.A(n4),
    .Y(n6));
 AO21x1_ASAP7_75t_SL _04_ (.A1(n6),
    .A2(n5),
    .B(n3),
    .Y(n7));
 XOR2xp5_ASAP7_75t_R _05_ (.A(n7),
    .B(n1),
    .Y(n8));
 OA21x2_ASAP7_75t_R _06_ (.A1(n8),
    .A2(n2),
    .B(n5),
    .Y(n9));
 AND2x2_ASAP7_75t_R _07_ (.A(n9),
    .B(n6),
    .Y(\u_stage.q_reg[0]_D ));
 INVx2_ASAP7_75t_SL _08_ (.A(n9),
    .Y(n10));
 NAND2xp5_ASAP7_75t_R _09_ (.A(n10),
    .B(n7),
    .Y(n11));
 BUFx4_ASAP7_75t_SL _10_ (.A(n11),
    .Y(n12));
 DFFHQNx1_ASAP7_75t_L \u_stage.q_reg[0]$_DFF_P_  (.CLK(n13),
    .D(\u_stage.q_reg[0]_D ),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_L \u_stage.q_reg[1]$_DFF_P_  (.CLK(n13),
    .D(n12),
    .QN(q[1]));
 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(n14));
 BUFx4_ASAP7_75t_L clkbuf_1_0_clk (.A(n14),
    .Y(n13));
 BUFx2_ASAP7_75t_SL hold1 (.A(q[0]),
    .Y(y));
 BUFx4_ASAP7_75t_L output4 (.A(q[1]),
    .Y(z));
 TIELOx1_ASAP7_75t_R tie5 ();
 INVxp67_ASAP7_75t_R spare6 ();
 fakeram7_64x28 \u_tags.u_ram  ();
 TAPCELL_ASAP7_75t_L TAP_1 ();
 TAPCELL_ASAP7_75t_L TAP_2 ();
 FILLERxp5_ASAP7_75t_L FILLER_0_1 ();
 DECAPx4_ASAP7_75t_R FILLER_0_2 ();
endmodule
