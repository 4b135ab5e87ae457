// Result queue in front of the cov_ output register. cov_ready arrives late in the cycle, so
// every register it steers takes both of its next values from the start of the cycle and
// cov_ready picks one of them in the last gate.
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
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = INDEX_W + 1;

  typedef struct packed {
    logic [5:0]  slot;
    logic [63:0] cov;
    logic [2:0]  status;
  } entry_t;

  entry_t               fifo [DEPTH];
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W-1:0]   read_index;
  logic [COUNT_W-1:0]   count;
  entry_t               incoming;
  entry_t               next_entry;
  entry_t               held_entry;
  logic                 fifo_empty;
  logic                 available;

  assign incoming = '{slot: res_slot, cov: res_cov, status: res_status};
  assign fifo_empty = count == '0;
  assign available = !fifo_empty || res_valid;
  assign result_taken = cov_valid && cov_ready;

  // Next state when the output register is free (taken or empty) and when it holds
  logic                 free_push, held_push, held_pop;
  logic [COUNT_W-1:0]   free_count, held_count;
  logic [INDEX_W-1:0]   free_write, held_write, free_read, held_read;

  assign free_push = res_valid && !fifo_empty;
  assign held_push = cov_valid ? res_valid : free_push;
  assign held_pop = !cov_valid && !fifo_empty;
  assign free_count = fifo_empty ? '0 : count + COUNT_W'(res_valid) - 1'b1;
  assign held_count = cov_valid ? count + COUNT_W'(res_valid) : free_count;
  assign free_write = write_index + INDEX_W'(free_push);
  assign held_write = write_index + INDEX_W'(held_push);
  assign free_read = read_index + INDEX_W'(!fifo_empty);
  assign held_read = read_index + INDEX_W'(held_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      cov_valid <= 1'b0;
    end else begin
      count <= cov_ready ? free_count : held_count;
      write_index <= cov_ready ? free_write : held_write;
      read_index <= cov_ready ? free_read : held_read;
      cov_valid <= available || (cov_valid && !cov_ready);
    end
  end

  // Output register
  assign next_entry = fifo_empty ? incoming : fifo[read_index];
  assign held_entry = cov_valid ? entry_t'({cov_slot, cov_data, cov_status}) : next_entry;

  always_ff @(posedge clk) begin
    if (count < COUNT_W'(DEPTH)) begin
      fifo[write_index] <= incoming;
    end
    {cov_slot, cov_data, cov_status} <= cov_ready ? next_entry : held_entry;
  end

endmodule
