module ptw (a, y);
 input a;
 output y;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_inv_0 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_SL u_buf_0 (.A(n1),
    .Y(n2));
 INVx2_ASAP7_75t_L u_inv_1 (.A(n2),
    .Y(n3));
 BUFx4_ASAP7_75t_R u_buf_1 (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
