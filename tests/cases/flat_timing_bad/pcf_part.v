// Hand-made partition with a clock tree of six buffers ahead of its two registers
module pcf_part (tex_clk, d_in, q_out);
  input tex_clk;
  input d_in;
  output q_out;

  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire stage;

  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(tex_clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.A(clock_4), .Y(clock_5));
  BUFx2_ASAP7_75t_R clock_buffer_6 (.A(clock_5), .Y(clock_6));

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_6), .D(d_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clock_6), .D(stage), .QN(q_out));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
