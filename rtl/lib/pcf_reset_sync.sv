// Reset synchronizer, asserted asynchronously and released on the clock
module pcf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_port_n
);

  // The first stage feeds only the second, as a synchronizer must. The port
  // copy is the same register's output; layout gives it a net of its own.
  logic meta;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_out_n <= meta;
    end
  end

  assign rst_port_n = rst_out_n;

endmodule
