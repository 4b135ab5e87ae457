// Top with an L2 request valid that no reset clears and a floating AHB response
module pcf_top
  import pcf_pkg::*;
(
  input  logic                   tex_clk,
  input  logic                   tex_rst_n,
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   tck,
  input  logic                   trst_n,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_quad,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RES_W-1:0]       res_data,

  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [LINE_ADDR_W-1:0] l2_req_addr,
  output logic [3:0]             l2_req_id,
  input  logic                   l2_rsp_valid,
  output logic                   l2_rsp_ready,
  input  logic [3:0]             l2_rsp_id,
  input  logic [FILL_W-1:0]      l2_rsp_data,
  input  logic                   l2_rsp_error,
  input  logic                   l2_rsp_last,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   tap_tdi,
  input  logic                   tap_tms,
  output logic                   tap_tdo,
  output logic                   tap_tdo_en,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Never reset, so it stays unknown from power-on
  logic l2_valid_q;

  always_ff @(posedge tex_clk)
    l2_valid_q <= l2_valid_q;

  assign l2_req_valid = l2_valid_q;
  assign ahb_hresp = 1'bz;

  assign req_ready = tex_rst_n;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign l2_req_addr = '0;
  assign l2_req_id = '0;
  assign l2_rsp_ready = tex_rst_n;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hrdata = '0;
  assign tap_tdo = 1'b0;
  assign tap_tdo_en = 1'b0;
  assign scan_out = scan_in;

endmodule
