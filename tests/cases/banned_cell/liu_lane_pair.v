module liu_lane_pair (clk_core, a, b, c, y, sum_n, carry_n);
 input clk_core;
 input a;
 input b;
 input c;
 output y;
 output sum_n;
 output carry_n;

 wire parity;

 XOR2x2_ASAP7_75t_R u_parity (.A(a),
    .B(b),
    .Y(parity));
 XOR2xp5_ASAP7_75t_R \g_lane[0].u_rx/u_crc/_412_  (.A(parity),
    .B(c),
    .Y(y));
 FAx1_ASAP7_75t_SL u_add (.A(a),
    .B(b),
    .CI(c),
    .SN(sum_n),
    .CON(carry_n));
endmodule
