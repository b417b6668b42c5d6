module reproj (a, b, y0, y1, y2, y3, y4);
 input a;
 input b;
 output y0;
 output y1;
 output y2;
 output y3;
 output y4;

 INVx1_ASAP7_75t_L \u_comp.inv_0  (.A(a),
    .Y(y0));
 NAND2x1_ASAP7_75t_R \u_comp.nand_0  (.A(a),
    .B(b),
    .Y(y1));
 BUFx2_ASAP7_75t_R \u_comp.buf_0  (.A(b),
    .Y(y2));
 AND2x2_ASAP7_75t_SL \u_comp.and_0  (.A(a),
    .B(b),
    .Y(y3));
 XOR2x2_ASAP7_75t_SL \u_comp.xor_0  (.A(a),
    .B(b),
    .Y(y4));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 TAPCELL_ASAP7_75t_R TAP_3 ();
 TAPCELL_ASAP7_75t_R TAP_4 ();
endmodule
