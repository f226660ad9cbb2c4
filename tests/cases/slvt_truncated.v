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
