module d2d_link (clk,
    scan_en,
    scan_in,
    scan_out,
    dlv_data,
    phy_rx_data,
    phy_tx_data,
    txl_data);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 output [1:0] dlv_data;
 input [1:0] phy_rx_data;
 output [1:0] phy_tx_data;
 input [3:0] txl_data;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire net11;
 wire _tx_qn_;
 wire \tree_q[2] ;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_4 ();
 BUFx2_ASAP7_75t_R input1 (.A(phy_rx_data[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold1 (.A(net1),
    .Y(net2));
 BUFx2_ASAP7_75t_R hold2 (.A(net2),
    .Y(net3));
 SDFHx1_ASAP7_75t_R \rx_q[0]$_DFF_P_  (.CLK(clk),
    .D(net3),
    .QN(net4),
    .SE(scan_en),
    .SI(scan_in));
 HB1xp67_ASAP7_75t_R delay_0 (.A(net4),
    .Y(net5));
 BUFx2_ASAP7_75t_R output1 (.A(net5),
    .Y(phy_tx_data[0]));
 BUFx2_ASAP7_75t_R hold3 (.A(net4),
    .Y(net6));
 SDFHx1_ASAP7_75t_R tx_q (.CLK(clk),
    .D(1'b0),
    .QN(_tx_qn_),
    .SE(scan_en),
    .SI(net6));
 BUFx2_ASAP7_75t_R hold4 (.A(txl_data[2]),
    .Y(net7));
 BUFx2_ASAP7_75t_R hold5 (.A(net7),
    .Y(net8));
 HB1xp67_ASAP7_75t_R hold6 (.A(net7),
    .Y(net9));
 BUFx2_ASAP7_75t_R hold7 (.A(net9),
    .Y(net10));
 BUFx2_ASAP7_75t_R hold8 (.A(net10),
    .Y(net11));
 SDFHx1_ASAP7_75t_R \tree_q[0]  (.CLK(clk),
    .D(net8),
    .QN(dlv_data[0]),
    .SE(scan_en),
    .SI(_tx_qn_));
 SDFHx1_ASAP7_75t_R \tree_q[1]  (.CLK(clk),
    .D(net9),
    .QN(dlv_data[1]),
    .SE(scan_en),
    .SI(dlv_data[0]));
 SDFHx1_ASAP7_75t_R \tree_q[2]  (.CLK(clk),
    .D(net11),
    .QN(\tree_q[2] ),
    .SE(scan_en),
    .SI(dlv_data[1]));
 assign phy_tx_data[1] = _tx_qn_;
 assign scan_out = \tree_q[2] ;
endmodule
