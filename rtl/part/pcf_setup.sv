// Footprint setup: takes one quad every two cycles, which lets most multipliers serve two
// products of the same quad in successive cycles. It forms the determinant and the
// receiver-plane slopes through a normalized reciprocal table, picks the major axis and
// probe count, and hands the stepper the first two probe positions of every pixel.
module pcf_setup
  import pcf_pkg::*;
  import pcf_probe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        quad_valid,
  output logic        quad_ready,
  input  cmd_t        quad,
  input  logic        quad_tile_error,

  output logic        fp_valid,
  input  logic        fp_ready,
  output probe_quad_t fp_quad
);

  localparam int STAGES = 10;

  // Stage k holds a quad for two cycles, from the edge that loads it until the next quad
  // arrives, so logic in the two cycles after that edge may read it. A shared multiplier
  // works for a quad in stage k and then in stage k+1.
  logic [STAGES:1] valid;
  logic [STAGES:1] entering;
  logic            advance;
  logic            accept;

  assign advance = !valid[STAGES] || fp_ready;
  assign quad_ready = advance && !valid[1];
  assign accept = quad_valid && quad_ready;
  assign entering = {valid[STAGES-1:1], accept};
  assign fp_valid = valid[STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= entering;
    end
  end

  // Stage clocks
  logic [STAGES:1] stage_clk;

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage_gate
    pcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance && entering[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // Fields carried to the output
  typedef struct packed {
    logic [3:0]  mask;
    logic [5:0]  slot;
    logic [2:0]  func;
    logic        fill_error;
    logic [11:0] x_lo;
    logic [11:0] x_hi;
    logic [11:0] y_lo;
    logic [11:0] y_hi;
    logic        clip_x_lo;
    logic        clip_x_hi;
    logic        clip_y_lo;
    logic        clip_y_hi;
  } carry_t;

  // Stage 1: input register
  logic signed [24:0] a1, b1, c1, d1;
  logic signed [32:0] dzdx1, dzdy1;
  logic [3:0][31:0]   z1;
  logic signed [31:0] bias1;
  logic [4:0]         limit1;
  tile_t              tile1;
  logic [3:0][23:0]   u1, v1;
  logic [3:0]         mask1;
  logic [5:0]         slot1;
  logic [2:0]         func1;
  logic               fill_error1;

  always_ff @(posedge stage_clk[1]) begin
    a1 <= quad.dudx;
    b1 <= quad.dudy;
    c1 <= quad.dvdx;
    d1 <= quad.dvdy;
    dzdx1 <= quad.dzdx;
    dzdy1 <= quad.dzdy;
    bias1 <= quad.bias;
    limit1 <= quad.limit;
    tile1 <= quad.tile;
    mask1 <= quad.mask;
    slot1 <= quad.slot;
    func1 <= quad.func;
    fill_error1 <= quad_tile_error;
    for (int i = 0; i < 4; i++) begin
      z1[i] <= quad.pix[i].z;
      u1[i] <= quad.pix[i].u;
      v1[i] <= quad.pix[i].v;
    end
  end

  // Shared multiplier operands: A*D, A*A, B*B, dzdy*C and dzdx*B in the cycle after the
  // handshake, B*C, C*C, D*D, dzdx*D and dzdy*A in the next. The numerators take their
  // products in the other order, so that no two operand registers hold the same values
  // and are joined by synthesis. The operands are registered,
  // to keep the select and its fanout off the multipliers, and load in every cycle that
  // the pipeline advances, to keep the handshake off their clock gate.
  logic               operand_clk;
  logic signed [24:0] det_x, det_y, square1_x, square2_x, numu_y, numv_y;
  logic signed [32:0] numu_x, numv_x;

  pcf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (valid[1]) begin
      det_x <= b1;
      det_y <= c1;
      square1_x <= c1;
      square2_x <= d1;
      numu_x <= dzdx1;
      numu_y <= d1;
      numv_x <= dzdy1;
      numv_y <= a1;
    end else begin
      det_x <= quad.dudx;
      det_y <= quad.dvdy;
      square1_x <= quad.dudx;
      square2_x <= quad.dudy;
      numu_x <= quad.dzdy;
      numu_y <= quad.dvdx;
      numv_x <= quad.dzdx;
      numv_y <= quad.dudy;
    end
  end

  // Products are split in three by the second factor, bits [8:0], [16:9] and [24:17]
  typedef struct packed {
    logic signed [34:0] low;
    logic signed [33:0] middle;
    logic signed [32:0] high;
  } short_product_t;

  typedef struct packed {
    logic signed [42:0] low;
    logic signed [41:0] middle;
    logic signed [40:0] high;
  } long_product_t;

  function automatic short_product_t short_multiply(logic signed [24:0] x, logic signed [24:0] y);
    short_product_t p;
    p.low = x * $signed({1'b0, y[8:0]});
    p.middle = x * $signed({1'b0, y[16:9]});
    p.high = x * $signed(y[24:17]);
    return p;
  endfunction

  function automatic long_product_t long_multiply(logic signed [32:0] x, logic signed [24:0] y);
    long_product_t p;
    p.low = x * $signed({1'b0, y[8:0]});
    p.middle = x * $signed({1'b0, y[16:9]});
    p.high = x * $signed(y[24:17]);
    return p;
  endfunction

  function automatic logic signed [50:0] short_sum(short_product_t p);
    return (51'(p.high) <<< 17) + (51'(p.middle) <<< 9) + 51'(p.low);
  endfunction

  function automatic logic signed [58:0] long_sum(long_product_t p);
    return (59'(p.high) <<< 17) + (59'(p.middle) <<< 9) + 59'(p.low);
  endfunction

  short_product_t det_product, square1_product, square2_product;
  long_product_t  numu_product, numv_product;

  assign det_product = short_multiply(det_x, det_y);
  assign square1_product = short_multiply(square1_x, square1_x);
  assign square2_product = short_multiply(square2_x, square2_x);
  assign numu_product = long_multiply(numu_x, numu_y);
  assign numv_product = long_multiply(numv_x, numv_y);

  // Tile window bounds; the map clamp folds into them because the window starts inside the map
  logic [11:0] x_origin, y_origin, x_end, y_end;
  carry_t      carry1;

  always_comb begin
    x_origin = {tile1.ox8, 3'd0};
    y_origin = {tile1.oy4, 2'd0};
    x_end = x_origin + ((tile1.width_m1[11:5] == '0) ? 12'd31 : 12'd63);
    y_end = y_origin + ((tile1.height_m1[11:5] == '0) ? 12'd31 : 12'd63);
    carry1.mask = mask1;
    carry1.slot = slot1;
    carry1.func = func1;
    carry1.fill_error = fill_error1;
    carry1.x_lo = x_origin;
    carry1.y_lo = y_origin;
    carry1.x_hi = (tile1.width_m1 < x_end) ? tile1.width_m1 : x_end;
    carry1.y_hi = (tile1.height_m1 < y_end) ? tile1.height_m1 : y_end;
    carry1.clip_x_lo = x_origin != '0;
    carry1.clip_y_lo = y_origin != '0;
    carry1.clip_x_hi = tile1.width_m1 > x_end;
    carry1.clip_y_hi = tile1.height_m1 > y_end;
  end

  // Stage 2: first products, depth conversion, probe limit
  short_product_t   ad2, aa2, bb2;
  long_product_t    zyc2, zxb2;
  logic [3:0][32:0] fixz2;
  logic [4:0]       lim2;
  carry_t           carry2;

  always_ff @(posedge stage_clk[2]) begin
    ad2 <= det_product;
    aa2 <= square1_product;
    bb2 <= square2_product;
    zyc2 <= numu_product;
    zxb2 <= numv_product;
    for (int i = 0; i < 4; i++) begin
      fixz2[i] <= fixz(z1[i]);
    end
    if (limit1 == 5'd0 || limit1 > 5'd16) begin
      lim2 <= 5'd16;
    end else if (limit1 == 5'd1) begin
      lim2 <= 5'd1;
    end else begin
      lim2 <= {limit1[4:1], 1'b0};
    end
    carry2 <= carry1;
  end

  // Stage 3: second products, first products summed, reference depth
  short_product_t     bc3, cc3, dd3;
  logic signed [50:0] ad3, aa3, bb3;
  logic signed [58:0] zyc3, zxb3;
  long_product_t      zxd3, zya3;
  logic [3:0][34:0]   zref3;
  logic signed [24:0] a3, b3, c3, d3;
  logic [3:0][23:0]   u3, v3;

  always_ff @(posedge stage_clk[3]) begin
    bc3 <= det_product;
    cc3 <= square1_product;
    dd3 <= square2_product;
    zxd3 <= numu_product;
    zya3 <= numv_product;
    ad3 <= short_sum(ad2);
    aa3 <= short_sum(aa2);
    bb3 <= short_sum(bb2);
    zyc3 <= long_sum(zyc2);
    zxb3 <= long_sum(zxb2);
    for (int i = 0; i < 4; i++) begin
      zref3[i] <= $signed({2'b00, fixz2[i]}) + 35'(bias1);
    end
    a3 <= a1;
    b3 <= b1;
    c3 <= c1;
    d3 <= d1;
    u3 <= u1;
    v3 <= v1;
  end

  // Stage 4: determinant, axis lengths, numerators
  logic signed [50:0] det4;
  logic [49:0]        ndet4;
  logic [49:0]        lx4, ly4;
  logic signed [58:0] numu4, numv4;
  logic [4:0]         lim4;
  carry_t             carry4;

  always_ff @(posedge stage_clk[4]) begin
    det4 <= ad3 - short_sum(bc3);
    ndet4 <= 50'(short_sum(bc3) - ad3);
    lx4 <= 50'(aa3 + short_sum(cc3));
    ly4 <= 50'(bb3 + short_sum(dd3));
    numu4 <= long_sum(zxd3) - zyc3;
    numv4 <= long_sum(zya3) - zxb3;
    lim4 <= lim2;
    carry4 <= carry2;
  end

  // Stage 5: magnitude and its leading zeros, degenerate test, major axis
  logic [49:0] magnitude4;
  logic [5:0]  lead4;

  always_comb begin
    magnitude4 = det4[50] ? ndet4 : det4[49:0];
    lead4 = 6'd50;
    for (int k = 0; k < 50; k++) begin
      if (magnitude4[k]) begin
        lead4 = 6'(49 - k);
      end
    end
  end

  logic [49:0]        mag5;
  logic [5:0]         lead5;
  logic               neg5, degenerate5, xmajor5;
  logic [49:0]        lmaj5, lmin5;
  logic [3:0][34:0]   zref5;
  logic signed [24:0] a5, b5, c5, d5;
  logic [3:0][23:0]   u5, v5;

  always_ff @(posedge stage_clk[5]) begin
    mag5 <= magnitude4;
    lead5 <= lead4;
    neg5 <= det4[50];
    degenerate5 <= det4 == '0;
    xmajor5 <= lx4 >= ly4;
    lmaj5 <= (lx4 >= ly4) ? lx4 : ly4;
    lmin5 <= (lx4 >= ly4) ? ly4 : lx4;
    zref5 <= zref3;
    a5 <= a3;
    b5 <= b3;
    c5 <= c3;
    d5 <= d3;
    u5 <= u3;
    v5 <= v3;
  end

  // Stage 6: reciprocal from the normalized magnitude, axis-ratio thresholds
  logic [48:0] normal5;
  logic [7:0]  index5;
  logic [9:0]  table5;
  logic [8:0]  fits5;

  always_comb begin
    normal5 = 49'(mag5 << lead5);
    index5 = normal5[48:41];
    table5 = RECIP[index5];
    fits5[0] = (58'(lmaj5) << 6) <= (58'(lmin5) << 6) + (58'(lmin5) << 4) + 58'(lmin5);
    fits5[1] = 58'(lmaj5) <= (58'(lmin5) << 2);
    fits5[2] = 58'(lmaj5) <= (58'(lmin5) << 4);
    fits5[3] = 58'(lmaj5) <= (58'(lmin5) << 5) + (58'(lmin5) << 2);
    fits5[4] = 58'(lmaj5) <= (58'(lmin5) << 6);
    fits5[5] = 58'(lmaj5) <= (58'(lmin5) << 6) + (58'(lmin5) << 5) + (58'(lmin5) << 2);
    fits5[6] = 58'(lmaj5) <= (58'(lmin5) << 7) + (58'(lmin5) << 4);
    fits5[7] = 58'(lmaj5) <= (58'(lmin5) << 7) + (58'(lmin5) << 6) + (58'(lmin5) << 2);
    fits5[8] = 58'(lmaj5) <= (58'(lmin5) << 8);
  end

  logic signed [10:0] recip6;
  logic [8:0]         fits6;
  logic signed [58:0] numv6;
  logic [4:0]         lim6;
  carry_t             carry6;

  always_ff @(posedge stage_clk[6]) begin
    recip6 <= neg5 ? -$signed({1'b0, table5}) : $signed({1'b0, table5});
    fits6 <= fits5;
    numv6 <= numv4;
    lim6 <= lim4;
    carry6 <= carry4;
  end

  // Shared slope multiplier: numu*R, then numv*R, split at bit 6 of the reciprocal. Its
  // operand is a register of its own, loaded with numu as the quad enters stage 6 and with
  // numv one cycle later, so that no select sits in front of the multiplier.
  logic signed [58:0] slope_x;
  logic signed [64:0] slope_low;
  logic signed [63:0] slope_high;

  always_ff @(posedge operand_clk) begin
    slope_x <= valid[6] ? numv6 : numu4;
  end

  assign slope_low = slope_x * $signed({1'b0, recip6[5:0]});
  assign slope_high = slope_x * $signed(recip6[10:6]);

  // Stage 7: numu*R, probe count, half-step factor, major vector
  logic [4:0] raw_probes6, probes6;

  always_comb begin
    raw_probes6 = 5'd16;
    for (int k = 8; k >= 1; k--) begin
      if (fits6[k]) begin
        raw_probes6 = 5'(2 * k);
      end
    end
    if (fits6[0]) begin
      raw_probes6 = 5'd1;
    end
    if (degenerate5) begin
      probes6 = 5'd1;
    end else if (raw_probes6 < lim6) begin
      probes6 = raw_probes6;
    end else begin
      probes6 = lim6;
    end
  end

  logic signed [64:0]   pu_low7;
  logic signed [63:0]   pu_high7;
  logic [4:0]           probes7;
  logic [1:0][7:0][2:0] half_digits7;
  logic signed [24:0]   major_u7, major_v7;
  logic [5:0]           shift7;
  logic                 degenerate7, xmajor7;
  logic [3:0][34:0]     zref7;
  logic [3:0][23:0]     u7, v7;

  always_ff @(posedge stage_clk[7]) begin
    pu_low7 <= slope_low;
    pu_high7 <= slope_high;
    probes7 <= probes6;
    half_digits7 <= {2{HALF_DIGITS[probes6]}};
    major_u7 <= xmajor5 ? a5 : b5;
    major_v7 <= xmajor5 ? c5 : d5;
    shift7 <= 6'd49 - lead5;
    degenerate7 <= degenerate5;
    xmajor7 <= xmajor5;
    zref7 <= zref5;
    u7 <= u5;
    v7 <= v5;
  end

  // Half-step products majU*H and majV*H, side by side so that the probe offsets of both
  // axes are ready a cycle before the output. H arrives as registered radix-4 digits, one copy
  // per multiplier, so each row is a plain select of the operand, inverted for a negative
  // digit, whose +1 joins the sum as one more term.
  function automatic logic signed [40:0] half_multiply(logic signed [24:0] x, logic [7:0][2:0] digits);
    logic signed [40:0] product;
    logic signed [40:0] row;
    logic [40:0]        negative;
    product = '0;
    negative = '0;
    for (int j = 0; j < 8; j++) begin
      row = digits[j][1] ? (41'(x) <<< 1) : digits[j][0] ? 41'(x) : '0;
      product = product + ((row ^ {41{digits[j][2]}}) <<< (2 * j));
      negative[2 * j] = digits[j][2];
    end
    return product + negative;
  endfunction

  logic signed [40:0] half_u_product, half_v_product;

  assign half_u_product = half_multiply(major_u7, half_digits7[0]);
  assign half_v_product = half_multiply(major_v7, half_digits7[1]);

  // Slope shift by the determinant's exponent (49 less its leading zeros), then saturation
  function automatic logic signed [39:0] scale(logic signed [69:0] product, logic [5:0] shift);
    logic signed [71:0] value;
    value = (72'(product) <<< 2) >>> shift;
    if (value > 72'sh7F_FFFF_FFFF) begin
      return 40'sh7F_FFFF_FFFF;
    end
    if (value < -72'sh80_0000_0000) begin
      return -40'sh80_0000_0000;
    end
    return value[39:0];
  endfunction

  // Stage 8: numv*R, numu*R summed, hu and hv
  logic signed [64:0] pv_low8;
  logic signed [63:0] pv_high8;
  logic signed [69:0] pu8;
  logic signed [24:0] hu8, hv8;
  carry_t             carry8;

  always_ff @(posedge stage_clk[8]) begin
    pv_low8 <= slope_low;
    pv_high8 <= slope_high;
    pu8 <= (70'(pu_high7) <<< 6) + 70'(pu_low7);
    hu8 <= half_u_product[40:16];
    hv8 <= half_v_product[40:16];
    carry8 <= carry6;
  end

  // Stage 9: dzdu, numv*R summed, first probe offsets, pixels put in the order A0, A1, B0, B1
  logic signed [5:0] first_factor7, second_factor7;
  logic [3:0][1:0]   order7;

  assign first_factor7 = 6'sd1 - $signed({1'b0, probes7});
  assign second_factor7 = 6'sd3 - $signed({1'b0, probes7});
  assign order7[0] = 2'd0;
  assign order7[1] = xmajor7 ? 2'd2 : 2'd1;
  assign order7[2] = xmajor7 ? 2'd1 : 2'd2;
  assign order7[3] = 2'd3;

  logic signed [39:0] dzdu9;
  logic signed [69:0] pv9;
  logic signed [25:0] first_u9, second_u9, first_v9, second_v9;
  logic [5:0]         shift9;
  logic [4:0]         probes9;
  logic               degenerate9;
  logic [3:0][34:0]   zref9;
  logic [3:0][23:0]   u9, v9;
  logic [3:0][1:0]    pixel9;
  logic [3:0]         live9;

  always_ff @(posedge stage_clk[9]) begin
    dzdu9 <= degenerate7 ? '0 : scale(pu8, shift7);
    pv9 <= (70'(pv_high8) <<< 6) + 70'(pv_low8);
    first_u9 <= 26'(hu8) * 26'(first_factor7);
    second_u9 <= 26'(hu8) * 26'(second_factor7);
    first_v9 <= 26'(hv8) * 26'(first_factor7);
    second_v9 <= 26'(hv8) * 26'(second_factor7);
    shift9 <= shift7;
    probes9 <= probes7;
    degenerate9 <= degenerate7;
    for (int r = 0; r < 4; r++) begin
      zref9[r] <= zref7[order7[r]];
      u9[r] <= u7[order7[r]];
      v9[r] <= v7[order7[r]];
      pixel9[r] <= order7[r];
      live9[r] <= carry8.mask[order7[r]];
    end
  end

  // Stage 10: dzdv, probe positions
  probe_quad_t quad9;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      quad9.pix[r].qu_even = $signed({2'b00, u9[r]}) - 26'sd2048 + first_u9;
      quad9.pix[r].qv_even = $signed({2'b00, v9[r]}) - 26'sd2048 + first_v9;
      quad9.pix[r].qu_odd = $signed({2'b00, u9[r]}) - 26'sd2048 + second_u9;
      quad9.pix[r].qv_odd = $signed({2'b00, v9[r]}) - 26'sd2048 + second_v9;
      quad9.pix[r].u = u9[r];
      quad9.pix[r].v = v9[r];
      quad9.pix[r].zref = zref9[r];
      quad9.pix[r].pixel = pixel9[r];
      quad9.pix[r].live = live9[r];
    end
    quad9.step_u = 28'(hu8) <<< 2;
    quad9.step_v = 28'(hv8) <<< 2;
    quad9.x_lo = carry8.x_lo;
    quad9.x_hi = carry8.x_hi;
    quad9.y_lo = carry8.y_lo;
    quad9.y_hi = carry8.y_hi;
    quad9.clip_x_lo = carry8.clip_x_lo;
    quad9.clip_x_hi = carry8.clip_x_hi;
    quad9.clip_y_lo = carry8.clip_y_lo;
    quad9.clip_y_hi = carry8.clip_y_hi;
    quad9.dzdu = dzdu9;
    quad9.dzdv = degenerate9 ? '0 : scale(pv9, shift9);
    quad9.func = carry8.func;
    quad9.slot = carry8.slot;
    quad9.probes = probes9;
    quad9.fill_error = carry8.fill_error;
    quad9.degenerate = degenerate9;
  end

  always_ff @(posedge stage_clk[10]) begin
    fp_quad <= quad9;
  end

endmodule
