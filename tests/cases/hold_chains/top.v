module d2d_top (clk,
    scan_en,
    fab2_data,
    fab3_data,
    phy0_tx_data,
    phy1_tx_data);
 input clk;
 input scan_en;
 output [1:0] fab2_data;
 output [1:0] fab3_data;
 output [1:0] phy0_tx_data;
 output [1:0] phy1_tx_data;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire dlv0_0;
 wire dlv0_1;
 wire sw0_qn;
 wire sw1_qn;
 wire u_link0_tx0;
 wire \u_link0_tx[1] ;
 wire [1:0] link1_tx;
 wire [1:0] link1_dlv;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 d2d_link u_link0 (.clk(clk),
    .scan_en(scan_en),
    .phy_rx_data(2'b00),
    .txl_data({2'b00, sw1_qn, 1'b0}),
    .phy_tx_data({\u_link0_tx[1] , u_link0_tx0}),
    .dlv_data({dlv0_1, dlv0_0}),
    .scan_in(1'b0),
    .scan_out());
 d2d_link u_link1 (.clk(clk),
    .scan_en(scan_en),
    .phy_rx_data({1'b0, 1'b0}),
    .txl_data(4'h0),
    .phy_tx_data(link1_tx[1:0]),
    .dlv_data(link1_dlv),
    .scan_in(dlv0_1));
 BUFx2_ASAP7_75t_R hold1 (.A(\u_link0_tx[1] ),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold2 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R strip_buffer_0 (.A(n2),
    .Y(phy0_tx_data[1]));
 BUFx2_ASAP7_75t_R strip_buffer_2 (.A(u_link0_tx0),
    .Y(phy0_tx_data[0]));
 BUFx2_ASAP7_75t_R hold3 (.A(link1_tx[0]),
    .Y(n3));
 BUFx2_ASAP7_75t_R strip_buffer_1 (.A(n3),
    .Y(phy1_tx_data[0]));
 BUFx2_ASAP7_75t_R hold4 (.A(dlv0_0),
    .Y(n4));
 SDFHx1_ASAP7_75t_R \u_switch.q[0]$_DFF_P_  (.CLK(clk),
    .D(n4),
    .QN(sw0_qn),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_switch.q[1]$_DFF_P_  (.CLK(clk),
    .D(link1_dlv[1]),
    .QN(sw1_qn),
    .SE(scan_en),
    .SI(sw0_qn));
 BUFx2_ASAP7_75t_R hold5 (.A(sw0_qn),
    .Y(n5));
 BUFx2_ASAP7_75t_R output1 (.A(n5),
    .Y(fab3_data[0]));
 HB1xp67_ASAP7_75t_R delay_1 (.A(sw1_qn),
    .Y(n6));
 assign fab2_data[1] = n6;
 assign fab2_data[0] = sw0_qn;
 assign fab3_data[1] = 1'b0;
 assign phy1_tx_data[1] = link1_tx[1];
endmodule
