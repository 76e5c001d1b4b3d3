// Small stitched scan netlist

module scan_small (core_clk,
    core_rst_n,
    pclk,
    presetn,
    req_valid,
    scan_en,
    test_mode,
    busy,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input pclk;
 input presetn;
 input req_valid;
 input scan_en;
 input test_mode;
 output busy;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire clknet_0_core_clk;
 wire clknet_1_0__leaf_core_clk;
 wire clknet_1_1_0_core_clk;
 wire clknet_2_1__leaf_core_clk;
 wire clknet_0_pclk;
 wire \u_tracker.u_gate.gated_clk ;
 wire \u_tracker.reset ;
 wire \u_tracker.entry_q[0] ;
 wire \u_tracker.entry_q[1] ;
 wire \u_tracker.entry_q[2] ;
 wire \u_tracker.busy_q ;
 wire \u_hint.way_q[0] ;
 wire \u_hint.way_q[1] ;
 wire \u_hint.way_q[2] ;
 wire \u_hint.way_q[3] ;
 wire \u_apb.ctrl_q[0] ;
 wire \u_apb.ctrl_q[1] ;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire hold1;
 wire hold2;
 wire [33:0] \u_hint.rd_out ;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_0_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_0__f_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_0__leaf_core_clk));
 BUFx4_ASAP7_75t_R clkbuf_1_1_0_core_clk (.A(clknet_0_core_clk),
    .Y(clknet_1_1_0_core_clk));
 BUFx4_ASAP7_75t_L clkbuf_2_1__f_core_clk (.A(clknet_1_1_0_core_clk),
    .Y(clknet_2_1__leaf_core_clk));
 BUFx2_ASAP7_75t_R clkbuf_0_pclk (.A(pclk),
    .Y(clknet_0_pclk));
 ICGx1_ASAP7_75t_R \u_tracker.u_gate.u_icg  (.CLK(clknet_1_0__leaf_core_clk),
    .ENA(_00_),
    .GCLK(\u_tracker.u_gate.gated_clk ),
    .SE(test_mode));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R input2 (.A(scan_in[1]),
    .Y(net2));
 BUFx2_ASAP7_75t_R input3 (.A(scan_in[2]),
    .Y(net3));
 INVx1_ASAP7_75t_R _10_ (.A(core_rst_n),
    .Y(_01_));
 NOR2xp33_ASAP7_75t_R _11_ (.A(test_mode),
    .B(_01_),
    .Y(\u_tracker.reset ));
 NAND2xp5_ASAP7_75t_SL _12_ (.A(req_valid),
    .B(\u_tracker.reset ),
    .Y(_02_));
 INVx1_ASAP7_75t_R _13_ (.A(\u_tracker.entry_q[0] ),
    .Y(_03_));
 AND2x2_ASAP7_75t_R _14_ (.A(_03_),
    .B(\u_tracker.entry_q[1] ),
    .Y(_00_));
 OR2x2_ASAP7_75t_R _15_ (.A(\u_hint.rd_out [0]),
    .B(\u_hint.way_q[0] ),
    .Y(_04_));
 XOR2xp5_ASAP7_75t_R _16_ (.A(\u_hint.way_q[1] ),
    .B(\u_hint.way_q[2] ),
    .Y(_05_));
 NAND2xp5_ASAP7_75t_R _17_ (.A(presetn),
    .B(\u_apb.ctrl_q[0] ),
    .Y(_06_));
 INVx1_ASAP7_75t_R _18_ (.A(\u_apb.ctrl_q[1] ),
    .Y(_07_));
 AND2x2_ASAP7_75t_R _19_ (.A(\u_tracker.entry_q[2] ),
    .B(\u_hint.way_q[3] ),
    .Y(_08_));
 INVx1_ASAP7_75t_R _20_ (.A(\u_tracker.busy_q ),
    .Y(_09_));
 fakeram7_256x34 \u_hint.u_way0.u_macro  (.ce_in(req_valid),
    .clk(clknet_1_0__leaf_core_clk),
    .we_in(_05_),
    .addr_in({\u_hint.way_q[3] ,
    \u_hint.way_q[2] ,
    \u_hint.way_q[1] ,
    \u_hint.way_q[0] ,
    \u_tracker.entry_q[2] ,
    \u_tracker.entry_q[1] ,
    \u_tracker.entry_q[0] ,
    _03_}),
    .wd_in({_09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _09_,
    _08_,
    _04_}),
    .rd_out(\u_hint.rd_out ));
 SDFHx1_ASAP7_75t_R \u_tracker.entry_q[0]$_DFF_P_  (.CLK(clknet_2_1__leaf_core_clk),
    .D(_02_),
    .QN(\u_tracker.entry_q[0] ),
    .SE(scan_en),
    .SI(net1));
 SDFHx2_ASAP7_75t_R \u_tracker.entry_q[1]$_DFF_P_  (.CLK(clknet_1_0__leaf_core_clk),
    .D(_03_),
    .QN(\u_tracker.entry_q[1] ),
    .SE(scan_en),
    .SI(\u_tracker.entry_q[0] ));
 HB1xp67_ASAP7_75t_SL hold1_0 (.A(\u_tracker.entry_q[1] ),
    .Y(hold1));
 SDFHx1_ASAP7_75t_R \u_tracker.entry_q[2]$_DFF_P_  (.CLK(\u_tracker.u_gate.gated_clk ),
    .D(_00_),
    .QN(\u_tracker.entry_q[2] ),
    .SE(scan_en),
    .SI(hold1));
 SDFHx1_ASAP7_75t_L \u_hint.way_q[0]$_DFF_P_  (.CLK(clknet_0_core_clk),
    .D(_04_),
    .QN(\u_hint.way_q[0] ),
    .SE(scan_en),
    .SI(net2));
 INVx2_ASAP7_75t_R scan_inv5 (.A(\u_hint.way_q[0] ),
    .Y(net5));
 SDFHx1_ASAP7_75t_R \u_hint.way_q[1]$_DFF_P_  (.CLK(clknet_2_1__leaf_core_clk),
    .D(_05_),
    .QN(\u_hint.way_q[1] ),
    .SE(scan_en),
    .SI(net5));
 SDFHx3_ASAP7_75t_R \u_hint.way_q[2]$_DFF_P_  (.CLK(clknet_2_1__leaf_core_clk),
    .D(\u_hint.way_q[1] ),
    .QN(\u_hint.way_q[2] ),
    .SE(scan_en),
    .SI(\u_hint.way_q[1] ));
 HB2xp67_ASAP7_75t_R hold2_0 (.A(\u_hint.way_q[2] ),
    .Y(hold2));
 SDFHx4_ASAP7_75t_SL \u_hint.way_q[3]$_DFF_P_  (.CLK(\u_tracker.u_gate.gated_clk ),
    .D(_08_),
    .QN(\u_hint.way_q[3] ),
    .SE(scan_en),
    .SI(hold2));
 BUFx2_ASAP7_75t_R output5 (.A(\u_hint.way_q[3] ),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_apb.ctrl_q[0]$_DFF_P_  (.CLK(clknet_0_pclk),
    .D(_07_),
    .QN(\u_apb.ctrl_q[0] ),
    .SE(scan_en),
    .SI(net3));
 SDFHx1_ASAP7_75t_R \u_apb.ctrl_q[1]$_DFF_P_  (.CLK(clknet_0_pclk),
    .D(_06_),
    .QN(\u_apb.ctrl_q[1] ),
    .SE(scan_en),
    .SI(\u_apb.ctrl_q[0] ));
 BUFx2_ASAP7_75t_R output6 (.A(\u_apb.ctrl_q[1] ),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_tracker.busy_q$_DFF_P_  (.CLK(clknet_1_0__leaf_core_clk),
    .D(_00_),
    .QN(\u_tracker.busy_q ),
    .SE(scan_en),
    .SI(\u_tracker.entry_q[2] ));
 BUFx2_ASAP7_75t_R output4 (.A(\u_tracker.busy_q ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output7 (.A(_09_),
    .Y(busy));
endmodule
