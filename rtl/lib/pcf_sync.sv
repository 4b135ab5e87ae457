// Two-flop synchronizer
module pcf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bus may only pass here while it is held stable or changes one bit at
  // a time. The flops have no reset, so they keep sampling through a reset
  // of their own domain and show the far side's true level when it ends.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
