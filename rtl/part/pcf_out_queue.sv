// Result queue in front of the cov_ output register
module pcf_out_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        res_valid,
  input  logic [5:0]  res_slot,
  input  logic [63:0] res_cov,
  input  logic [2:0]  res_status,

  output logic        cov_valid,
  input  logic        cov_ready,
  output logic [5:0]  cov_slot,
  output logic [63:0] cov_data,
  output logic [2:0]  cov_status,

  output logic        result_taken
);

  localparam int DEPTH = 16;
  localparam int COUNT_W = $clog2(DEPTH) + 1;

  typedef struct packed {
    logic [5:0]  slot;
    logic [63:0] cov;
    logic [2:0]  status;
  } entry_t;

  entry_t                  fifo [DEPTH];
  logic [$clog2(DEPTH)-1:0] write_index;
  logic [$clog2(DEPTH)-1:0] read_index;
  logic [COUNT_W-1:0]       count;
  entry_t                  incoming;
  logic                     fifo_empty;
  logic                     out_free;
  logic                     fifo_push;
  logic                     fifo_pop;

  assign incoming = '{slot: res_slot, cov: res_cov, status: res_status};
  assign fifo_empty = count == '0;
  assign result_taken = cov_valid && cov_ready;
  assign out_free = !cov_valid || cov_ready;
  assign fifo_pop = out_free && !fifo_empty;
  assign fifo_push = res_valid && !(out_free && fifo_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      cov_valid <= 1'b0;
    end else begin
      count <= count + COUNT_W'(fifo_push) - COUNT_W'(fifo_pop);
      if (fifo_push) begin
        write_index <= write_index + 1'b1;
      end
      if (fifo_pop) begin
        read_index <= read_index + 1'b1;
      end
      if (out_free) begin
        cov_valid <= !fifo_empty || res_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count < COUNT_W'(DEPTH)) begin
      fifo[write_index] <= incoming;
    end
    if (out_free) begin
      {cov_slot, cov_data, cov_status} <= fifo_empty ? incoming : fifo[read_index];
    end
  end

endmodule
