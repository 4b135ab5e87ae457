// Probe stepper: issues a quad's probe slots LANES at a time in the order A0, A1 at an even
// probe, A0, A1 at the next odd probe, then the same for pair B. Each pixel keeps the
// positions of its current even and odd probe, and both move on by four half steps once the
// pair's block of four slots has gone. Taps are clamped to the tile here, and the offsets
// that the compare array needs for the reference depth travel in the group metadata.
module pcf_stepper
  import pcf_pkg::*;
  import pcf_probe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         fp_valid,
  output logic                         fp_ready,
  input  probe_quad_t                  fp_quad,

  output logic                         grp_valid,
  input  logic                         grp_ready,
  output logic [LANES-1:0]             grp_live,
  output logic [LANES-1:0][3:0][5:0]   grp_x,
  output logic [LANES-1:0][3:0][5:0]   grp_y,
  output logic                         grp_last,
  output meta_t                        grp_meta,

  output logic [4:0]                   probes_issued
);

  logic        active;
  probe_quad_t current;
  logic [6:0]  slot_base;
  logic        advance;
  logic        step;

  // Slot decode per lane. It is decoded a cycle ahead from the next slot base and held in
  // registers, so that the pixel selects, which fan out to some 200 bits each, start at a
  // register. Each lane's pixel is a one-hot choice of four pixels and of the even or odd
  // probe, and role_meta is a second copy of role for the metadata fields.
  typedef struct packed {
    logic [LANES-1:0]         live;
    logic [LANES-1:0][3:0]    role;
    logic [LANES-1:0][3:0]    role_meta;
    logic [LANES-1:0]         odd;
    logic [1:0]               block_end;
    logic                     first;
    logic                     last;
  } decode_t;

  function automatic decode_t decode(logic [6:0] base, logic [4:0] probes);
    decode_t    value;
    logic [6:0] slot_count;
    slot_count = (probes == 5'd1) ? 7'd4 : {probes, 2'b00};
    value = '0;
    value.first = base == '0;
    value.last = (base + 7'(LANES)) >= slot_count;
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] slot_index;
      logic [1:0] role;
      slot_index = base + 7'(l);
      value.live[l] = slot_index < slot_count;
      if (probes == 5'd1) begin
        role = slot_index[1:0];
      end else begin
        role = {slot_index[2], slot_index[0]};
        value.odd[l] = slot_index[1];
        if (value.live[l] && slot_index[1:0] == 2'd3) begin
          value.block_end[slot_index[2]] = 1'b1;
        end
      end
      value.role[l] = 4'b0001 << role;
      value.role_meta[l] = 4'b0001 << role;
    end
    return value;
  endfunction

  decode_t slot;

  assign advance = !grp_valid || grp_ready;
  assign fp_ready = advance && (!active || slot.last);
  assign step = active && advance;

  // Taps, clamps and offsets
  function automatic logic [11:0] clamp(logic signed [14:0] value, logic [11:0] low, logic [11:0] high);
    if (value < $signed({3'b000, low})) begin
      return low;
    end
    if (value > $signed({3'b000, high})) begin
      return high;
    end
    return value[11:0];
  endfunction

  logic [LANES-1:0][3:0][5:0] tap_x, tap_y;
  logic [LANES-1:0]           lane_clip;
  meta_t                      meta;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      probe_pixel_t       pix;
      logic signed [25:0] qu, qv;
      logic signed [14:0] x0, x1, y0, y1;
      logic [11:0]        xc0, xc1, yc0, yc1;
      logic               clip_x, clip_y;
      logic signed [25:0] du, dv;

      pix = '0;
      qu = '0;
      qv = '0;
      for (int r = 0; r < 4; r++) begin
        if (slot.role_meta[l][r]) begin
          pix = pix | current.pix[r];
        end
        if (slot.role[l][r]) begin
          qu = qu | (slot.odd[l] ? current.pix[r].qu_odd : current.pix[r].qu_even);
          qv = qv | (slot.odd[l] ? current.pix[r].qv_odd : current.pix[r].qv_even);
        end
      end
      x0 = 15'($signed(qu[25:12]));
      y0 = 15'($signed(qv[25:12]));
      x1 = x0 + 15'sd1;
      y1 = y0 + 15'sd1;
      xc0 = clamp(x0, current.x_lo, current.x_hi);
      xc1 = clamp(x1, current.x_lo, current.x_hi);
      yc0 = clamp(y0, current.y_lo, current.y_hi);
      yc1 = clamp(y1, current.y_lo, current.y_hi);
      clip_x = (current.clip_x_lo && x0 < $signed({3'b000, current.x_lo}))
            || (current.clip_x_hi && x1 > $signed({3'b000, current.x_hi}));
      clip_y = (current.clip_y_lo && y0 < $signed({3'b000, current.y_lo}))
            || (current.clip_y_hi && y1 > $signed({3'b000, current.y_hi}));
      lane_clip[l] = slot.live[l] && pix.live && (clip_x || clip_y);

      tap_x[l][0] = xc0[5:0];
      tap_x[l][1] = xc1[5:0];
      tap_x[l][2] = xc0[5:0];
      tap_x[l][3] = xc1[5:0];
      tap_y[l][0] = yc0[5:0];
      tap_y[l][1] = yc0[5:0];
      tap_y[l][2] = yc1[5:0];
      tap_y[l][3] = yc1[5:0];

      du = {x0[13:0], 12'h800} - $signed({2'b00, pix.u});
      dv = {y0[13:0], 12'h800} - $signed({2'b00, pix.v});
      meta.lane[l].zref = pix.zref;
      meta.lane[l].du = du[24:0];
      meta.lane[l].dv = dv[24:0];
      meta.lane[l].fu = qu[11:4];
      meta.lane[l].fv = qv[11:4];
      meta.lane[l].pixel = pix.pixel;
      meta.lane[l].live = slot.live[l] && pix.live;
    end
    meta.dzdu = current.dzdu;
    meta.dzdv = current.dzdv;
    meta.func = current.func;
    meta.slot = current.slot;
    meta.probes = current.probes;
    meta.first = slot.first;
    meta.last = slot.last;
    meta.clip = |lane_clip;
    meta.fill_error = current.fill_error;
    meta.degenerate = current.degenerate;
  end

  // Quad state and position update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (fp_ready) begin
      active <= fp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fp_ready) begin
      current <= fp_quad;
      slot_base <= '0;
      slot <= decode('0, fp_quad.probes);
    end else if (step) begin
      slot_base <= slot_base + 7'(LANES);
      slot <= decode(slot_base + 7'(LANES), current.probes);
      for (int r = 0; r < 4; r++) begin
        if (slot.block_end[r / 2]) begin
          current.pix[r].qu_even <= current.pix[r].qu_even + 26'(current.step_u);
          current.pix[r].qv_even <= current.pix[r].qv_even + 26'(current.step_v);
          current.pix[r].qu_odd <= current.pix[r].qu_odd + 26'(current.step_u);
          current.pix[r].qv_odd <= current.pix[r].qv_odd + 26'(current.step_v);
        end
      end
    end
  end

  // Group register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else if (advance) begin
      grp_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      grp_live <= slot.live;
      grp_x <= tap_x;
      grp_y <= tap_y;
      grp_last <= slot.last;
      grp_meta <= meta;
    end
  end

  // Quad-probe count for the performance counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probes_issued <= '0;
    end else begin
      probes_issued <= (fp_ready && fp_valid) ? fp_quad.probes : 5'd0;
    end
  end

endmodule
