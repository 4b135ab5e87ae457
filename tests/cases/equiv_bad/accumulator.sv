// Small accumulator that the equivalence check is tried on
module accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        add_valid,
  input  logic [15:0] addend,
  output logic [19:0] total,
  output logic        overflow,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic [15:0] addend_q;
  logic        add_valid_q;
  logic [20:0] sum;

  always_ff @(posedge clk) begin
    addend_q <= addend;
    add_valid_q <= add_valid;
  end

  assign sum = {1'b0, total} + {5'b0, addend_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      overflow <= 1'b0;
    end else if (add_valid_q) begin
      total <= sum[19:0];
      overflow <= overflow | sum[20];
    end
  end

  logic scan_unused;

  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
