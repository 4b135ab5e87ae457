module unconstrained_case (tex_clk, fab_clk, data_in, fab_in, unread_in, data_out, fab_out);
  input tex_clk;
  input fab_clk;
  input data_in;
  input fab_in;
  input unread_in;
  output data_out;
  output fab_out;

  wire stage;
  wire fab_stage;

  DFFHQNx1_ASAP7_75t_R first (.CLK(tex_clk), .D(data_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second (.CLK(tex_clk), .D(stage), .QN(data_out));
  DFFHQNx1_ASAP7_75t_R unloaded (.CLK(tex_clk), .D(stage), .QN());
  DFFHQNx1_ASAP7_75t_R fab_first (.CLK(fab_clk), .D(fab_in), .QN(fab_stage));
  DFFHQNx1_ASAP7_75t_R fab_second (.CLK(fab_clk), .D(fab_stage), .QN(fab_out));
endmodule
