// Hand-made top that clocks the partition pins as ordinary sinks, with nine
// buffers between its source register and the partitions, and a gate from
// each reset's register to each handshake that it guards
module pcf_top (tex_clk, d_in, q_out, tex_rst_n, fab_clk, fab_rst_n, l2_req_valid, l2_rsp_ready, req_ready,
  res_valid, ahb_hreadyout, ahb_hresp);
  input tex_clk;
  input d_in;
  output q_out;
  input tex_rst_n;
  input fab_clk;
  input fab_rst_n;
  output l2_req_valid;
  output l2_rsp_ready;
  output req_ready;
  output res_valid;
  output ahb_hreadyout;
  output ahb_hresp;

  wire source_q;
  wire hop_0;
  wire hop_1;
  wire hop_2;
  wire hop_3;
  wire hop_4;
  wire hop_5;
  wire hop_6;
  wire hop_7;
  wire hop_8;
  wire part_q_0;
  wire part_q_1;
  wire part_q_2;
  wire part_q_3;
  wire pair_low;
  wire pair_high;
  wire sink_d;
  wire fab_q;
  wire tex_rst_q;
  wire fab_rst_q;

  DFFHQNx1_ASAP7_75t_R source (.CLK(tex_clk), .D(d_in), .QN(source_q));
  BUFx2_ASAP7_75t_R hop_buffer_0 (.A(source_q), .Y(hop_0));
  BUFx2_ASAP7_75t_R hop_buffer_1 (.A(hop_0), .Y(hop_1));
  BUFx2_ASAP7_75t_R hop_buffer_2 (.A(hop_1), .Y(hop_2));
  BUFx2_ASAP7_75t_R hop_buffer_3 (.A(hop_2), .Y(hop_3));
  BUFx2_ASAP7_75t_R hop_buffer_4 (.A(hop_3), .Y(hop_4));
  BUFx2_ASAP7_75t_R hop_buffer_5 (.A(hop_4), .Y(hop_5));
  BUFx2_ASAP7_75t_R hop_buffer_6 (.A(hop_5), .Y(hop_6));
  BUFx2_ASAP7_75t_R hop_buffer_7 (.A(hop_6), .Y(hop_7));
  BUFx2_ASAP7_75t_R hop_buffer_8 (.A(hop_7), .Y(hop_8));

  pcf_part u_part0 (.tex_clk(tex_clk), .d_in(hop_8), .q_out(part_q_0));
  pcf_part u_part1 (.tex_clk(tex_clk), .d_in(hop_8), .q_out(part_q_1));
  pcf_part u_part2 (.tex_clk(tex_clk), .d_in(hop_8), .q_out(part_q_2));
  pcf_part u_part3 (.tex_clk(tex_clk), .d_in(hop_8), .q_out(part_q_3));

  AND2x2_ASAP7_75t_R pair_0 (.A(part_q_0), .B(part_q_1), .Y(pair_low));
  AND2x2_ASAP7_75t_R pair_1 (.A(part_q_2), .B(part_q_3), .Y(pair_high));
  AND2x2_ASAP7_75t_R pair_2 (.A(pair_low), .B(pair_high), .Y(sink_d));
  DFFHQNx1_ASAP7_75t_R sink (.CLK(tex_clk), .D(sink_d), .QN(q_out));

  DFFHQNx1_ASAP7_75t_R \u_reset.tex_rst_q  (.CLK(tex_clk), .D(tex_rst_n), .QN(tex_rst_q));
  AND2x2_ASAP7_75t_R gate_l2_req_valid (.A(tex_rst_q), .B(source_q), .Y(l2_req_valid));
  AND2x2_ASAP7_75t_R gate_l2_rsp_ready (.A(tex_rst_q), .B(source_q), .Y(l2_rsp_ready));
  AND2x2_ASAP7_75t_R gate_req_ready (.A(tex_rst_q), .B(source_q), .Y(req_ready));
  AND2x2_ASAP7_75t_R gate_res_valid (.A(tex_rst_q), .B(source_q), .Y(res_valid));
  DFFHQNx1_ASAP7_75t_R fab_source (.CLK(fab_clk), .D(d_in), .QN(fab_q));
  DFFHQNx1_ASAP7_75t_R \u_reset.fab_rst_q  (.CLK(fab_clk), .D(fab_rst_n), .QN(fab_rst_q));
  AND2x2_ASAP7_75t_R gate_ahb_hreadyout (.A(fab_rst_q), .B(fab_q), .Y(ahb_hreadyout));
  AND2x2_ASAP7_75t_R gate_ahb_hresp (.A(fab_rst_q), .B(fab_q), .Y(ahb_hresp));
endmodule
