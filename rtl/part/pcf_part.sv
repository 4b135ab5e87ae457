// Partition: filters the quads of one resident 64x64 depth tile. Commands pass through the
// command queue to footprint setup and the probe stepper, whose groups of taps read the
// sixteen depth banks through the crossbar; the compare array and the reduction turn the
// texels into coverage, which leaves through the output queue. Every port is registered at
// the pin. An MBIST read command on mbist_cmd in cycle t shows its fail bit on mbist_fail in
// cycle t+5.
module pcf_part
  import pcf_pkg::*;
  import pcf_probe_pkg::*;
(
  input  logic                   tex_clk,
  input  logic                   tex_rst_n,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [CMD_W-1:0]       cmd_data,

  output logic                   win_valid,
  input  logic                   win_ready,
  output logic [TILE_W-1:0]      win_tile,

  input  logic                   fill_valid,
  input  logic [8:0]             fill_sector,
  input  logic [FILL_W-1:0]      fill_data,
  input  logic                   fill_error,
  input  logic                   fill_last,

  output logic                   cov_valid,
  input  logic                   cov_ready,
  output logic [5:0]             cov_slot,
  output logic [63:0]            cov_data,
  output logic [2:0]             cov_status,
  output logic                   cov_replay,
  output logic [4:0]             cov_probes,

  input  logic [MBIST_CMD_W-1:0] mbist_cmd,
  output logic [BANKS-1:0]       mbist_fail,

  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Reset register
  logic rst_n;

  always_ff @(posedge tex_clk) begin
    rst_n <= tex_rst_n;
  end

  // Command queue and tile load
  logic  quad_valid;
  logic  quad_ready;
  cmd_t  quad;
  logic  quad_tile_error;
  logic  quad_read_done;
  logic  result_taken;
  logic  fill_valid_q;
  logic  fill_error_q;
  logic  fill_last_q;
  logic  fill_open;

  pcf_cmd_queue u_cmd_queue (
    .clk             (tex_clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad            (quad),
    .quad_tile_error (quad_tile_error),
    .quad_read_done  (quad_read_done),
    .result_taken    (result_taken),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_tile        (win_tile),
    .fill_valid      (fill_valid_q),
    .fill_error      (fill_error_q),
    .fill_last       (fill_last_q),
    .fill_open       (fill_open)
  );

  // Footprint setup and probe stepper
  logic                       fp_valid;
  logic                       fp_ready;
  probe_quad_t                fp_quad;
  logic                       grp_valid;
  logic                       grp_ready;
  logic [LANES-1:0]           grp_live;
  logic [LANES-1:0][3:0][5:0] grp_x;
  logic [LANES-1:0][3:0][5:0] grp_y;
  logic                       grp_last;
  meta_t                      grp_meta;
  logic [4:0]                 probes_issued;

  pcf_setup u_setup (
    .clk             (tex_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad            (quad),
    .quad_tile_error (quad_tile_error),
    .fp_valid        (fp_valid),
    .fp_ready        (fp_ready),
    .fp_quad         (fp_quad)
  );

  pcf_stepper u_stepper (
    .clk           (tex_clk),
    .rst_n         (rst_n),
    .fp_valid      (fp_valid),
    .fp_ready      (fp_ready),
    .fp_quad       (fp_quad),
    .grp_valid     (grp_valid),
    .grp_ready     (grp_ready),
    .grp_live      (grp_live),
    .grp_x         (grp_x),
    .grp_y         (grp_y),
    .grp_last      (grp_last),
    .grp_meta      (grp_meta),
    .probes_issued (probes_issued)
  );

  // Crossbar and depth banks
  logic [BANKS-1:0]            read_ce;
  logic [BANKS-1:0][7:0]       read_addr;
  logic [BANKS-1:0][31:0]      read_data;
  logic                        rd_valid;
  logic [LANES-1:0]            rd_live;
  logic [LANES-1:0][3:0][31:0] rd_texel;
  meta_t                       rd_meta;
  logic [LANES-1:1][39:0]      rd_dzdu;
  logic [LANES-1:1][39:0]      rd_dzdv;
  logic                        replay;
  mbist_cmd_t                  mbist_cmd_q;
  logic [BANKS-1:0]            bank_fail;

  pcf_crossbar u_crossbar (
    .clk            (tex_clk),
    .rst_n          (rst_n),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_live       (grp_live),
    .grp_x          (grp_x),
    .grp_y          (grp_y),
    .grp_last       (grp_last),
    .grp_meta       (grp_meta),
    .bank_ce        (read_ce),
    .bank_addr      (read_addr),
    .bank_rdata     (read_data),
    .rd_valid       (rd_valid),
    .rd_live        (rd_live),
    .rd_texel       (rd_texel),
    .rd_meta        (rd_meta),
    .rd_dzdu        (rd_dzdu),
    .rd_dzdv        (rd_dzdv),
    .quad_read_done (quad_read_done),
    .replay         (replay)
  );

  pcf_bank_array u_banks (
    .clk          (tex_clk),
    .rst_n        (rst_n),
    .read_ce      (read_ce),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .fill_valid   (fill_valid),
    .fill_sector  (fill_sector),
    .fill_data    (fill_data),
    .fill_error   (fill_error),
    .fill_last    (fill_last),
    .fill_open    (fill_open),
    .fill_valid_q (fill_valid_q),
    .fill_error_q (fill_error_q),
    .fill_last_q  (fill_last_q),
    .mbist_cmd    (mbist_cmd_q),
    .mbist_fail   (bank_fail)
  );

  // Compare array and reduction
  logic        pass_valid;
  pass_group_t pass_group;
  logic        res_valid;
  logic [5:0]  res_slot;
  logic [63:0] res_cov;
  logic [2:0]  res_status;

  pcf_compare u_compare (
    .clk        (tex_clk),
    .rst_n      (rst_n),
    .rd_valid   (rd_valid),
    .rd_live    (rd_live),
    .rd_texel   (rd_texel),
    .rd_meta    (rd_meta),
    .rd_dzdu    (rd_dzdu),
    .rd_dzdv    (rd_dzdv),
    .pass_valid (pass_valid),
    .pass_group (pass_group)
  );

  pcf_reduce u_reduce (
    .clk        (tex_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pass_valid (pass_valid),
    .pass_group (pass_group),
    .res_valid  (res_valid),
    .res_slot   (res_slot),
    .res_cov    (res_cov),
    .res_status (res_status)
  );

  // Output queue
  pcf_out_queue u_out_queue (
    .clk          (tex_clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_slot     (res_slot),
    .res_cov      (res_cov),
    .res_status   (res_status),
    .cov_valid    (cov_valid),
    .cov_ready    (cov_ready),
    .cov_slot     (cov_slot),
    .cov_data     (cov_data),
    .cov_status   (cov_status),
    .result_taken (result_taken)
  );

  // Counter pulses for the top
  always_ff @(posedge tex_clk) begin
    if (!rst_n) begin
      cov_replay <= 1'b0;
      cov_probes <= '0;
    end else begin
      cov_replay <= replay;
      cov_probes <= probes_issued;
    end
  end

  // MBIST command and fail registers
  mbist_cmd_t mbist_cmd_in;

  assign mbist_cmd_in = mbist_cmd_t'(mbist_cmd);

  always_ff @(posedge tex_clk) begin
    if (!rst_n) begin
      mbist_cmd_q.mode <= 1'b0;
      mbist_cmd_q.valid <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_cmd_q.mode <= mbist_cmd_in.mode;
      mbist_cmd_q.valid <= mbist_cmd_in.valid;
      mbist_fail <= bank_fail;
    end
  end

  always_ff @(posedge tex_clk) begin
    mbist_cmd_q.write <= mbist_cmd_in.write;
    mbist_cmd_q.compare <= mbist_cmd_in.compare;
    mbist_cmd_q.background <= mbist_cmd_in.background;
    mbist_cmd_q.addr <= mbist_cmd_in.addr;
  end

  // Scan chains are stitched in the layout
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = '0;

endmodule
