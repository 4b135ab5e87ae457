// Sampler registers on tex_clk: the texture side of the register crossing.
// A rising request, synchronised here, reads or writes one register and raises the
// acknowledge, which falls after the request does. The edge detector comes out of
// reset as if the request had already been seen, so a request still high from
// before a texture reset is never acted on. A read takes two cycles, and the
// acknowledge rises with the read data.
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
  input  logic [5:0]       carries
);

  logic req_sync;
  logic req_seen;
  logic act;
  logic act_q;

  pcf_sync u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
      act_q <= 1'b0;
      tex_ack <= 1'b0;
    end else begin
      req_seen <= req_sync;
      act_q <= act;
      if (act_q) begin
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
  logic        read_carry;
  logic [31:0] read_q;
  logic        read_carry_q;

  always_comb begin
    read_carry = 1'b0;
    if (xfer_addr >= 4'h4 && xfer_addr <= 4'h9) begin
      read_carry = carries[3'(xfer_addr - 4'h4)];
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

  always_ff @(posedge clk) begin
    if (act) begin
      read_q <= read_value;
      read_carry_q <= read_carry;
    end
    if (act_q) begin
      xfer_rdata <= read_q + {23'd0, read_carry_q, 8'd0};
    end
  end

endmodule
