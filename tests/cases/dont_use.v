module reproj (a, b, c, clk, enable, test_enable, gated_clk, sum, carry);
 input a;
 input b;
 input c;
 input clk;
 input enable;
 input test_enable;
 output gated_clk;
 output sum;
 output carry;

 FAx1_ASAP7_75t_R \u_filter.adder_0  (.A(a),
    .B(b),
    .CI(c),
    .CON(carry),
    .SN(sum));
 ICGx2_ASAP7_75t_L \u_filter.gate  (.CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
