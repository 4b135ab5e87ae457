// Depth-tile cache: 32 KB, four ways, 64 sets of 128-byte lines, one tile load at a time.
// The walker steps through the tile's lines row by row, reads the four tag macros
// and, two cycles later, either queues a hit for the sector streamer or allocates a
// way and a miss entry. A lookup that finds no free entry or no way out of flight
// rewinds the walker to itself. L2 returns pass a pin stage, are written into the data
// macros from a register stage and forwarded three cycles after the return register, so the streamer
// knows two cycles ahead to keep off the fill bus and the macros.
module pcf_cache
  import pcf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      pin_rst_n,
  input  logic                      scan_en,

  // Tile windows from the partitions
  input  logic [PARTS-1:0]          win_valid,
  output logic [PARTS-1:0]          win_ready,
  input  tile_t [PARTS-1:0]         win_tile,

  // Fill bus
  output logic [PARTS-1:0]          fill_valid,
  output sector_t [PARTS-1:0]       fill_sector,
  output logic [FILL_W-1:0]         fill_data,
  output logic [PARTS-1:0]          fill_error,
  output logic [PARTS-1:0]          fill_last,

  // L2
  output logic                      l2_req_valid,
  input  logic                      l2_req_ready,
  output logic [LINE_ADDR_W-1:0]    l2_req_addr,
  output logic [3:0]                l2_req_id,
  input  logic                      l2_rsp_valid,
  output logic                      l2_rsp_ready,
  input  logic [3:0]                l2_rsp_id,
  input  logic [FILL_W-1:0]         l2_rsp_data,
  input  logic                      l2_rsp_error,
  input  logic                      l2_rsp_last,

  // Control
  input  logic                      clear_start,
  output logic                      clear_done,
  output logic                      drain_active,
  output logic                      busy,
  output logic                      load_started,
  output logic                      miss_sent,

  // Self-test
  input  mbist_cmd_t [11:0]         mbist_cmd,
  output logic [11:0]               mbist_fail
);

  localparam int HIT_DEPTH = 4;

  // Reset drain and tag clear
  logic [9:0] drain_count;
  logic       draining;
  logic       clear_active;
  logic       clear_after_reset;
  logic [5:0] clear_index;
  logic       clear_last;
  logic [3:0] tag_clear;
  logic       plru_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 10'(L2_DRAIN_CYCLES);
    end else if (drain_count != 10'd0) begin
      drain_count <= drain_count - 10'd1;
    end
  end

  assign draining = (drain_count != 10'd0);

  // clear_last marks the cycle that writes set 63. tag_clear holds one copy of
  // clear_active per tag macro, and plru_clear one for the tree bits, to keep
  // each net small. A start sweeps again from set 0 even while the reset's
  // clear runs, so an invalidate always sees the clear_done of its own sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_after_reset <= 1'b1;
      clear_index <= 6'd0;
      clear_last <= 1'b0;
      tag_clear <= '1;
      plru_clear <= 1'b1;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_index <= 6'd0;
      clear_last <= 1'b0;
      tag_clear <= '1;
      plru_clear <= 1'b1;
    end else if (clear_active) begin
      clear_index <= clear_index + 6'd1;
      clear_last <= (clear_index == 6'd62);
      if (clear_last) begin
        clear_active <= 1'b0;
        clear_after_reset <= 1'b0;
        tag_clear <= '0;
        plru_clear <= 1'b0;
      end
    end
  end

  assign clear_done = clear_last;
  assign drain_active = draining || (clear_active && clear_after_reset);

  // Port handshakes
  // The L2 handshakes are gated with the reset register as well as the port
  // copy of the synchronised reset, so they fall just after the edge that
  // samples the reset, on a timed path. The fill bus and window handshakes
  // inside the block keep the port copy alone.
  // The return port is ready whenever the cache is out of reset, from the
  // first edge after the reset ends; the reset copy is itself a register.
  logic req_valid_q;

  assign l2_rsp_ready = pin_rst_n;
  assign l2_req_valid = req_valid_q && pin_rst_n;

  // Window arbitration, round-robin
  // The requests are registered at the cache, because the far partition's
  // win_valid could not cross the die and pass the choice within one cycle.
  // A request taken in the offer cycle is cleared at once, so the register
  // never shows a request that the partition has already dropped; the cache
  // is busy with the tile from the cycle after the offer in any case.
  logic              tile_active;
  logic [PARTS-1:0]  win_ready_q;
  logic [PARTS-1:0]  win_valid_q;
  logic              offer;
  logic [1:0]        offer_part;
  logic [1:0]        rr_next;
  logic [1:0]        pick;
  logic              pick_valid;
  logic              last_sent;

  always_comb begin
    pick = 2'd0;
    pick_valid = 1'b0;
    for (int k = PARTS - 1; k >= 0; k--) begin
      if (win_valid_q[2'(k) + rr_next]) begin
        pick = 2'(k) + rr_next;
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      win_valid_q <= '0;
    else
      win_valid_q <= win_valid & ~win_ready_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ready_q <= '0;
      offer <= 1'b0;
      offer_part <= 2'd0;
      rr_next <= 2'd0;
    end else if (offer) begin
      win_ready_q <= '0;
      offer <= 1'b0;
    end else if (pick_valid && !tile_active && !clear_active && !draining) begin
      win_ready_q[pick] <= 1'b1;
      offer <= 1'b1;
      offer_part <= pick;
      rr_next <= pick + 2'd1;
    end
  end

  assign win_ready = win_ready_q & {PARTS{port_rst_n}};
  assign load_started = offer;

  // Tile registers
  tile_t      tile;
  logic [1:0] tile_part;
  logic       preparing;
  logic       summing;
  logic       starting;
  logic [11:0] product_high;
  logic [10:0] product_low;
  logic [7:0] blocks_x;
  logic [7:0] blocks_y;
  logic [7:0] row_step;
  logic [2:0] lx_last;
  logic [3:0] ly_last;
  logic [8:0] sector_last;
  logic [11:0] origin_x;
  logic [14:0] row_offset;

  logic tile_clk;

  pcf_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile <= win_tile[offer_part];
    tile_part <= offer_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      preparing <= 1'b0;
      summing <= 1'b0;
      starting <= 1'b0;
    end else begin
      preparing <= offer;
      summing <= preparing;
      starting <= summing;
      if (offer) begin
        tile_active <= 1'b1;
      end else if (last_sent) begin
        tile_active <= 1'b0;
      end
    end
  end

  // Tile size and first block row
  // The row offset takes two cycles before the walker starts, as two partial
  // products and then their sum, because the multiply and the base add do not
  // fit in one period.
  always_comb begin
    blocks_x = {1'b0, tile.width_m1[11:5]} + 8'd1;
    blocks_y = {1'b0, tile.height_m1[11:5]} + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (preparing) begin
      product_high <= 12'(tile.oy4[9:6] * blocks_x);
      product_low <= 11'(tile.oy4[5:3] * blocks_x);
      row_step <= blocks_x;
      lx_last <= (blocks_x == 8'd1) ? 3'd3 : 3'd7;
      ly_last <= (blocks_y == 8'd1) ? 4'd7 : 4'd15;
      sector_last <= 9'h1ff >> (2'(blocks_x == 8'd1) + 2'(blocks_y == 8'd1));
      origin_x <= {tile.ox8, 3'b000};
    end
    if (summing) begin
      row_offset <= {product_high, 3'b000} + 15'(product_low);
    end
  end

  // Walker
  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [27:0] block_row;
    logic [2:0]  lx;
    logic [3:0]  ly;
  } walk_t;

  walk_t      walk;
  walk_t      walk_next;
  logic       walk_done;
  logic       walk_last;
  logic       issue;
  logic       rewind;
  logic [5:0] walk_set;

  always_comb begin
    walk_next = walk;
    walk_last = 1'b0;
    if (walk.lx == lx_last) begin
      walk_next.x = origin_x;
      walk_next.lx = 3'd0;
      walk_next.y = walk.y + 12'd4;
      walk_next.ly = walk.ly + 4'd1;
      if (walk.y[4:2] == 3'd7) begin
        walk_next.block_row = walk.block_row + 28'(row_step);
      end
      walk_last = (walk.ly == ly_last);
    end else begin
      walk_next.x = walk.x + 12'd8;
      walk_next.lx = walk.lx + 3'd1;
    end
    walk_set = {walk.block_row[0] ^ walk.x[5], walk.y[4:2], walk.x[4:3]};
  end

  // Lookup stages A (tags being read) and B (tags in the wrappers' read registers)
  logic       a_valid;
  logic [5:0] a_set;
  logic [5:0] a_plru_set;
  walk_t      a_walk;
  logic       b_valid;
  logic [LINE_ADDR_W-1:0] b_line;
  walk_t      b_walk;
  logic [3:0] inflight_q;
  logic [3:0][27:0] tag_rdata;

  // Miss table
  logic [L2_IDS-1:0]                        mt_valid;
  logic [L2_IDS-1:0]                        mt_request;
  logic [L2_IDS-1:0]                        mt_error;
  logic [L2_IDS-1:0][LINE_ADDR_W-1:0]       mt_line;
  logic [L2_IDS-1:0][1:0]                   mt_way;
  logic [L2_IDS-1:0][6:0]                   mt_pos;

  // Hit queue
  logic [HIT_DEPTH-1:0]       hq_valid;
  logic [HIT_DEPTH-1:0][5:0]  hq_set;
  logic [HIT_DEPTH-1:0][1:0]  hq_way;
  logic [HIT_DEPTH-1:0][6:0]  hq_pos;
  logic [2:0]                 hq_count;

  // Return pin registers
  logic              r0_valid;
  logic [3:0]        r0_id;
  logic [3:0]        r0_id_copy;
  logic [FILL_W-1:0] r0_data;
  logic              r0_error;
  logic              r0_last;
  logic              r0_use;
  logic              tag_write;
  logic              r1_valid;
  logic [3:0]        tag_write_way;
  logic              r1_last;
  logic [3:0]        r1_id;
  logic [5:0]        r1_set;
  logic [1:0]        r1_way;
  logic [26:0]       r1_tag;

  always_comb begin
    hq_count = 3'(hq_valid[0]) + 3'(hq_valid[1]) + 3'(hq_valid[2]) + 3'(hq_valid[3]);
    r0_use = r0_valid && !draining;
    tag_write = r1_valid && r1_last;
    // A lookup issued while stage B rewinds only reads the tags and is dropped
    issue = tile_active && !preparing && !summing && !starting && !walk_done && !tag_write && !clear_active
            && (hq_count + 3'(a_valid) + 3'(b_valid) < 3'(HIT_DEPTH));
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      walk.x <= origin_x;
      walk.y <= {tile.oy4, 2'b00};
      walk.block_row <= tile.base + 28'(row_offset);
      walk.lx <= 3'd0;
      walk.ly <= 4'd0;
    end else if (rewind) begin
      walk <= b_walk;
    end else if (issue) begin
      walk <= walk_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || starting || rewind) begin
      walk_done <= 1'b0;
    end else if (issue && walk_last) begin
      walk_done <= 1'b1;
    end
  end

  // Busy ways of the set in stage A
  // A way is busy while its line is awaited from the L2 or queued for the
  // streamer, and this cycle's allocation or hit in stage B counts too.
  logic       alloc;
  logic [1:0] victim;
  logic [1:0] hit_index;
  logic       hit;
  logic [3:0] inflight_a;

  always_comb begin
    inflight_a = '0;
    for (int i = 0; i < L2_IDS; i++) begin
      if (mt_valid[i] && mt_line[i][5:0] == a_set) begin
        inflight_a[mt_way[i]] = 1'b1;
      end
    end
    for (int e = 0; e < HIT_DEPTH; e++) begin
      if (hq_valid[e] && hq_set[e] == a_set) begin
        inflight_a[hq_way[e]] = 1'b1;
      end
    end
  end

  // This cycle's allocation or hit in stage B is added to the busy ways a cycle
  // later, from prior_*, so the tag compare stays off the inflight_q path.
  logic       prior_touch;
  logic       prior_same;
  logic [1:0] prior_way;
  logic [3:0] inflight_b;

  always_ff @(posedge clk) begin
    prior_touch <= (b_valid && hit) || alloc;
    prior_same <= b_valid && (b_line[5:0] == a_set);
    prior_way <= hit ? hit_index : victim;
  end

  always_comb begin
    inflight_b = inflight_q;
    if (prior_touch && prior_same) begin
      inflight_b[prior_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rewind) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= issue && !rewind;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_set <= walk_set;
    a_plru_set <= walk_set;
    a_walk <= walk;
    b_line <= {a_walk.block_row + 28'(a_walk.x[11:5]), a_walk.y[4:2], a_walk.x[4:3]};
    b_walk <= a_walk;
    inflight_q <= inflight_a;
  end

  // Tree bits after an access: point the root and the leaf away from the way
  function automatic logic [2:0] touched(input logic [2:0] bits, input logic [1:0] way);
    touched = bits;
    if (way[1]) begin
      touched[0] = 1'b0;
      touched[2] = !way[0];
    end else begin
      touched[0] = 1'b1;
      touched[1] = !way[0];
    end
  endfunction

  // Tag compare, stage B
  logic       touch_q;
  logic [5:0] touch_set_q;
  logic [1:0] touch_way_q;
  logic [3:0] hit_way;
  logic [2:0] plru;
  logic [63:0][2:0] plru_bits;
  logic [2:0] plru_b;
  logic       left_blocked;
  logic       right_blocked;
  logic       go_right;
  logic       mt_full;
  logic [3:0] free_index;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_way[w] = tag_rdata[w][27] && (tag_rdata[w][26:0] == b_line[32:6]) && !inflight_b[w];
    end
    hit = |hit_way;
    hit_index = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_way[w]) begin
        hit_index = 2'(w);
      end
    end

    // Tree pseudo-LRU, stepping round ways in flight
    plru = plru_b;
    if (touch_q && touch_set_q == b_line[5:0]) begin
      plru = touched(plru, touch_way_q);
    end
    left_blocked = inflight_b[0] && inflight_b[1];
    right_blocked = inflight_b[2] && inflight_b[3];
    go_right = plru[0] ? !right_blocked : left_blocked;
    if (go_right) begin
      if (plru[2]) begin
        victim = inflight_b[3] ? 2'd2 : 2'd3;
      end else begin
        victim = inflight_b[2] ? 2'd3 : 2'd2;
      end
    end else begin
      if (plru[1]) begin
        victim = inflight_b[1] ? 2'd0 : 2'd1;
      end else begin
        victim = inflight_b[0] ? 2'd1 : 2'd0;
      end
    end

    mt_full = &mt_valid;
    free_index = 4'd0;
    for (int i = L2_IDS - 1; i >= 0; i--) begin
      if (!mt_valid[i]) begin
        free_index = 4'(i);
      end
    end

    alloc = b_valid && !hit && !mt_full && !(&inflight_b);
    rewind = b_valid && !hit && (mt_full || (&inflight_b));
  end

  // Pseudo-LRU update, one cycle later
  // The write is registered for timing, and a lookup of the same set in the
  // next cycle takes the bits from the pending update.
  logic       touch;
  logic [1:0] touch_way;

  always_comb begin
    touch = (b_valid && hit) || alloc;
    touch_way = hit ? hit_index : victim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_active) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= touch;
    end
  end

  always_ff @(posedge clk) begin
    touch_set_q <= b_line[5:0];
    touch_way_q <= touch_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || plru_clear) begin
      plru_bits <= '0;
    end else if (touch_q) begin
      plru_bits[touch_set_q] <= touched(plru_bits[touch_set_q], touch_way_q);
    end
  end

  // Tree bits read in stage A, with the update written at the same edge
  always_ff @(posedge clk) begin
    if (touch_q && touch_set_q == a_plru_set) begin
      plru_b <= touched(plru_bits[a_plru_set], touch_way_q);
    end else begin
      plru_b <= plru_bits[a_plru_set];
    end
  end

  // Miss table
  // A pending request is staged in next_* while the port register is busy, so
  // l2_req_ready only chooses between holding the port register and loading
  // it from the stage.
  logic                   req_load;
  logic [3:0]             req_index;
  logic                   req_found;
  logic                   pick_load;
  logic                   picked;
  logic [3:0]             picked_index;
  logic                   stage_load;
  logic                   next_valid;
  logic [LINE_ADDR_W-1:0] next_addr;
  logic [3:0]             next_id;

  always_comb begin
    req_found = 1'b0;
    req_index = 4'd0;
    for (int i = L2_IDS - 1; i >= 0; i--) begin
      if (mt_request[i]) begin
        req_found = 1'b1;
        req_index = 4'(i);
      end
    end
    req_load = !req_valid_q || l2_req_ready;
    stage_load = picked && !next_valid;
    pick_load = (!picked || stage_load) && req_found && !draining;
  end

  // The requesting entry is chosen a cycle before its line is read out, so the
  // priority encoder and the 16-way read are in separate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
    end else if (pick_load) begin
      picked <= 1'b1;
    end else if (stage_load) begin
      picked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      picked_index <= req_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mt_valid <= '0;
      mt_request <= '0;
      mt_error <= '0;
    end else begin
      if (alloc) begin
        mt_valid[free_index] <= 1'b1;
        mt_request[free_index] <= 1'b1;
      end
      if (pick_load) begin
        mt_request[req_index] <= 1'b0;
      end
      if (r0_use) begin
        mt_error[r0_id] <= mt_error[r0_id] | r0_error;
      end
      if (tag_write) begin
        mt_valid[r1_id] <= 1'b0;
        mt_error[r1_id] <= 1'b0;
      end
    end
  end

  // A free entry may be written by every lookup; only an allocation marks it valid
  always_ff @(posedge clk) begin
    if (b_valid && !mt_full) begin
      mt_line[free_index] <= b_line;
      mt_way[free_index] <= victim;
      mt_pos[free_index] <= {b_walk.y[5:2], b_walk.x[5:3]};
    end
  end

  // L2 request stage and port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      if (stage_load) begin
        next_valid <= 1'b1;
      end else if (req_load) begin
        next_valid <= 1'b0;
      end
      if (req_load) begin
        req_valid_q <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      next_addr <= mt_line[picked_index];
      next_id <= picked_index;
    end
  end

  // l2_req_ready arrives late, so it reaches the port register only through
  // the enable of its clock gate.
  logic req_clk;

  pcf_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (req_load),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    l2_req_addr <= next_addr;
    l2_req_id <= next_id;
  end

  assign miss_sent = l2_req_valid && l2_req_ready;

  // Returns
  logic [1:0]        beat;
  logic [5:0]        r0_set;
  logic [1:0]        r0_way;
  logic              r0_line_error;
  logic [6:0]        r1_pos;
  logic [1:0]        r1_sector;
  logic              r1_error;
  logic [FILL_W-1:0] r1_data;
  logic              r2_valid;
  logic [6:0]        r2_pos;
  logic [1:0]        r2_sector;
  logic              r2_error;
  logic [FILL_W-1:0] r2_data;

  // The pins first pass a stage that reads nothing else, so that it can
  // stand beside them: the return register behind it is drawn towards the
  // data macros, and its wire from the pins missed the L2 ports' budget.
  logic              p_valid;
  logic [3:0]        p_id;
  logic [FILL_W-1:0] p_data;
  logic              p_error;
  logic              p_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      r0_valid <= 1'b0;
    end else begin
      p_valid <= l2_rsp_valid && l2_rsp_ready;
      r0_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_id <= l2_rsp_id;
    p_data <= l2_rsp_data;
    p_error <= l2_rsp_error;
    p_last <= l2_rsp_last;
    r0_id <= p_id;
    r0_id_copy <= p_id;
    r0_data <= p_data;
    r0_error <= p_error;
    r0_last <= p_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 2'd0;
    end else if (r0_valid) begin
      beat <= r0_last ? 2'd0 : beat + 2'd1;
    end
  end

  always_comb begin
    r0_set = mt_line[r0_id_copy][5:0];
    r0_way = mt_way[r0_id_copy];
    r0_line_error = mt_error[r0_id] || r0_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      tag_write_way <= '0;
    end else begin
      r1_valid <= r0_use;
      r2_valid <= r1_valid;
      tag_write_way <= {4{r0_use && r0_last}};
    end
  end

  always_ff @(posedge clk) begin
    r1_pos <= mt_pos[r0_id];
    r1_last <= r0_last;
    r1_id <= r0_id;
    r1_set <= r0_set;
    r1_way <= r0_way;
    r1_tag <= mt_line[r0_id][32:6];
    r1_sector <= beat;
    r1_error <= r0_line_error;
    r1_data <= r0_data;
    r2_pos <= r1_pos;
    r2_sector <= r1_sector;
    r2_error <= r1_error;
    r2_data <= r1_data;
  end

  // Hit queue and sector streamer
  // The queue is a ring. Every lookup writes the free entry at hq_write, and
  // only a hit marks it valid, so the tag compare never steers the payload.
  logic       read_go;
  logic [1:0] read_sector;
  logic       hq_pop;
  logic       hq_push;
  logic [1:0] hq_read;
  logic [1:0] hq_write;

  always_comb begin
    read_go = hq_valid[hq_read] && !r0_valid && !r1_valid;
    hq_pop = read_go && (read_sector == 2'd3);
    hq_push = b_valid && hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sector <= 2'd0;
    end else if (read_go) begin
      read_sector <= read_sector + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      hq_set[hq_write] <= b_line[5:0];
      hq_way[hq_write] <= hit_index;
      hq_pos[hq_write] <= {b_walk.y[5:2], b_walk.x[5:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hq_valid <= '0;
      hq_read <= 2'd0;
      hq_write <= 2'd0;
    end else begin
      if (hq_pop) begin
        hq_valid[hq_read] <= 1'b0;
        hq_read <= hq_read + 2'd1;
      end
      if (hq_push) begin
        hq_valid[hq_write] <= 1'b1;
        hq_write <= hq_write + 2'd1;
      end
    end
  end

  logic       h1_valid;
  logic [1:0] h1_sector;
  logic [6:0] h1_pos;
  logic       h2_valid;
  logic [1:0] h2_sector;
  logic [6:0] h2_pos;
  logic [7:0][127:0] data_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h2_valid <= 1'b0;
    end else begin
      h1_valid <= read_go;
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    h1_sector <= read_sector;
    h1_pos <= hq_pos[hq_read];
    h2_sector <= h1_sector;
    h2_pos <= h1_pos;
  end

  // Fill bus register
  logic [8:0] remaining;
  logic       at_last;
  logic [PARTS-1:0] fill_valid_q;
  logic [PARTS-1:0] fill_last_q;
  logic       fill_go;
  logic [1:0] fill_sector_index;
  logic [6:0] fill_pos;
  logic       fill_err;
  sector_t    fill_where;

  always_comb begin
    fill_go = r2_valid || h2_valid;
    if (r2_valid) begin
      fill_sector_index = r2_sector;
      fill_pos = r2_pos;
      fill_err = r2_error;
    end else begin
      fill_sector_index = h2_sector;
      fill_pos = h2_pos;
      fill_err = 1'b0;
    end
    fill_where.row = {fill_pos[6:3], fill_sector_index[1]};
    fill_where.col = {fill_pos[2:0], fill_sector_index[0]};
    last_sent = fill_go && at_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 9'd0;
      at_last <= 1'b0;
    end else if (starting) begin
      remaining <= sector_last;
      at_last <= 1'b0;
    end else if (fill_go) begin
      remaining <= remaining - 9'd1;
      at_last <= (remaining == 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
      fill_error <= '0;
      fill_last_q <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        fill_valid_q[p] <= fill_go && (tile_part == 2'(p));
        fill_error[p] <= fill_go && (tile_part == 2'(p)) && fill_err;
        fill_last_q[p] <= last_sent && (tile_part == 2'(p));
      end
    end
  end

  assign fill_valid = fill_valid_q & {PARTS{port_rst_n}};
  assign fill_last = fill_last_q & {PARTS{port_rst_n}};

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      fill_sector[p] <= fill_where;
    end
    if (r2_valid) begin
      fill_data <= r2_data;
    end else begin
      fill_data <= {data_rdata[{h2_sector, 1'b1}], data_rdata[{h2_sector, 1'b0}]};
    end
  end

  assign busy = tile_active || offer;

  // Tag macros, one per way
  logic [3:0]       tag_ce;
  logic [3:0]       tag_we;
  logic [3:0][5:0]  tag_addr;
  logic [3:0][27:0] tag_wdata;

  // Every select and data bit comes from a register, and each macro has its own
  // copy of the selects, because the macro pins need some 50 ps of setup.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_we[w] = tag_clear[w] || tag_write_way[w];
      tag_ce[w] = tag_clear[w] || (tag_write_way[w] && r1_way == 2'(w)) || issue;
      if (tag_clear[w]) begin
        tag_addr[w] = clear_index;
      end else if (tag_write_way[w]) begin
        tag_addr[w] = r1_set;
      end else begin
        tag_addr[w] = walk_set;
      end
      tag_wdata[w] = {!r1_error && !tag_clear[w], r1_tag};
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_tag
    pcf_sram_64x28 u_tag (
      .clk        (clk),
      .ce         (tag_ce[w]),
      .we         (tag_we[w]),
      .addr       (tag_addr[w]),
      .wdata      (tag_wdata[w]),
      .rdata      (tag_rdata[w]),
      .mbist_cmd  (mbist_cmd[8 + w]),
      .mbist_fail (mbist_fail[8 + w])
    );
  end

  // Data macros, sector s in macros 2s (low half) and 2s+1
  logic [7:0]       data_ce;
  logic [7:0]       data_we;
  logic [7:0][7:0]  data_addr;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      data_ce[m] = 1'b0;
      data_we[m] = 1'b0;
      data_addr[m] = {hq_set[hq_read], hq_way[hq_read]};
      if (r1_valid && r1_sector == 2'(m / 2)) begin
        data_ce[m] = 1'b1;
        data_we[m] = 1'b1;
        data_addr[m] = {r1_set, r1_way};
      end else if (read_go && read_sector == 2'(m / 2)) begin
        data_ce[m] = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_data
    pcf_sram_256x128 u_data (
      .clk        (clk),
      .ce         (data_ce[m]),
      .we         (data_we[m]),
      .addr       (data_addr[m]),
      .wdata      (r1_data[128 * (m % 2) +: 128]),
      .rdata      (data_rdata[m]),
      .mbist_cmd  (mbist_cmd[m]),
      .mbist_fail (mbist_fail[m])
    );
  end

`ifndef SYNTHESIS
  // Checked once a reset has been seen, since every register may hold
  // anything before the first edge that samples the reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Cache rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(r2_valid && h2_valid));
      assert (!(r0_use && !mt_valid[r0_id]));
      // A return cut by a reset ends while draining, where its beats are dropped
      assert (!(r0_use && r0_last && beat != 2'd3));
      assert (!(alloc && inflight_b[victim]));
      assert (!(alloc && mt_valid[free_index]));
      assert (!(b_valid && hq_valid[hq_write]));
      for (int i = 0; i < L2_IDS; i++) begin
        assert (!(alloc && mt_valid[i] && mt_line[i] == b_line));
      end
    end
  end
`endif

endmodule
