// AHB-Lite slave of the sampler registers and the fabric side of their crossing.
// A mapped 32-bit access loads the crossing's address, direction and write data,
// raises the request and holds HREADYOUT low until the texture side's acknowledge
// arrives; the request then falls. Those three crossing registers have no reset
// and load only outside reset, so the texture side always finds its own request's
// address and data, even when a fabric reset cuts the transfer short.
module pcf_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Crossing to tex_clk
  output logic        xfer_req,
  output logic [3:0]  xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        tex_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        tex_rst_n
);

  // Acknowledge and texture reset, synchronised
  logic xfer_ack;
  logic tex_out_of_reset;
  logic tex_in_reset;

  pcf_sync #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({tex_ack, tex_rst_n}),
    .q   ({xfer_ack, tex_out_of_reset})
  );

  assign tex_in_reset = !tex_out_of_reset;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    DATA    = 3'd1,
    REQUEST = 3'd2,
    WAIT    = 3'd3,
    ERROR_1 = 3'd4,
    ERROR_2 = 3'd5
  } state_e;

  state_e state;
  logic   hreadyout_q;
  logic   hresp_q;

  // The response pins are gated with the reset register and the port copy
  // of the synchronised reset, so a fabric reset shows HREADYOUT high and
  // OKAY from the edge after the one that samples it.
  assign ahb_hreadyout = hreadyout_q || !port_rst_n;
  assign ahb_hresp = hresp_q && port_rst_n;

  // Address phase, sampled from the pins
  logic       start;
  logic       mapped;
  logic       legal;

  always_comb begin
    start = ahb_hsel && ahb_hready && ahb_htrans[1] && (state == IDLE || state == ERROR_2);
    case (ahb_haddr)
      12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
    legal = mapped && (ahb_hsize == 3'd2) && !tex_in_reset;
  end

  always_ff @(posedge clk) begin
    if (rst_n && start && legal) begin
      xfer_addr <= ahb_haddr[5:2];
      xfer_write <= ahb_hwrite;
    end
    if (rst_n && state == DATA) begin
      xfer_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xfer_req <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_2: begin
          hresp_q <= 1'b0;
          hreadyout_q <= 1'b1;
          if (start && legal) begin
            state <= DATA;
            hreadyout_q <= 1'b0;
          end else if (start) begin
            state <= ERROR_1;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          state <= REQUEST;
        end
        REQUEST: begin
          // The previous handshake must have closed before a new request rises
          if (tex_in_reset) begin
            state <= ERROR_1;
            hresp_q <= 1'b1;
          end else if (!xfer_ack) begin
            xfer_req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (tex_in_reset) begin
            xfer_req <= 1'b0;
            state <= ERROR_1;
            hresp_q <= 1'b1;
          end else if (xfer_ack) begin
            xfer_req <= 1'b0;
            state <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        ERROR_1: begin
          state <= ERROR_2;
          hreadyout_q <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data, stable on the texture side while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == WAIT && xfer_ack && !xfer_write) begin
      ahb_hrdata <= xfer_rdata;
    end
  end

endmodule
