// Dispatcher: tile table, partition choice, command registers and invalidate.
// Every cycle the head quad goes to a partition that holds or is loading its tile
// (held first, then the shortest queue), or a tile load is sent to the least
// recently used partition and the quad follows it a cycle later. The choice, the
// table update and the ROB allocation all happen in the cycle before the command
// register, so quads leave back to back.
module pcf_dispatch
  import pcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  // Request queue head
  input  logic                     head_valid,
  input  quad_t                    head_quad,
  input  tile_t                    head_tile,
  input  logic [PARTS-1:0]         head_match,
  input  logic                     req_empty,
  output logic                     pop,
  output logic                     load_valid,
  output logic [1:0]               load_part,
  output tile_t [PARTS-1:0]        table_tile,
  output logic                     req_open,

  // Control
  input  logic                     enable,
  input  logic                     invalidate,
  input  logic                     drain_active,
  output logic                     invalidate_pending,
  output logic [PARTS-1:0]         tile_error,
  output logic                     copy_loaded,

  // Cache
  input  logic                     cache_busy,
  output logic                     clear_start,
  input  logic                     clear_done,
  input  logic [PARTS-1:0]         fill_valid,
  input  logic [PARTS-1:0]         fill_error,
  input  logic [PARTS-1:0]         fill_last,

  // Reorder buffer
  input  logic                     rob_full,
  input  logic [5:0]               rob_slot,
  output logic                     rob_alloc,
  output logic [7:0]               rob_tag,

  // Results taken from each partition
  input  logic [PARTS-1:0]         result_taken,

  // Command register to the partitions
  output logic [PARTS-1:0]         cmd_valid,
  input  logic [PARTS-1:0]         cmd_ready,
  output cmd_t [PARTS-1:0]         cmd_data
);

  localparam int COPY_DEMAND = 64;
  localparam int COPY_IDLE = 2048;
  localparam int IDLE_BIT = $clog2(COPY_IDLE);
  localparam int QUEUE_FULL = 16;

  typedef enum logic [1:0] {
    ST_EMPTY   = 2'd0,
    ST_LOADING = 2'd1,
    ST_HELD    = 2'd2
  } entry_state_e;

  // Tile table
  entry_state_e [PARTS-1:0] state;
  logic [PARTS-1:0]         error;
  logic [PARTS-1:0][4:0]    count;
  logic [PARTS-1:0][4:0]    loads;
  logic [PARTS-1:0][11:0]   idle;
  logic [PARTS-1:0][PARTS-1:0] older;
  logic [6:0]               waited;

  // Invalidate sequence
  typedef enum logic [1:0] {
    INV_IDLE  = 2'd0,
    INV_DRAIN = 2'd1,
    INV_CLEAR = 2'd2
  } inv_state_e;

  inv_state_e inv_state;

  // Command path
  // cmd_ready is registered here, a cycle after the partition wrote it, so
  // that the choice below starts from a register and not from a wire across
  // the die. The partition raises it only with room for three commands: those
  // chosen in the two cycles it does not yet show, and this cycle's.
  logic [PARTS-1:0] ready_q;
  logic [PARTS-1:0] cmd_valid_q;
  logic             cmd_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= cmd_ready;
    end
  end

  // Command path free this cycle
  // A loading partition does not drain, so it takes no quad right behind
  // another; the quad that follows a tile load is let through, and a held
  // partition drains soon enough for back-to-back dispatch.
  logic [PARTS-1:0] path_free;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      path_free[p] = ready_q[p]
                     && !(cmd_valid_q[p] && !cmd_load_q && state[p] == ST_LOADING);
    end
  end

  // Holders and candidates
  logic [PARTS-1:0] holder;
  logic [PARTS-1:0] space;
  logic [PARTS-1:0] held_room;
  logic [PARTS-1:0] loading_room;
  logic [PARTS-1:0] candidates;
  logic [PARTS-1:0] copy_ok;
  logic [PARTS-1:0] spare;
  logic [PARTS-1:0] victims;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      holder[p] = head_match[p] && state[p] != ST_EMPTY && !error[p];
      space[p] = (count[p] < 5'(QUEUE_FULL)) && path_free[p];
      held_room[p] = holder[p] && space[p] && state[p] == ST_HELD;
      loading_room[p] = holder[p] && space[p] && state[p] == ST_LOADING;
      copy_ok[p] = (count[p] == 5'd0) && idle[p][IDLE_BIT];
      spare[p] = (state[p] == ST_EMPTY) || error[p];
    end
    candidates = (|held_room) ? held_room : loading_room;
    if (|holder) begin
      victims = copy_ok;
    end else if (|spare) begin
      victims = spare;
    end else begin
      victims = '1;
    end
  end

  // Shortest queue, lowest number on a tie
  logic [PARTS-1:0] shortest;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      shortest[p] = candidates[p];
      for (int q = 0; q < PARTS; q++) begin
        if (q < p && candidates[q] && count[q] <= count[p]) begin
          shortest[p] = 1'b0;
        end
        if (q > p && candidates[q] && count[q] < count[p]) begin
          shortest[p] = 1'b0;
        end
      end
    end
  end

  // Least recently used of the victims
  logic [PARTS-1:0] oldest;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      oldest[p] = victims[p];
      for (int q = 0; q < PARTS; q++) begin
        if (q != p && victims[q] && !older[p][q]) begin
          oldest[p] = 1'b0;
        end
      end
    end
  end

  // Decision
  logic             go;
  logic             send_quad;
  logic             send_load;
  logic             send_copy;
  logic [PARTS-1:0] target;

  always_comb begin
    go = head_valid && enable && inv_state != INV_CLEAR;
    send_quad = go && (|candidates) && !rob_full;
    send_copy = go && (|holder) && !(|candidates) && (waited == 7'(COPY_DEMAND)) && (|copy_ok);
    send_load = go && !(|holder) && (|(oldest & space));
    if (send_quad) begin
      target = shortest;
    end else if (send_copy || send_load) begin
      target = oldest;
    end else begin
      target = '0;
    end
  end

  logic [1:0] target_index;

  always_comb begin
    target_index = 2'd0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (target[p]) begin
        target_index = 2'(p);
      end
    end
  end

  assign pop = send_quad;
  assign load_valid = send_load || send_copy;
  assign load_part = target_index;
  assign rob_alloc = send_quad;
  assign rob_tag = head_quad.tag;
  assign copy_loaded = send_copy;

  // Command register
  // cmd_valid is gated with the port copy of the synchronised reset, which
  // asserts asynchronously, so no command is passed in the cycle a reset begins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= '0;
    end else begin
      cmd_valid_q <= target;
    end
  end

  assign cmd_valid = cmd_valid_q & {PARTS{port_rst_n}};

  // Command copies
  // Each pair of partitions, the two west of the cache column and the two
  // east of it, has its own copy of the command word, placed between them, so
  // that the broadcast crosses the die in two register stages and not one. A
  // copy for every partition would double the wires along the hub strip. The
  // copies load every cycle; a partition reads its copy only under its own
  // cmd_valid.
  localparam int COPIES = PARTS / 2;

  cmd_t [COPIES-1:0] cmd_copy;

  for (genvar c = 0; c < COPIES; c++) begin : g_cmd
    always_ff @(posedge clk) begin
      cmd_copy[c].tile <= head_tile;
      cmd_copy[c].limit <= head_quad.limit;
      cmd_copy[c].func <= head_quad.func;
      cmd_copy[c].bias <= head_quad.bias;
      cmd_copy[c].dzdy <= head_quad.dzdy;
      cmd_copy[c].dzdx <= head_quad.dzdx;
      cmd_copy[c].dvdy <= head_quad.dvdy;
      cmd_copy[c].dudy <= head_quad.dudy;
      cmd_copy[c].dvdx <= head_quad.dvdx;
      cmd_copy[c].dudx <= head_quad.dudx;
      cmd_copy[c].pix <= head_quad.pix;
      cmd_copy[c].mask <= head_quad.mask;
      cmd_copy[c].slot <= rob_slot;
      cmd_copy[c].load <= !send_quad;
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      cmd_data[p] = cmd_copy[p / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_load_q <= 1'b0;
    end else begin
      cmd_load_q <= !send_quad;
    end
  end

  // Wait for full holders
  always_ff @(posedge clk) begin
    if (!rst_n || pop || load_valid) begin
      waited <= 7'd0;
    end else if (go && (|holder) && !(|candidates) && waited != 7'(COPY_DEMAND)) begin
      waited <= waited + 7'd1;
    end
  end

  // Table update
  logic table_clear;

  for (genvar p = 0; p < PARTS; p++) begin : g_table
    logic table_clk;

    pcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_valid && target[p]),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    tile_t tile_q;

    always_ff @(posedge table_clk) begin
      tile_q <= head_tile;
    end

    assign table_tile[p] = tile_q;
  end

  // Queue counts
  // The choice comes late in the cycle, so both next values are formed first
  // and the choice only selects one. A result taken from a partition counts a
  // cycle later, from a register, because it arrives late from the far
  // partitions; the count is then one too high for a cycle, which is safe.
  logic [PARTS-1:0] taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
    end else begin
      taken_q <= result_taken;
    end
  end

  logic [PARTS-1:0][4:0] count_base;
  logic [PARTS-1:0][4:0] count_up;
  logic [PARTS-1:0][4:0] loads_base;
  logic [PARTS-1:0][4:0] loads_up;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      count_base[p] = count[p] - 5'(taken_q[p]) - 5'(fill_last[p]);
      count_up[p] = count_base[p] + 5'd1;
      loads_base[p] = loads[p] - 5'(fill_last[p]);
      loads_up[p] = loads_base[p] + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || table_clear) begin
      state <= {PARTS{ST_EMPTY}};
      error <= '0;
      count <= '0;
      loads <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        count[p] <= target[p] ? count_up[p] : count_base[p];
        loads[p] <= (load_valid && target[p]) ? loads_up[p] : loads_base[p];
        if (load_valid && target[p]) begin
          state[p] <= ST_LOADING;
          error[p] <= 1'b0;
        end else if (error[p] && count_base[p] == 5'd0) begin
          state[p] <= ST_EMPTY;
          error[p] <= 1'b0;
        end else begin
          if (fill_last[p] && loads[p] == 5'd1) begin
            state[p] <= ST_HELD;
          end
          // An error of an older load, already replaced in the table, is not the entry's
          if (fill_valid[p] && fill_error[p] && loads[p] == 5'd1) begin
            error[p] <= 1'b1;
          end
        end
      end
    end
  end

  // Use times
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= '0;
      for (int p = 0; p < PARTS; p++) begin
        for (int q = 0; q < PARTS; q++) begin
          older[p][q] <= (p < q);
        end
      end
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        // Idle time restarts from the command register, a cycle late, to keep it off the decision path.
        // It stops at COPY_IDLE, a power of two, so one bit shows it.
        if (cmd_valid_q[p]) begin
          idle[p] <= 12'd0;
        end else if (!idle[p][IDLE_BIT]) begin
          idle[p] <= idle[p] + 12'd1;
        end
        for (int q = 0; q < PARTS; q++) begin
          if (target[p] && q != p) begin
            older[p][q] <= 1'b0;
          end else if (target[q] && q != p) begin
            older[p][q] <= 1'b1;
          end
        end
      end
    end
  end

  // Invalidate
  logic quiet;

  always_comb begin
    quiet = req_empty && !(|cmd_valid_q) && !cache_busy;
    for (int p = 0; p < PARTS; p++) begin
      if (count[p] != 5'd0) begin
        quiet = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state <= INV_IDLE;
    end else begin
      case (inv_state)
        INV_IDLE: begin
          if (invalidate) begin
            inv_state <= INV_DRAIN;
          end
        end
        INV_DRAIN: begin
          if (quiet) begin
            inv_state <= INV_CLEAR;
          end
        end
        INV_CLEAR: begin
          if (clear_done) begin
            inv_state <= INV_IDLE;
          end
        end
        default: begin
          inv_state <= INV_IDLE;
        end
      endcase
    end
  end

  assign clear_start = (inv_state == INV_DRAIN) && quiet;
  assign table_clear = (inv_state == INV_CLEAR) && clear_done;
  assign invalidate_pending = (inv_state != INV_IDLE);
  assign req_open = enable && !drain_active && !invalidate_pending;
  assign tile_error = error;

`ifndef SYNTHESIS
  // Checked once a reset has been seen, since every register may hold
  // anything before the first edge that samples the reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Table rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((target & (target - 4'd1)) == 4'd0);
      assert (!(pop && load_valid));
      for (int p = 0; p < PARTS; p++) begin
        assert (!(target[p] && count[p] >= 5'(QUEUE_FULL)));
        assert (!(fill_last[p] && loads[p] == 5'd0));
        assert (!(taken_q[p] && count[p] == 5'd0));
      end
    end
  end
`endif

endmodule
