// Result queue of one partition
module pcf_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        cov_valid,
  output logic        cov_ready,
  input  logic [5:0]  cov_slot,
  input  logic [63:0] cov_data,
  input  logic [2:0]  cov_status,

  output logic        head_valid,
  output logic [5:0]  head_slot,
  output logic [63:0] head_data,
  output logic [2:0]  head_status,
  input  logic        pop,
  output logic        taken
);

  localparam int DEPTH = 4;

  // Circular buffer, so that a pop moves only the read pointer
  logic [DEPTH-1:0][5:0]   entry_slot;
  logic [DEPTH-1:0][63:0]  entry_data;
  logic [DEPTH-1:0][2:0]   entry_status;
  logic [1:0]              write_ptr;
  logic [1:0]              read_ptr;
  logic [2:0]              count;
  logic [2:0]              count_next;
  logic                    ready_q;
  logic                    ready_pin_q;

  // cov_ready is gated with the port copy of the synchronised reset, which
  // asserts asynchronously, so no result is taken in the cycle a reset begins.
  // It comes from a copy of ready_q that drives only the pin, so that the copy
  // can stand beside the partition while ready_q stays with the entries' clock
  // gates; the wire from ready_q to the far partition's pin missed its budget.
  assign cov_ready = ready_pin_q && port_rst_n;

  always_comb begin
    taken = cov_valid && cov_ready;
    count_next = count + 3'(taken) - 3'(pop);
  end

  // The free entry at the write pointer takes the pins in every cycle that
  // the queue has room, so that the late cov_valid only moves the pointer and
  // opens no clock gate.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    pcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q && write_ptr == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [5:0]  slot_q;
    logic [63:0] data_q;
    logic [2:0]  status_q;

    always_ff @(posedge entry_clk) begin
      slot_q <= cov_slot;
      data_q <= cov_data;
      status_q <= cov_status;
    end

    assign entry_slot[e] = slot_q;
    assign entry_data[e] = data_q;
    assign entry_status[e] = status_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
      ready_q <= 1'b0;
      ready_pin_q <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 2'(taken);
      read_ptr <= read_ptr + 2'(pop);
      count <= count_next;
      ready_q <= (count_next < 3'(DEPTH));
      ready_pin_q <= (count_next < 3'(DEPTH));
      head_valid <= (count_next != 3'd0);
    end
  end

  assign head_slot = entry_slot[read_ptr];
  assign head_data = entry_data[read_ptr];
  assign head_status = entry_status[read_ptr];

`ifndef SYNTHESIS
  // Checked once a reset has been seen, since every register may hold
  // anything before the first edge that samples the reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pop && count == 3'd0));
    end
  end
`endif

endmodule
