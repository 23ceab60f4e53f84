module etrk (clk,
    haddr);
 input clk;
 input [4:0] haddr;

 wire \u_host.revc_id_bit ;
 wire net7;
 wire net27;
 wire net49;

 sky130_fd_sc_hd__sdfrtp_1 \u_extend.symbol[6]$_DFFE_PP0P_  (.CLK(clk),
    .Q(\u_extend.symbol[6] ));
 sky130_fd_sc_hd__sdfrtp_1 \u_extend.symbol[7]$_DFFE_PP0P_  (.CLK(clk),
    .Q(\u_extend.symbol[7] ));
 sky130_fd_sc_hd__buf_2 rebuffer1 (.A(\u_extend.symbol[7] ),
    .X(net7));
 sky130_fd_sc_hd__nand4_1 \u_extend.eco_61 (.A(\u_extend.eco_60_net ),
    .B(\u_extend.symbol[6] ),
    .C(\u_extend.symbol[6] ),
    .D(\u_extend.pilot_format ),
    .Y(\u_extend.eco_62_net ));
 sky130_fd_sc_hd__o21ai_1 \u_extend.eco_63  (.A1(\u_extend.eco_62_net ),
    .A2(\u_extend.eco_14_net ),
    .B1(\u_extend.eco_34_net ),
    .Y(\u_extend.eco_64_net ));
 sky130_fd_sc_hd__sdfrtp_1 \u_extend.pilot_count[4]$_DFFE_PP0P_  (.CLK(clk),
    .D(\u_extend.eco_64_net ),
    .Q(\u_extend.pilot_count[4] ));
 sky130_fd_sc_hd__and2_1 _000001_ (.A(\u_extend.symbol[7] ),
    .B(\u_extend.symbol[6] ),
    .X(_000011_));
 sky130_fd_sc_hd__sdfrtp_1 \u_extend.replica_address[7]$_DFFE_PP0P_  (.CLK(clk),
    .D(_000011_),
    .Q(\u_extend.replica_address[7] ));

 sky130_fd_sc_hd__nand2_1 \u_sequencer.eco_279  (.A(\u_sequencer.owner_pilots ),
    .B(\u_sequencer.owner_length[2] ),
    .Y(\u_sequencer.eco_280_net ));
 sky130_fd_sc_hd__buf_1 rebuffer2 (.A(\u_sequencer.owner_length[3] ),
    .X(net49));
 sky130_fd_sc_hd__and2_1 \u_sequencer.eco_285  (.A(\u_sequencer.owner_pilots ),
    .B(net49),
    .X(\u_sequencer.eco_286_net ));
 sky130_fd_sc_hd__nand2_1 _000002_ (.A(\u_host.eco_246_net ),
    .B(\u_host.eco_248_net ),
    .Y(\u_host.revc_id_bit ));
 sky130_fd_sc_hd__inv_1 \u_sequencer.eco_290  (.A(\u_sequencer.owner_length[0] ),
    .Y(\u_sequencer.eco_291_net ));
 sky130_fd_sc_hd__fa_2 \u_sequencer.eco_292  (.A(\u_sequencer.peak_s0[6] ),
    .B(\u_sequencer.eco_291_net ),
    .CIN(\u_sequencer.eco_288_net ),
    .COUT(\u_sequencer.eco_293_net ),
    .SUM(\u_sequencer.eco_294_net ));
 sky130_fd_sc_hd__fa_2 \u_sequencer.eco_273  (.A(\u_sequencer.owner_length[1] ),
    .B(\u_sequencer.owner_length[0] ),
    .CIN(\u_sequencer.peak_s0[7] ),
    .COUT(\u_sequencer.eco_274_net ),
    .SUM(\u_sequencer.eco_275_net ));

 sky130_fd_sc_hd__nand2_1 _000021_ (.A(_000030_),
    .B(\u_sequencer.owner_length[1] ),
    .Y(_000022_));
 sky130_fd_sc_hd__o21ai_0 _000023_ (.A1(_000030_),
    .A2(_000031_),
    .B1(_000022_),
    .Y(_000024_));
 sky130_fd_sc_hd__sdfrtp_1 \u_sequencer.owner_length[1]$_DFFE_PP0P_  (.CLK(clk),
    .D(_000024_),
    .Q(\u_sequencer.owner_length[1] ));
 sky130_fd_sc_hd__nand2_1 _000041_ (.A(_000030_),
    .B(\u_sequencer.owner_length[2] ),
    .Y(_000042_));
 sky130_fd_sc_hd__o21ai_0 _000043_ (.A1(_000030_),
    .A2(_000051_),
    .B1(_000042_),
    .Y(_000044_));
 sky130_fd_sc_hd__sdfrtp_1 \u_sequencer.owner_length[2]$_DFFE_PP0P_  (.CLK(clk),
    .D(_000044_),
    .Q(\u_sequencer.owner_length[2] ));
 sky130_fd_sc_hd__nand2_1 _000061_ (.A(_000030_),
    .B(\u_sequencer.owner_end[4] ),
    .Y(_000062_));
 sky130_fd_sc_hd__o21ai_0 _000063_ (.A1(_000030_),
    .A2(_000071_),
    .B1(_000062_),
    .Y(_000064_));
 sky130_fd_sc_hd__sdfrtp_1 \u_sequencer.owner_end[4]$_DFFE_PP0P_  (.CLK(clk),
    .D(_000064_),
    .Q(\u_sequencer.owner_end[4] ));
 sky130_fd_sc_hd__nand2_1 _000081_ (.A(_000030_),
    .B(\u_sequencer.owner_end[5] ),
    .Y(_000082_));
 sky130_fd_sc_hd__o21ai_0 _000083_ (.A1(_000030_),
    .A2(_000091_),
    .B1(_000082_),
    .Y(_000084_));
 sky130_fd_sc_hd__sdfrtp_1 \u_sequencer.owner_end[5]$_DFFE_PP0P_  (.CLK(clk),
    .D(_000084_),
    .Q(\u_sequencer.owner_end[5] ));

 sky130_fd_sc_hd__buf_4 input2 (.A(haddr[2]),
    .X(net27));
 sky130_fd_sc_hd__and2_1 \u_host.eco_245  (.A(\u_host.eco_244_net ),
    .B(\u_host.eco_216_net ),
    .X(\u_host.eco_246_net ));
 sky130_fd_sc_hd__nand2_2 \u_host.eco_247 (.A(net27),
    .B(\u_host.u_queue.u_tracker_reset_sync.stage[1] ),
    .Y(\u_host.eco_248_net ));
 sky130_fd_sc_hd__o21ai_0 \u_host.eco_249 (.A1(\u_host.revc_id_bit ),
    .A2(\u_host.eco_248_net ),
    .B1(\u_host.eco_240_net ),
    .Y(\u_host.eco_250_net ));
 sky130_fd_sc_hd__sdfrtp_1 \u_host.u_ahb.hrdata[0]$_DFFE_PN0P_  (.CLK(clk),
    .D(\u_host.eco_250_net ),
    .Q(hrdata[0]));
endmodule
