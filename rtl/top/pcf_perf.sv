// Performance counters
module pcf_perf
  import pcf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  result_sent,
  input  logic [PARTS-1:0][4:0] cov_probes,
  input  logic                  load_started,
  input  logic                  miss_sent,
  input  logic [PARTS-1:0]      replay,
  input  logic                  copy_loaded,

  output logic [5:0][31:0]      counters,
  output logic [5:0][2:0]       carries
);

  // Events, registered first because some come straight from ready pins
  logic                  result_q;
  logic [PARTS-1:0][4:0] probes_q;
  logic                  load_q;
  logic                  miss_q;
  logic [PARTS-1:0]      replay_q;
  logic                  copy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_q <= 1'b0;
      probes_q <= '0;
      load_q <= 1'b0;
      miss_q <= 1'b0;
      replay_q <= '0;
      copy_q <= 1'b0;
    end else begin
      result_q <= result_sent;
      probes_q <= cov_probes;
      load_q <= load_started;
      miss_q <= miss_sent;
      replay_q <= replay;
      copy_q <= copy_loaded;
    end
  end

  // Increments
  logic [5:0][6:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= 7'(result_q);
      increment[1] <= 7'(probes_q[0]) + 7'(probes_q[1]) + 7'(probes_q[2]) + 7'(probes_q[3]);
      increment[2] <= 7'(load_q);
      increment[3] <= 7'(miss_q);
      increment[4] <= 7'(replay_q[0]) + 7'(replay_q[1]) + 7'(replay_q[2]) + 7'(replay_q[3]);
      increment[5] <= 7'(copy_q);
    end
  end

  // Counters, in bytes
  // A carry out of byte j reaches byte j + 1 a cycle later. Until then it
  // stands in carries[k][j], with weight 2^(8j + 8), and a reader adds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
      carries <= '0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        {carries[k][0], counters[k][7:0]} <= 9'(counters[k][7:0]) + 9'(increment[k]);
        {carries[k][1], counters[k][15:8]} <= 9'(counters[k][15:8]) + 9'(carries[k][0]);
        {carries[k][2], counters[k][23:16]} <= 9'(counters[k][23:16]) + 9'(carries[k][1]);
        counters[k][31:24] <= counters[k][31:24] + 8'(carries[k][2]);
      end
    end
  end

endmodule
