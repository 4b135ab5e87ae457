// Reset synchronizers of the two functional clocks and the texture reset to the partitions
module pcf_reset
  import pcf_pkg::*;
(
  input  logic             tex_clk,
  input  logic             tex_rst_n,
  input  logic             fab_clk,
  input  logic             fab_rst_n,

  output logic             tex_rst_sync_n,
  output logic             fab_rst_sync_n,
  output logic [PARTS-1:0] part_rst_n,
  output logic             tex_port_rst_n,
  output logic             tex_pin_rst_n,
  output logic             fab_pin_rst_n
);

  // Ready and valid pins are gated with the rst_port_n nets, which keep the
  // reset nets' large fan-out off the port paths.
  logic fab_port_rst_n;

  // Reset registers
  // Each reset is sampled like any other input, and its synchronizer and
  // the gates of the neighbours' handshakes take the register, so the ports
  // close at the edge at which the logic behind them enters reset, on
  // register-to-pin paths that the timing views carry. A gate straight from
  // the texture reset pin could not reach the L2 pins from the die's corner
  // within their budget.
  logic tex_rst_q;
  logic fab_rst_q;

  always_ff @(posedge tex_clk) begin
    tex_rst_q <= tex_rst_n;
  end

  always_ff @(posedge fab_clk) begin
    fab_rst_q <= fab_rst_n;
  end

  pcf_reset_sync u_tex (
    .clk        (tex_clk),
    .rst_in_n   (tex_rst_q),
    .rst_out_n  (tex_rst_sync_n),
    .rst_port_n (tex_port_rst_n)
  );

  pcf_reset_sync u_fab (
    .clk        (fab_clk),
    .rst_in_n   (fab_rst_q),
    .rst_out_n  (fab_rst_sync_n),
    .rst_port_n (fab_port_rst_n)
  );

  // Handshakes with the neighbours
  // Their gates also take the reset register that clears the synchronizer,
  // so that a valid or ready falls on a timed path. The timer does not trace
  // a clear pin to its flop's output.
  assign tex_pin_rst_n = tex_port_rst_n && tex_rst_q;
  assign fab_pin_rst_n = fab_port_rst_n && fab_rst_q;

  // Two more stages per partition, placed beside it. They clear together with
  // the first synchronizer, so the partitions enter reset at once and leave it
  // two cycles after the top.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    pcf_reset_sync u_pipe (
      .clk        (tex_clk),
      .rst_in_n   (tex_rst_sync_n),
      .rst_out_n  (part_rst_n[p]),
      .rst_port_n ()
    );
  end

endmodule
