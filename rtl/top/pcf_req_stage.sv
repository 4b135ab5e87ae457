// Request stage: pin registers, tile key and a three-entry queue ahead of the dispatcher.
// Each accepted quad gets its centre and tile origin in the cycle after the pin
// register, and enters the queue with a match bit per partition that says whether
// that partition's table entry has the quad's key. The bits follow the table:
// when the dispatcher loads a new tile into a partition, every queued quad
// compares its key with the loaded one, so the dispatcher never compares keys.
// The queue is a ring, so a dispatch moves only the read pointer.
module pcf_req_stage
  import pcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [REQ_W-1:0]         req_quad,

  input  logic                     open,
  input  tile_t [PARTS-1:0]        table_tile,
  input  logic                     load_valid,
  input  logic [1:0]               load_part,
  input  logic                     pop,

  output logic                     head_valid,
  output quad_t                    head_quad,
  output tile_t                    head_tile,
  output logic [PARTS-1:0]         head_match,
  output logic                     empty
);

  localparam int DEPTH = 3;
  localparam int SLICES = 8;
  localparam int SLICE_W = (REQ_W + SLICES - 1) / SLICES;

  // Pin registers
  logic  pin_valid;
  quad_t pin_quad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_quad <= quad_t'(req_quad);
  end

  // Quad centre
  logic [25:0] sum_u;
  logic [25:0] sum_v;
  logic [11:0] cx;
  logic [11:0] cy;

  always_comb begin
    sum_u = 26'(pin_quad.pix[0].u) + 26'(pin_quad.pix[1].u) + 26'(pin_quad.pix[2].u) + 26'(pin_quad.pix[3].u);
    sum_v = 26'(pin_quad.pix[0].v) + 26'(pin_quad.pix[1].v) + 26'(pin_quad.pix[2].v) + 26'(pin_quad.pix[3].v);
    cx = sum_u[25:14];
    cy = sum_v[25:14];
  end

  // Tile origin, clamped into the padded map
  // In units of 8 texels across and 4 down the origin is 4*(cx/32) - 2 and
  // 8*(cy/32) - 4, and the upper clamp is the padded size minus the tile size.
  // With c = cx/32 and w = width_m1/32, the clamp applies exactly when c >= w,
  // so the test needs no subtraction, and the clamped origin comes from the
  // map size alone. The same holds down the map.
  logic [6:0] col;
  logic [6:0] row;
  logic       col_zero;
  logic       row_zero;
  logic       col_clamp;
  logic       row_clamp;
  logic [8:0] ox_max;
  logic [9:0] oy_max;
  tile_t      new_tile;

  always_comb begin
    col = cx[11:5];
    row = cy[11:5];
    col_zero = (col == 7'd0);
    row_zero = (row == 7'd0);
    col_clamp = (col >= pin_quad.width_m1[11:5]);
    row_clamp = (row >= pin_quad.height_m1[11:5]);
    ox_max = (pin_quad.width_m1[11:5] == 7'd0) ? 9'd0 : {pin_quad.width_m1[11:5] - 7'd1, 2'b00};
    oy_max = (pin_quad.height_m1[11:5] == 7'd0) ? 10'd0 : {pin_quad.height_m1[11:5] - 7'd1, 3'b000};
    new_tile.base = pin_quad.base;
    new_tile.height_m1 = pin_quad.height_m1;
    new_tile.width_m1 = pin_quad.width_m1;
    if (col_zero) begin
      new_tile.ox8 = 9'd0;
    end else if (col_clamp) begin
      new_tile.ox8 = ox_max;
    end else begin
      new_tile.ox8 = {col - 7'd1, 2'b10};
    end
    if (row_zero) begin
      new_tile.oy4 = 10'd0;
    end else if (row_clamp) begin
      new_tile.oy4 = oy_max;
    end else begin
      new_tile.oy4 = {row - 7'd1, 3'b100};
    end
  end

  // Key compare against a held tile, without building the new origin first
  function automatic logic same_key(input tile_t held);
    logic x_equal;
    logic y_equal;
    if (col_zero) begin
      x_equal = (held.ox8 == 9'd0);
    end else if (col_clamp) begin
      x_equal = (held.ox8 == ox_max);
    end else begin
      x_equal = (held.ox8[1:0] == 2'b10) && ({1'b0, col} == {1'b0, held.ox8[8:2]} + 8'd1);
    end
    if (row_zero) begin
      y_equal = (held.oy4 == 10'd0);
    end else if (row_clamp) begin
      y_equal = (held.oy4 == oy_max);
    end else begin
      y_equal = (held.oy4[2:0] == 3'b100) && ({1'b0, row} == {1'b0, held.oy4[9:3]} + 8'd1);
    end
    same_key = x_equal && y_equal && held.base == pin_quad.base
               && held.width_m1 == pin_quad.width_m1 && held.height_m1 == pin_quad.height_m1;
  endfunction

  // Queue
  quad_t [DEPTH-1:0]             entry_quad;
  tile_t [DEPTH-1:0]             entry_tile;
  logic [DEPTH-1:0][PARTS-1:0]   entry_match;
  logic [1:0]                    write_ptr;
  logic [1:0]                    tile_ptr;
  logic [1:0]                    match_ptr;
  logic [SLICES-1:0][1:0]        quad_ptr;
  logic [1:0]                    count;
  logic [1:0]                    count_next;
  logic                          ready_q;

  // The head read is split into slices, each with its own copy of the read
  // position, because one register would drive some 1,200 multiplexer selects.
  always_comb begin
    for (int b = 0; b < REQ_W; b++) begin
      head_quad[b] = entry_quad[quad_ptr[b / SLICE_W]][b];
    end
  end
  assign head_tile = entry_tile[tile_ptr];
  assign head_match = entry_match[match_ptr];
  assign head_valid = (count != 2'd0);

  // Match bits after this cycle's table load
  // same[e][f] says that entries e and f hold one key. It is kept from the
  // writes, so a table load only selects bits and never compares keys.
  logic [DEPTH-1:0][DEPTH-1:0]   same;
  logic [DEPTH-1:0]              new_same;
  logic [DEPTH-1:0][PARTS-1:0]   kept_match;
  logic [PARTS-1:0]              new_match;

  always_comb begin
    for (int f = 0; f < DEPTH; f++) begin
      new_same[f] = same_key(entry_tile[f]);
    end
    for (int e = 0; e < DEPTH; e++) begin
      for (int p = 0; p < PARTS; p++) begin
        if (load_valid && load_part == 2'(p)) begin
          kept_match[e][p] = same[e][tile_ptr];
        end else begin
          kept_match[e][p] = entry_match[e][p];
        end
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      if (load_valid && load_part == 2'(p)) begin
        new_match[p] = new_same[tile_ptr];
      end else begin
        new_match[p] = same_key(table_tile[p]);
      end
    end
    count_next = count - 2'(pop) + 2'(pin_valid);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int f = 0; f < DEPTH; f++) begin
        if (e == f) begin
          same[e][f] <= 1'b1;
        end else if (pin_valid && write_ptr == 2'(e)) begin
          same[e][f] <= new_same[f];
        end else if (pin_valid && write_ptr == 2'(f)) begin
          same[e][f] <= new_same[e];
        end
      end
    end
  end

  // Entry payloads, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    pcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_valid && write_ptr == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    quad_t quad_q;
    tile_t tile_q;

    always_ff @(posedge entry_clk) begin
      quad_q <= pin_quad;
      tile_q <= new_tile;
    end

    assign entry_quad[e] = quad_q;
    assign entry_tile[e] = tile_q;

    always_ff @(posedge clk) begin
      if (pin_valid && write_ptr == 2'(e)) begin
        entry_match[e] <= new_match;
      end else begin
        entry_match[e] <= kept_match[e];
      end
    end
  end

  // The read position is held in tile_ptr, match_ptr and quad_ptr, one copy per group of readers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      tile_ptr <= 2'd0;
      match_ptr <= 2'd0;
      quad_ptr <= '0;
      count <= 2'd0;
    end else begin
      if (pin_valid) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        tile_ptr <= (tile_ptr == 2'(DEPTH - 1)) ? 2'd0 : tile_ptr + 2'd1;
        match_ptr <= (match_ptr == 2'(DEPTH - 1)) ? 2'd0 : match_ptr + 2'd1;
        for (int k = 0; k < SLICES; k++) begin
          quad_ptr[k] <= (quad_ptr[k] == 2'(DEPTH - 1)) ? 2'd0 : quad_ptr[k] + 2'd1;
        end
      end
      count <= count_next;
    end
  end

  // Ready, registered
  // A quad may already sit in the pin register and another may be accepted
  // at the next edge, so ready stays high only while the queue keeps room
  // for both. The port is gated with the reset register and the port copy of
  // the synchronised reset, so no quad is taken once the reset begins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= open && (3'(count_next) + 3'(ready_q) <= 3'd2);
    end
  end

  assign req_ready = ready_q && port_rst_n;
  assign empty = !pin_valid && (count == 2'd0);

`ifndef SYNTHESIS
  // Checked once a reset has been seen, since every register may hold
  // anything before the first edge that samples the reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Queue never overflows
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(pin_valid && count - 2'(pop) == 2'(DEPTH)));
      assert (!(pop && count == 2'd0));
    end
  end
`endif

endmodule
