// Reset synchronizer, asserted asynchronously and released on the clock
module pcf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_port_n
);

  // rst_port_n is a second output flop with the same input, so it asserts and
  // releases with rst_out_n but drives only the port gates.
  logic meta;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      rst_out_n <= 1'b0;
      rst_port_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_out_n <= meta;
      rst_port_n <= meta;
    end
  end

endmodule
