// Bit-exact reference model of the filter, with the bench's memory contents
package pcf_ref;

  import pcf_pkg::*;

  typedef logic signed [127:0] wide_t;

  typedef struct {
    int ox;
    int oy;
    int tw;
    int th;
  } tile_s;

  typedef struct {
    bit              degenerate;
    longint          dzdu;
    longint          dzdv;
    bit              major_x;
    int              probes;
    longint          hu;
    longint          hv;
  } setup_s;

  typedef struct {
    result_t         res;
    int              probes;
    int              replays;
    tile_s           tile;
  } outcome_s;

  // Memory contents

  // Every byte address holds a fixed function of itself and the map seed, so the
  // L2 model and the reference need no shared storage.
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [31:0] mem_word(logic [39:0] byte_addr, int unsigned seed);
    longint unsigned hash;
    logic [31:0] word;
    hash = mix64({24'd0, byte_addr[39:2], 2'b00} ^ ({32'd0, seed} * 64'h9E3779B97F4A7C15));
    if (hash[63:58] == 6'd0) begin
      case (hash[57:55])
        3'd0: word = 32'h0000_0000;
        3'd1: word = 32'h8000_0000;
        3'd2: word = 32'h3F80_0000;
        3'd3: word = 32'h7F80_0000;
        3'd4: word = 32'h7FC0_0001;
        3'd5: word = 32'hBF00_0000;
        3'd6: word = {9'd0, hash[22:0]};
        default: word = 32'h4000_0000;
      endcase
    end else begin
      word = {1'b0, 8'd126, 6'd0, hash[16:0]};
    end
    return word;
  endfunction

  function automatic logic [FILL_W-1:0] sector_data(logic [LINE_ADDR_W-1:0] line_addr, int sector, int unsigned seed);
    logic [FILL_W-1:0] data;
    logic [39:0] byte_addr;
    for (int i = 0; i < 8; i++) begin
      byte_addr = {line_addr, 7'd0} + 40'(sector * 32 + i * 4);
      data[32*i +: 32] = mem_word(byte_addr, seed);
    end
    return data;
  endfunction

  // Depth conversion

  function automatic longint fixz(logic [31:0] f);
    int e;
    longint m;
    e = int'(f[30:23]);
    m = longint'({1'b1, f[22:0]});
    if (f[31] == 1'b0 && e >= 128)
      return (longint'(1) << 33) - 1;
    if (f[31] == 1'b1 || e == 0)
      return 0;
    if (e >= 118)
      return m << (e - 118);
    return m >> (118 - e);
  endfunction

  // Map layout

  function automatic int padded(logic [11:0] size_m1);
    return 32 * ((int'(size_m1) >> 5) + 1);
  endfunction

  function automatic logic [39:0] texel_addr(logic [27:0] base, logic [11:0] width_m1, int x, int y);
    longint pw;
    longint addr;
    pw = padded(width_m1);
    addr = longint'(base) * 4096
         + ((y >> 5) * (pw >> 5) + (x >> 5)) * 4096
         + (((y >> 2) & 7) * 4 + ((x >> 3) & 3)) * 128
         + (((y >> 1) & 1) * 2 + ((x >> 2) & 1)) * 32
         + ((y & 1) * 4 + (x & 3)) * 4;
    return addr[39:0];
  endfunction

  function automatic logic [31:0] texel(quad_t q, int x, int y, int unsigned seed);
    return mem_word(texel_addr(q.base, q.width_m1, x, y), seed);
  endfunction

  function automatic int clampi(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Tiles

  function automatic tile_s tile_of(quad_t q);
    tile_s tile;
    longint sum_u;
    longint sum_v;
    int cx;
    int cy;
    int pw;
    int ph;
    sum_u = 0;
    sum_v = 0;
    for (int i = 0; i < 4; i++) begin
      sum_u += longint'(q.pix[i].u);
      sum_v += longint'(q.pix[i].v);
    end
    cx = int'(sum_u >> 14);
    cy = int'(sum_v >> 14);
    pw = padded(q.width_m1);
    ph = padded(q.height_m1);
    tile.tw = (pw < 64) ? pw : 64;
    tile.th = (ph < 64) ? ph : 64;
    tile.ox = clampi(((cx >> 5) << 5) - 16, 0, pw - tile.tw);
    tile.oy = clampi(((cy >> 5) << 5) - 16, 0, ph - tile.th);
    return tile;
  endfunction

  // Tile key as one word, for comparing keys
  function automatic logic [90:0] tile_key(quad_t q);
    tile_s tile;
    tile = tile_of(q);
    return {q.base, q.width_m1, q.height_m1, 10'(tile.oy >> 2), 9'(tile.ox >> 3)};
  endfunction

  // Line addresses of a tile, row by row
  function automatic void tile_lines(quad_t q, ref logic [LINE_ADDR_W-1:0] lines[$]);
    tile_s tile;
    logic [39:0] addr;
    tile = tile_of(q);
    lines.delete();
    for (int y = tile.oy; y < tile.oy + tile.th; y += 4)
      for (int x = tile.ox; x < tile.ox + tile.tw; x += 8) begin
        addr = texel_addr(q.base, q.width_m1, x, y);
        lines.push_back(addr[39:7]);
      end
  endfunction

  // Footprint setup

  function automatic int highest_bit(longint value);
    for (int i = 62; i >= 0; i--)
      if (value[i])
        return i;
    return -1;
  endfunction

  function automatic longint slope(longint num, longint det);
    longint mag;
    int e;
    longint t;
    longint recip;
    wide_t product;
    wide_t shifted;
    mag = (det < 0) ? -det : det;
    e = highest_bit(mag);
    t = (e >= 8) ? (mag >> (e - 8)) : (mag << (8 - e));
    recip = (longint'(1) << 19) / (2 * t + 1);
    product = wide_t'(num) * wide_t'(recip);
    if (det < 0)
      product = -product;
    shifted = (e >= 2) ? (product >>> (e - 2)) : (product << (2 - e));
    if (shifted > wide_t'(longint'(1) << 39) - 1)
      return (longint'(1) << 39) - 1;
    if (shifted < -wide_t'(longint'(1) << 39))
      return -(longint'(1) << 39);
    return longint'(shifted);
  endfunction

  function automatic int probe_limit(logic [4:0] limit);
    int lim;
    lim = int'(limit);
    if (lim == 0 || lim > 16)
      lim = 16;
    if (lim > 1)
      lim = lim & ~1;
    return lim;
  endfunction

  function automatic setup_s setup(quad_t q);
    setup_s s;
    longint a;
    longint b;
    longint c;
    longint d;
    longint dzdx;
    longint dzdy;
    longint det;
    longint lx;
    longint ly;
    longint lmaj;
    longint lmin;
    longint maj_u;
    longint maj_v;
    longint half;
    int raw;
    int lim;
    a = longint'(q.dudx);
    b = longint'(q.dudy);
    c = longint'(q.dvdx);
    d = longint'(q.dvdy);
    dzdx = longint'(q.dzdx);
    dzdy = longint'(q.dzdy);

    // Receiver-plane slopes
    det = a * d - b * c;
    s.degenerate = (det == 0);
    if (s.degenerate) begin
      s.dzdu = 0;
      s.dzdv = 0;
    end else begin
      s.dzdu = slope(dzdx * d - dzdy * c, det);
      s.dzdv = slope(dzdy * a - dzdx * b, det);
    end

    // Major axis and probe count
    lx = a * a + c * c;
    ly = b * b + d * d;
    s.major_x = (lx >= ly);
    lmaj = s.major_x ? lx : ly;
    lmin = s.major_x ? ly : lx;
    maj_u = s.major_x ? a : b;
    maj_v = s.major_x ? c : d;
    if (64 * lmaj <= 81 * lmin) begin
      raw = 1;
    end else begin
      raw = 16;
      for (int n = 14; n >= 2; n -= 2)
        if (lmaj <= longint'(n * n) * lmin)
          raw = n;
    end
    lim = probe_limit(q.limit);
    s.probes = (raw < lim) ? raw : lim;
    if (s.degenerate)
      s.probes = 1;

    // Half step between probes
    half = (longint'(1) << 16) + s.probes;
    half = half / (2 * s.probes);
    s.hu = (maj_u * half) >>> 16;
    s.hv = (maj_v * half) >>> 16;
    return s;
  endfunction

  // Compare function, reference OP texel
  function automatic bit compare(logic [2:0] func, wide_t ref_depth, longint texel_depth);
    wide_t stored;
    stored = wide_t'(texel_depth);
    case (func)
      CMP_NEVER:    return 1'b0;
      CMP_LESS:     return ref_depth < stored;
      CMP_EQUAL:    return ref_depth == stored;
      CMP_LEQUAL:   return ref_depth <= stored;
      CMP_GREATER:  return ref_depth > stored;
      CMP_NOTEQUAL: return ref_depth != stored;
      CMP_GEQUAL:   return ref_depth >= stored;
      default:      return 1'b1;
    endcase
  endfunction

  // Probe position of pixel i, probe k
  function automatic void probe_at(quad_t q, setup_s s, int i, int k, output longint pu, output longint pv);
    longint offset;
    offset = longint'(2 * k + 1 - s.probes);
    pu = longint'(q.pix[i].u) + offset * s.hu;
    pv = longint'(q.pix[i].v) + offset * s.hv;
  endfunction

  // Tile-clamped tap coordinates of one probe, taps t0 to t3
  function automatic void probe_taps(quad_t q, tile_s tile, longint pu, longint pv,
                                     output int xt[4], output int yt[4], output bit clipped);
    longint x0;
    longint y0;
    int x;
    int y;
    int xc;
    int yc;
    x0 = (pu - 2048) >>> 12;
    y0 = (pv - 2048) >>> 12;
    clipped = 1'b0;
    for (int t = 0; t < 4; t++) begin
      x = int'(x0) + (t & 1);
      y = int'(y0) + (t >> 1);
      xc = clampi(x, 0, int'(q.width_m1));
      yc = clampi(y, 0, int'(q.height_m1));
      xt[t] = clampi(xc, tile.ox, tile.ox + tile.tw - 1);
      yt[t] = clampi(yc, tile.oy, tile.oy + tile.th - 1);
      if (xt[t] != xc || yt[t] != yc)
        clipped = 1'b1;
    end
  endfunction

  // Replay cycles of one quad at the crossbar, from the stepper's issue order
  function automatic int replays_of(quad_t q, setup_s s, tile_s tile);
    int pair_a[2];
    int pair_b[2];
    int slot_pixel[$];
    int slot_probe[$];
    int total;
    int groups;
    total = 0;
    pair_a[0] = 0;
    pair_b[0] = s.major_x ? 1 : 2;
    pair_a[1] = s.major_x ? 2 : 1;
    pair_b[1] = 3;

    // Slots in issue order
    if (s.probes == 1) begin
      slot_pixel = '{pair_a[0], pair_a[1], pair_b[0], pair_b[1]};
      slot_probe = '{0, 0, 0, 0};
    end else begin
      for (int j = 0; j < s.probes / 2; j++) begin
        for (int p = 0; p < 2; p++) begin
          for (int k = 0; k < 2; k++)
            for (int m = 0; m < 2; m++) begin
              slot_pixel.push_back((p == 0) ? pair_a[m] : pair_b[m]);
              slot_probe.push_back(2 * j + k);
            end
        end
      end
    end

    // Distinct words per bank, one group of LANES slots at a time
    groups = (slot_pixel.size() + LANES - 1) / LANES;
    for (int g = 0; g < groups; g++) begin
      int bank[4 * LANES];
      int word[4 * LANES];
      int count[16];
      int taps;
      int busiest;
      taps = 0;
      foreach (count[b])
        count[b] = 0;
      for (int slot = g * LANES; slot < (g + 1) * LANES && slot < slot_pixel.size(); slot++) begin
        longint pu;
        longint pv;
        int xt[4];
        int yt[4];
        bit clipped;
        probe_at(q, s, slot_pixel[slot], slot_probe[slot], pu, pv);
        probe_taps(q, tile, pu, pv, xt, yt, clipped);
        for (int t = 0; t < 4; t++) begin
          bank[taps] = ((yt[t] & 3) << 2) | (xt[t] & 3);
          word[taps] = (((yt[t] >> 2) & 15) << 4) | ((xt[t] >> 2) & 15);
          taps++;
        end
      end
      for (int t = 0; t < taps; t++) begin
        bit repeated;
        repeated = 1'b0;
        for (int earlier = 0; earlier < t; earlier++)
          if (bank[earlier] == bank[t] && word[earlier] == word[t])
            repeated = 1'b1;
        if (!repeated)
          count[bank[t]]++;
      end
      busiest = 1;
      foreach (count[b])
        if (count[b] > busiest)
          busiest = count[b];
      total += busiest - 1;
    end
    return total;
  endfunction

  // Whole quad: coverage, tag and status; the fill-error bit is left clear
  function automatic outcome_s evaluate(quad_t q, int unsigned seed);
    outcome_s out;
    setup_s s;
    longint kn;
    out.tile = tile_of(q);
    s = setup(q);
    out.probes = s.probes;
    out.res = '0;
    out.res.tag = q.tag;
    out.res.status[ST_DEGENERATE] = s.degenerate;
    kn = ((longint'(1) << 25) * 65535 + 65536 * longint'(s.probes)) / (131072 * longint'(s.probes));

    for (int i = 0; i < 4; i++) begin
      longint acc;
      longint zfix;
      longint cov;
      acc = 0;
      zfix = fixz(q.pix[i].z);
      for (int k = 0; k < s.probes; k++) begin
        longint pu;
        longint pv;
        longint bu;
        longint bv;
        longint fu;
        longint fv;
        longint weight[4];
        int xt[4];
        int yt[4];
        bit clipped;
        probe_at(q, s, i, k, pu, pv);
        probe_taps(q, out.tile, pu, pv, xt, yt, clipped);
        bu = pu - 2048;
        bv = pv - 2048;
        fu = (bu >> 4) & 255;
        fv = (bv >> 4) & 255;
        weight[0] = (256 - fu) * (256 - fv);
        weight[1] = fu * (256 - fv);
        weight[2] = (256 - fu) * fv;
        weight[3] = fu * fv;
        if (q.mask[i] && clipped)
          out.res.status[ST_CLIP] = 1'b1;
        for (int t = 0; t < 4; t++) begin
          longint x;
          longint y;
          wide_t du;
          wide_t dv;
          wide_t ref_depth;
          x = (bu >>> 12) + (t & 1);
          y = (bv >>> 12) + (t >> 1);
          du = wide_t'(x * 4096 + 2048 - longint'(q.pix[i].u));
          dv = wide_t'(y * 4096 + 2048 - longint'(q.pix[i].v));
          ref_depth = wide_t'(zfix) + wide_t'(longint'(q.bias))
                    + ((wide_t'(s.dzdu) * du + wide_t'(s.dzdv) * dv) >>> 12);
          if (compare(q.func, ref_depth, fixz(texel(q, xt[t], yt[t], seed))))
            acc += weight[t];
        end
      end
      cov = (acc * kn + (longint'(1) << 23)) >> 24;
      if (cov > 65535)
        cov = 65535;
      if (q.mask[i])
        out.res.cov[i] = 16'(cov);
    end

    out.replays = replays_of(q, s, out.tile);
    return out;
  endfunction

endpackage
