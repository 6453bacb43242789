// Two of three cells are SLVT, far over the SLVT limit
module over_limit (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 INVx1_ASAP7_75t_SL u_inv (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1),
    .B(b),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buf (.A(n2),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
