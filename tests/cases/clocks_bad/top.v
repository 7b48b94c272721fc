module dcoh (clk, ring_clk, rst_n, ring_rst_n, scan_in, data_in, data_out, ring_in, ring_out, host_req_ready);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_in;
  input data_in;
  input ring_in;
  output data_out;
  output ring_out;
  output host_req_ready;
  wire tie_high;
  wire trunk1;
  wire trunk2;
  wire trunk3;
  wire trunk4;
  wire trunk5;
  wire trunk6;
  wire trunk7;
  wire trunk8;
  wire trunk9;
  wire trunk10;
  wire trunk11;
  wire trunk12;
  wire late1;
  wire late2;
  wire late3;
  wire late4;
  wire late5;
  wire late6;
  wire late7;
  wire late8;
  wire spine_data;
  wire spine_ring;
  wire slice_out0;
  wire slice_out1;
  wire slice_out2;
  wire slice_out3;
  wire slice_out4;
  wire slice_out5;
  wire slice_out6;
  wire slice_out7;
  wire ring0;
  wire ring1;
  wire ring2;
  wire ring3;
  wire ring5;
  wire ring6;
  wire ring7;
  wire spine_in1;
  wire spine_in2;
  wire spine_in3;
  wire spine_in4;
  wire spine_in5;
  wire spine_in6;
  wire spine_in7;

  BUFx2_ASAP7_75t_R u_trunk1 (.A(clk), .Y(trunk1));
  BUFx2_ASAP7_75t_R u_trunk2 (.A(trunk1), .Y(trunk2));
  BUFx2_ASAP7_75t_R u_trunk3 (.A(trunk2), .Y(trunk3));
  BUFx2_ASAP7_75t_R u_trunk4 (.A(trunk3), .Y(trunk4));
  BUFx2_ASAP7_75t_R u_trunk5 (.A(trunk4), .Y(trunk5));
  BUFx2_ASAP7_75t_R u_trunk6 (.A(trunk5), .Y(trunk6));
  BUFx2_ASAP7_75t_R u_trunk7 (.A(trunk6), .Y(trunk7));
  BUFx2_ASAP7_75t_R u_trunk8 (.A(trunk7), .Y(trunk8));
  BUFx2_ASAP7_75t_R u_trunk9 (.A(trunk8), .Y(trunk9));
  BUFx2_ASAP7_75t_R u_trunk10 (.A(trunk9), .Y(trunk10));
  BUFx2_ASAP7_75t_R u_trunk11 (.A(trunk10), .Y(trunk11));
  BUFx2_ASAP7_75t_R u_trunk12 (.A(trunk11), .Y(trunk12));
  BUFx2_ASAP7_75t_R u_late1 (.A(trunk12), .Y(late1));
  BUFx2_ASAP7_75t_R u_late2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_R u_late3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_R u_late4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_R u_late5 (.A(late4), .Y(late5));
  BUFx2_ASAP7_75t_R u_late6 (.A(late5), .Y(late6));
  BUFx2_ASAP7_75t_R u_late7 (.A(late6), .Y(late7));
  BUFx2_ASAP7_75t_R u_late8 (.A(late7), .Y(late8));

  DFFHQNx1_ASAP7_75t_R u_spine_launch (.D(data_in), .CLK(trunk12), .QN(spine_data));
  DFFHQNx1_ASAP7_75t_R u_spine_capture0 (.D(slice_out0), .CLK(trunk12), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R u_spine_capture1 (.D(slice_out1), .CLK(trunk12), .QN(spine_in1));
  DFFHQNx1_ASAP7_75t_R u_spine_capture2 (.D(slice_out2), .CLK(trunk12), .QN(spine_in2));
  DFFHQNx1_ASAP7_75t_R u_spine_capture3 (.D(slice_out3), .CLK(trunk12), .QN(spine_in3));
  DFFHQNx1_ASAP7_75t_R u_spine_capture4 (.D(slice_out4), .CLK(trunk12), .QN(spine_in4));
  DFFHQNx1_ASAP7_75t_R u_spine_capture5 (.D(slice_out5), .CLK(trunk12), .QN(spine_in5));
  DFFHQNx1_ASAP7_75t_R u_spine_capture6 (.D(slice_out6), .CLK(trunk12), .QN(spine_in6));
  DFFHQNx1_ASAP7_75t_R u_spine_capture7 (.D(slice_out7), .CLK(trunk12), .QN(spine_in7));
  TIEHIx1_ASAP7_75t_R u_tie (.H(tie_high));
  DFFASRHQNx1_ASAP7_75t_R u_port_reset (.D(tie_high), .CLK(trunk12), .RESETN(rst_n), .SETN(tie_high), .QN(host_req_ready));
  DFFHQNx1_ASAP7_75t_R u_spine_ring (.D(ring_in), .CLK(ring_clk), .QN(spine_ring));

  dcoh_slice u_slice0 (.clk(trunk12), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out0), .ring_in(spine_ring), .ring_out(ring0));
  dcoh_slice u_slice1 (.clk(trunk12), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out1), .ring_in(ring0), .ring_out(ring1));
  dcoh_slice u_slice2 (.clk(trunk12), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out2), .ring_in(ring1), .ring_out(ring2));
  dcoh_slice u_slice3 (.clk(trunk12), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out3), .ring_in(ring2), .ring_out(ring3));
  dcoh_slice u_slice4 (.clk(trunk12), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out4), .ring_in(ring5), .ring_out(ring_out));
  dcoh_slice u_slice5 (.clk(trunk12), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out5), .ring_in(ring6), .ring_out(ring5));
  dcoh_slice u_slice6 (.clk(trunk12), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out6), .ring_in(ring7), .ring_out(ring6));
  dcoh_slice u_slice7 (.clk(late8), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_in(scan_in),
    .data_in(spine_data), .data_out(slice_out7), .ring_in(ring3), .ring_out(ring7));
endmodule
