// Scan chain case, hardened block inputs crossed

module scan_case_top (clk,
    apb_pclk,
    scan_en,
    test_mode,
    enable,
    scan_in,
    scan_out);
 input clk;
 input apb_pclk;
 input scan_en;
 input test_mode;
 input enable;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire part_clk;
 wire top_first_q;
 wire top_second_q;
 wire part_in_0;
 wire part_in_1;
 wire part_out_0;
 wire part_out_1;

 BUFx4_ASAP7_75t_R part_clock_feed (.A(clk),
    .Y(part_clk));
 SDFHx1_ASAP7_75t_R \top_first_q$_DFF_P_  (.CLK(clk),
    .D(top_second_q),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(top_first_q));
 SDFHx1_ASAP7_75t_R \top_second_q$_DFF_P_  (.CLK(clk),
    .D(top_first_q),
    .SE(scan_en),
    .SI(top_first_q),
    .QN(top_second_q));
 BUFx2_ASAP7_75t_R scan_out_0_buffer (.A(top_second_q),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_in_1_buffer (.A(scan_in[1]),
    .Y(part_in_0));
 BUFx2_ASAP7_75t_R scan_in_2_buffer (.A(scan_in[2]),
    .Y(part_in_1));
 scan_case u_part (.clk(part_clk),
    .apb_pclk(apb_pclk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .enable(enable),
    .scan_in({part_in_0,
    part_in_1}),
    .scan_out({part_out_1,
    part_out_0}));
 BUFx2_ASAP7_75t_R scan_out_1_buffer (.A(part_out_0),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R scan_out_2_buffer (.A(part_out_1),
    .Y(scan_out[2]));
endmodule
