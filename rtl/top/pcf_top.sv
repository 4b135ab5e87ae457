// NANTES-PCF top level: request stage, dispatcher, depth-tile cache, reorder
// buffer, sampler registers, MBIST and TAP around four partitions.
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

  // Resets
  logic             rst_n;
  logic             fab_sync_n;
  logic [PARTS-1:0] part_rst_n;
  logic             port_rst_n;
  logic             pin_rst_n;
  logic             fab_port_n;

  pcf_reset u_reset (
    .tex_clk        (tex_clk),
    .tex_rst_n      (tex_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .tex_rst_sync_n (rst_n),
    .fab_rst_sync_n (fab_sync_n),
    .part_rst_n     (part_rst_n),
    .tex_port_rst_n (port_rst_n),
    .tex_pin_rst_n  (pin_rst_n),
    .fab_pin_rst_n  (fab_port_n)
  );

  // Request stage
  logic                  req_open;
  tile_t [PARTS-1:0]     table_tile;
  logic                  load_valid;
  logic [1:0]            load_part;
  logic                  pop;
  logic                  head_valid;
  quad_t                 head_quad;
  tile_t                 head_tile;
  logic [PARTS-1:0]      head_match;
  logic                  req_empty;

  pcf_req_stage u_req (
    .clk        (tex_clk),
    .rst_n      (rst_n),
    .port_rst_n (pin_rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_quad   (req_quad),
    .open       (req_open),
    .table_tile (table_tile),
    .load_valid (load_valid),
    .load_part  (load_part),
    .pop        (pop),
    .head_valid (head_valid),
    .head_quad  (head_quad),
    .head_tile  (head_tile),
    .head_match (head_match),
    .empty      (req_empty)
  );

  // Dispatcher
  logic                  enable;
  logic                  invalidate;
  logic                  invalidate_pending;
  logic                  drain_active;
  logic [PARTS-1:0]      tile_error;
  logic                  copy_loaded;
  logic                  cache_busy;
  logic                  clear_start;
  logic                  clear_done;
  logic [PARTS-1:0]      fill_valid;
  sector_t [PARTS-1:0]   fill_sector;
  logic [FILL_W-1:0]     fill_data;
  logic [PARTS-1:0]      fill_error;
  logic [PARTS-1:0]      fill_last;
  logic                  rob_full;
  logic [5:0]            rob_slot;
  logic                  rob_alloc;
  logic [7:0]            rob_tag;
  logic [PARTS-1:0]      result_taken;
  logic [PARTS-1:0]      cmd_valid;
  logic [PARTS-1:0]      cmd_ready;
  cmd_t [PARTS-1:0]      cmd_data;

  pcf_dispatch u_dispatch (
    .clk                (tex_clk),
    .rst_n              (rst_n),
    .port_rst_n         (port_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_quad          (head_quad),
    .head_tile          (head_tile),
    .head_match         (head_match),
    .req_empty          (req_empty),
    .pop                (pop),
    .load_valid         (load_valid),
    .load_part          (load_part),
    .table_tile         (table_tile),
    .req_open           (req_open),
    .enable             (enable),
    .invalidate         (invalidate),
    .drain_active       (drain_active),
    .invalidate_pending (invalidate_pending),
    .tile_error         (tile_error),
    .copy_loaded        (copy_loaded),
    .cache_busy         (cache_busy),
    .clear_start        (clear_start),
    .clear_done         (clear_done),
    .fill_valid         (fill_valid),
    .fill_error         (fill_error),
    .fill_last          (fill_last),
    .rob_full           (rob_full),
    .rob_slot           (rob_slot),
    .rob_alloc          (rob_alloc),
    .rob_tag            (rob_tag),
    .result_taken       (result_taken),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data)
  );

  // Depth-tile cache
  logic [PARTS-1:0]      win_valid;
  logic [PARTS-1:0]      win_ready;
  tile_t [PARTS-1:0]     win_tile;
  logic                  load_started;
  logic                  miss_sent;
  mbist_cmd_t [12:0]     top_mbist_cmd;
  logic [12:0]           top_mbist_fail;

  pcf_cache u_cache (
    .clk          (tex_clk),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .pin_rst_n    (pin_rst_n),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_tile     (win_tile),
    .fill_valid   (fill_valid),
    .fill_sector  (fill_sector),
    .fill_data    (fill_data),
    .fill_error   (fill_error),
    .fill_last    (fill_last),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_error (l2_rsp_error),
    .l2_rsp_last  (l2_rsp_last),
    .clear_start  (clear_start),
    .clear_done   (clear_done),
    .drain_active (drain_active),
    .busy         (cache_busy),
    .load_started (load_started),
    .miss_sent    (miss_sent),
    .mbist_cmd    (top_mbist_cmd[11:0]),
    .mbist_fail   (top_mbist_fail[11:0])
  );

  // Partitions and their result queues
  mbist_cmd_t [PARTS-1:0]         part_mbist_cmd;
  logic [PARTS-1:0][BANKS-1:0]    part_mbist_fail;
  logic [PARTS-1:0]               cov_valid;
  logic [PARTS-1:0]               cov_ready;
  logic [PARTS-1:0][5:0]          cov_slot;
  logic [PARTS-1:0][63:0]         cov_data;
  logic [PARTS-1:0][2:0]          cov_status;
  logic [PARTS-1:0][4:0]          cov_probes;
  logic [PARTS-1:0]               cov_replay;
  logic [PARTS-1:0]               queue_valid;
  logic [PARTS-1:0][5:0]          queue_slot;
  logic [PARTS-1:0][63:0]         queue_data;
  logic [PARTS-1:0][2:0]          queue_status;
  logic [PARTS-1:0]               queue_pop;

  // Partitions; their chains are stitched after placement
  pcf_part u_part0 (
    .tex_clk     (tex_clk),
    .tex_rst_n   (part_rst_n[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_ready   (cmd_ready[0]),
    .cmd_data    (cmd_data[0]),
    .win_valid   (win_valid[0]),
    .win_ready   (win_ready[0]),
    .win_tile    (win_tile[0]),
    .fill_valid  (fill_valid[0]),
    .fill_sector (fill_sector[0]),
    .fill_data   (fill_data),
    .fill_error  (fill_error[0]),
    .fill_last   (fill_last[0]),
    .cov_valid   (cov_valid[0]),
    .cov_ready   (cov_ready[0]),
    .cov_slot    (cov_slot[0]),
    .cov_data    (cov_data[0]),
    .cov_status  (cov_status[0]),
    .cov_probes  (cov_probes[0]),
    .cov_replay  (cov_replay[0]),
    .mbist_cmd   (part_mbist_cmd[0]),
    .mbist_fail  (part_mbist_fail[0]),
    .scan_en     (scan_en),
    .scan_in     ({PART_CHAINS{1'b0}}),
    .scan_out    ()
  );

  pcf_part u_part1 (
    .tex_clk     (tex_clk),
    .tex_rst_n   (part_rst_n[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_ready   (cmd_ready[1]),
    .cmd_data    (cmd_data[1]),
    .win_valid   (win_valid[1]),
    .win_ready   (win_ready[1]),
    .win_tile    (win_tile[1]),
    .fill_valid  (fill_valid[1]),
    .fill_sector (fill_sector[1]),
    .fill_data   (fill_data),
    .fill_error  (fill_error[1]),
    .fill_last   (fill_last[1]),
    .cov_valid   (cov_valid[1]),
    .cov_ready   (cov_ready[1]),
    .cov_slot    (cov_slot[1]),
    .cov_data    (cov_data[1]),
    .cov_status  (cov_status[1]),
    .cov_probes  (cov_probes[1]),
    .cov_replay  (cov_replay[1]),
    .mbist_cmd   (part_mbist_cmd[1]),
    .mbist_fail  (part_mbist_fail[1]),
    .scan_en     (scan_en),
    .scan_in     ({PART_CHAINS{1'b0}}),
    .scan_out    ()
  );

  pcf_part u_part2 (
    .tex_clk     (tex_clk),
    .tex_rst_n   (part_rst_n[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_ready   (cmd_ready[2]),
    .cmd_data    (cmd_data[2]),
    .win_valid   (win_valid[2]),
    .win_ready   (win_ready[2]),
    .win_tile    (win_tile[2]),
    .fill_valid  (fill_valid[2]),
    .fill_sector (fill_sector[2]),
    .fill_data   (fill_data),
    .fill_error  (fill_error[2]),
    .fill_last   (fill_last[2]),
    .cov_valid   (cov_valid[2]),
    .cov_ready   (cov_ready[2]),
    .cov_slot    (cov_slot[2]),
    .cov_data    (cov_data[2]),
    .cov_status  (cov_status[2]),
    .cov_probes  (cov_probes[2]),
    .cov_replay  (cov_replay[2]),
    .mbist_cmd   (part_mbist_cmd[2]),
    .mbist_fail  (part_mbist_fail[2]),
    .scan_en     (scan_en),
    .scan_in     ({PART_CHAINS{1'b0}}),
    .scan_out    ()
  );

  pcf_part u_part3 (
    .tex_clk     (tex_clk),
    .tex_rst_n   (part_rst_n[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_ready   (cmd_ready[3]),
    .cmd_data    (cmd_data[3]),
    .win_valid   (win_valid[3]),
    .win_ready   (win_ready[3]),
    .win_tile    (win_tile[3]),
    .fill_valid  (fill_valid[3]),
    .fill_sector (fill_sector[3]),
    .fill_data   (fill_data),
    .fill_error  (fill_error[3]),
    .fill_last   (fill_last[3]),
    .cov_valid   (cov_valid[3]),
    .cov_ready   (cov_ready[3]),
    .cov_slot    (cov_slot[3]),
    .cov_data    (cov_data[3]),
    .cov_status  (cov_status[3]),
    .cov_probes  (cov_probes[3]),
    .cov_replay  (cov_replay[3]),
    .mbist_cmd   (part_mbist_cmd[3]),
    .mbist_fail  (part_mbist_fail[3]),
    .scan_en     (scan_en),
    .scan_in     ({PART_CHAINS{1'b0}}),
    .scan_out    ()
  );

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    pcf_result_queue u_queue (
      .clk         (tex_clk),
      .rst_n       (rst_n),
      .port_rst_n  (port_rst_n),
      .scan_en     (scan_en),
      .cov_valid   (cov_valid[p]),
      .cov_ready   (cov_ready[p]),
      .cov_slot    (cov_slot[p]),
      .cov_data    (cov_data[p]),
      .cov_status  (cov_status[p]),
      .head_valid  (queue_valid[p]),
      .head_slot   (queue_slot[p]),
      .head_data   (queue_data[p]),
      .head_status (queue_status[p]),
      .pop         (queue_pop[p]),
      .taken       (result_taken[p])
    );
  end

  // Reorder buffer
  logic       result_sent;

  pcf_rob u_rob (
    .clk          (tex_clk),
    .rst_n        (rst_n),
    .port_rst_n   (pin_rst_n),
    .scan_en      (scan_en),
    .alloc        (rob_alloc),
    .alloc_tag    (rob_tag),
    .alloc_slot   (rob_slot),
    .full         (rob_full),
    .queue_valid  (queue_valid),
    .queue_slot   (queue_slot),
    .queue_data   (queue_data),
    .queue_status (queue_status),
    .queue_pop    (queue_pop),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .result_sent  (result_sent),
    .mbist_cmd    (top_mbist_cmd[12]),
    .mbist_fail   (top_mbist_fail[12])
  );

  // Performance counters
  logic [5:0][31:0] counters;
  logic [5:0][2:0]  carries;

  pcf_perf u_perf (
    .clk          (tex_clk),
    .rst_n        (rst_n),
    .result_sent  (result_sent),
    .cov_probes   (cov_probes),
    .load_started (load_started),
    .miss_sent    (miss_sent),
    .replay       (cov_replay),
    .copy_loaded  (copy_loaded),
    .counters     (counters),
    .carries      (carries)
  );

  // Sampler registers
  logic        xfer_req;
  logic [3:0]  xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic        tex_ack;
  logic [31:0] xfer_rdata;

  pcf_ahb_slave u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_sync_n),
    .port_rst_n    (fab_port_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .xfer_req      (xfer_req),
    .xfer_addr     (xfer_addr),
    .xfer_write    (xfer_write),
    .xfer_wdata    (xfer_wdata),
    .tex_ack       (tex_ack),
    .xfer_rdata    (xfer_rdata),
    .tex_rst_n     (rst_n)
  );

  pcf_regs u_regs (
    .clk                (tex_clk),
    .rst_n              (rst_n),
    .xfer_req           (xfer_req),
    .xfer_addr          (xfer_addr),
    .xfer_write         (xfer_write),
    .xfer_wdata         (xfer_wdata),
    .tex_ack            (tex_ack),
    .xfer_rdata         (xfer_rdata),
    .enable             (enable),
    .invalidate         (invalidate),
    .invalidate_pending (invalidate_pending),
    .drain_active       (drain_active),
    .tile_error         (tile_error),
    .counters           (counters),
    .carries            (carries)
  );

  // Self-test
  logic                    tap_mode;
  logic                    tap_start;
  logic                    mbist_done;
  logic                    mbist_fail;
  logic [6:0]              mbist_first_macro;
  logic [7:0]              mbist_first_addr;
  logic [MBIST_MACROS-1:0] mbist_fail_vector;

  pcf_mbist u_mbist (
    .clk         (tex_clk),
    .rst_n       (rst_n),
    .tap_mode    (tap_mode),
    .tap_start   (tap_start),
    .part_cmd    (part_mbist_cmd),
    .part_fail   (part_mbist_fail),
    .top_cmd     (top_mbist_cmd),
    .top_fail    (top_mbist_fail),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .first_macro (mbist_first_macro),
    .first_addr  (mbist_first_addr),
    .fail_vector (mbist_fail_vector)
  );

  // trst_n reaches the TAP unsynchronised, as IEEE 1149.1 requires, so the
  // first TCK edge after its release already acts on TMS.
  pcf_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tap_tdi           (tap_tdi),
    .tap_tms           (tap_tms),
    .tap_tdo           (tap_tdo),
    .tap_tdo_en        (tap_tdo_en),
    .mbist_mode        (tap_mode),
    .mbist_start       (tap_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_first_macro (mbist_first_macro),
    .mbist_first_addr  (mbist_first_addr),
    .mbist_fail_vector (mbist_fail_vector)
  );

  // Top chains are stitched after placement
  assign scan_out = '0;

endmodule
