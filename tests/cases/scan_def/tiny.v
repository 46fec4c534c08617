// A netlist of two scan chains in the form of the block's final netlist, for the
// scan chain description's own test. Chain 0 shifts on clk, through a buffer, an
// inverter and a clock gate; chain 1 starts on axi_clk and passes to clk through a
// lockup latch. The names hold the bus and dollar characters of the block's names.
module tiny (axi_clk,
    clk,
    scan_en,
    scan_in,
    scan_out);
 input axi_clk;
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire gclk;
 wire d0;

 BUFx2_ASAP7_75t_R in_buffer_0 (.A(scan_in[0]),
    .Y(n0));
 ICGx1_ASAP7_75t_R \u_core.u_gate.u_icg  (.ENA(d0),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk));
 SDFHx1_ASAP7_75t_R \u_core.count[3]$_DFF_P_  (.CLK(clk),
    .QN(n1),
    .D(d0),
    .SE(scan_en),
    .SI(n0));
 INVx1_ASAP7_75t_R chain_inverter (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_SL \u_core.count[2]$_DFF_P_  (.CLK(gclk),
    .QN(n3),
    .D(d0),
    .SE(scan_en),
    .SI(n2));
 SDFHx1_ASAP7_75t_L \u_core.state$_SDFFE_PP0P_  (.CLK(clk),
    .QN(scan_out[0]),
    .D(d0),
    .SE(scan_en),
    .SI(n3));
 SDFHx1_ASAP7_75t_R \u_axi.word[0]$_DFFE_PP_  (.CLK(axi_clk),
    .QN(n4),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_axi.word[1]$_DFFE_PP_  (.CLK(axi_clk),
    .QN(n5),
    .D(d0),
    .SE(scan_en),
    .SI(n4));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(axi_clk),
    .D(n5),
    .Q(n6));
 SDFHx1_ASAP7_75t_R \u_core.flag$_DFF_P_  (.CLK(clk),
    .QN(n7),
    .D(d0),
    .SE(scan_en),
    .SI(n6));
 BUFx2_ASAP7_75t_R out_buffer_1 (.A(n7),
    .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_R tie (.L(d0));
endmodule
