module dcoh_slice (clk, ring_clk, rst_n, ring_rst_n, scan_in, data_in, data_out, ring_in, ring_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_in;
  input data_in;
  output data_out;
  input ring_in;
  output ring_out;
  wire captured;
  wire gated_clk;
  wire low;
  wire reset_seen;
  wire ring_reset_seen;
  wire scan_seen;

  TIELOx1_ASAP7_75t_R u_low (.L(low));
  DFFHQNx1_ASAP7_75t_R u_capture (.D(data_in), .CLK(clk), .QN(captured));
  ICGx1_ASAP7_75t_R u_gate (.ENA(captured), .SE(low), .CLK(clk), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_launch (.D(captured), .CLK(gated_clk), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R u_reset (.D(rst_n), .CLK(clk), .QN(reset_seen));
  DFFHQNx1_ASAP7_75t_R u_scan (.D(scan_in), .CLK(clk), .QN(scan_seen));
  DFFHQNx1_ASAP7_75t_R u_ring (.D(ring_in), .CLK(ring_clk), .QN(ring_out));
  DFFHQNx1_ASAP7_75t_R u_ring_reset (.D(ring_rst_n), .CLK(ring_clk), .QN(ring_reset_seen));
endmodule
