// Sampler registers on tex_clk: the texture side of the register crossing.
// A rising request, synchronised here, reads or writes one register and raises the
// acknowledge, which falls after the request does. The edge detector comes out of
// reset as if the request had already been seen, so a request still high from
// before a texture reset is never acted on. A read takes four cycles, to add
// the counters' pending carries a byte at a time, and the acknowledge rises
// with the read data.
module pcf_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from fab_clk
  input  logic        xfer_req,
  input  logic [3:0]  xfer_addr,
  input  logic        xfer_write,
  input  logic [31:0] xfer_wdata,
  output logic        tex_ack,
  output logic [31:0] xfer_rdata,

  // Settings and status
  output logic        enable,
  output logic        invalidate,
  input  logic        invalidate_pending,
  input  logic        drain_active,
  input  logic [3:0]  tile_error,

  // Counters
  input  logic [5:0][31:0] counters,
  input  logic [5:0][2:0]  carries
);

  logic req_sync;
  logic req_seen;
  logic act;
  logic act_q;
  logic act_q2;
  logic act_q3;

  pcf_sync u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
      act_q <= 1'b0;
      act_q2 <= 1'b0;
      act_q3 <= 1'b0;
      tex_ack <= 1'b0;
    end else begin
      req_seen <= req_sync;
      act_q <= act;
      act_q2 <= act_q;
      act_q3 <= act_q2;
      if (act_q3) begin
        tex_ack <= 1'b1;
      end else if (!req_sync) begin
        tex_ack <= 1'b0;
      end
    end
  end

  assign act = req_sync && !req_seen;

  // Register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      invalidate <= 1'b0;
    end else begin
      invalidate <= act && xfer_write && xfer_addr == 4'h1 && xfer_wdata[0];
      if (act && xfer_write && xfer_addr == 4'h0) begin
        enable <= xfer_wdata[0];
      end
    end
  end

  // Read data, held while the acknowledge is high
  logic [31:0] read_value;
  logic [2:0]  read_carries;
  logic [31:0] sum_q;
  logic [2:0]  carries_q;
  logic        byte_carry_q;

  always_comb begin
    read_carries = 3'd0;
    if (xfer_addr >= 4'h4 && xfer_addr <= 4'h9) begin
      read_carries = carries[3'(xfer_addr - 4'h4)];
    end
    case (xfer_addr)
      4'h0: read_value = {31'd0, enable};
      4'h2: read_value = {26'd0, tile_error, drain_active, invalidate_pending};
      4'h4: read_value = counters[0];
      4'h5: read_value = counters[1];
      4'h6: read_value = counters[2];
      4'h7: read_value = counters[3];
      4'h8: read_value = counters[4];
      4'h9: read_value = counters[5];
      default: read_value = 32'd0;
    endcase
  end

  // Pending carries are added to bytes 1, 2 and 3 in turn
  always_ff @(posedge clk) begin
    if (act) begin
      sum_q <= read_value;
      carries_q <= read_carries;
    end
    if (act_q) begin
      {byte_carry_q, sum_q[15:8]} <= 9'(sum_q[15:8]) + 9'(carries_q[0]);
    end
    if (act_q2) begin
      {byte_carry_q, sum_q[23:16]} <= 9'(sum_q[23:16]) + 9'(carries_q[1]) + 9'(byte_carry_q);
    end
    if (act_q3) begin
      xfer_rdata <= {sum_q[31:24] + 8'(carries_q[2]) + 8'(byte_carry_q), sum_q[23:0]};
    end
  end

endmodule
