module spmv_lane (core_clk,
    scan_en,
    scan_in,
    data_in,
    data_out);
 input core_clk;
 input scan_en;
 input scan_in;
 input data_in;
 output data_out;

 wire delayed_data;
 wire held_data;
 wire held_scan;

 BUFx2_ASAP7_75t_R hold1 (.A(data_in),
    .Y(delayed_data));
 BUFx2_ASAP7_75t_R hold2 (.A(delayed_data),
    .Y(held_data));
 BUFx2_ASAP7_75t_R hold3 (.A(scan_in),
    .Y(held_scan));
 SDFHx1_ASAP7_75t_R state (.CLK(core_clk),
    .D(held_data),
    .SE(scan_en),
    .SI(scan_in),
    .QN(data_out));
endmodule
