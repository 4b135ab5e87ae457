// Top-level testbench: request and result ports against the reference model, L2, AHB-Lite and TAP
module pcf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcf_pkg::*;
  import pcf_ref::*;

  // Clocks in ns; the texture clock comes from +period_ns
  real tex_period = 0.6944;
  localparam real FAB_PERIOD = 1.25;
  localparam real TCK_PERIOD = 20.0;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int TEX_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int TAP_RESET_CYCLES = 2;

  // Each functional reset ends at the third rising edge of its clock after the pin rises
  localparam int TEX_RELEASE_EDGES = 3;
  localparam int FAB_RELEASE_EDGES = 3;
  localparam int DRAIN_SLACK = 12;

  // Longest latency the specification allows for one probe, plus one per further probe
  localparam int LATENCY_LIMIT = 36;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_INVALIDATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PERF_RESULTS = 12'h010;
  localparam logic [11:0] REG_PERF_PROBES = 12'h014;
  localparam logic [11:0] REG_PERF_LOADS = 12'h018;
  localparam logic [11:0] REG_PERF_MISSES = 12'h01C;
  localparam logic [11:0] REG_PERF_REPLAYS = 12'h020;
  localparam logic [11:0] REG_PERF_COPIES = 12'h024;
  localparam logic [11:0] UNMAPPED_ADDR = 12'h0FC;

  // TAP instructions and registers
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0001_0001;
  localparam int MBIST_STATUS_BITS = 94;
  localparam int MARCH_CYCLES = 10 * 256;

  // Ports
  logic                   tex_clk = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   tck = 1'b0;
  logic                   tex_rst_n = 1'b1;
  logic                   fab_rst_n = 1'b1;
  logic                   trst_n = 1'b1;

  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [REQ_W-1:0]       req_quad = '0;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [RES_W-1:0]       res_data;

  logic                   l2_req_valid;
  logic                   l2_req_ready;
  logic [LINE_ADDR_W-1:0] l2_req_addr;
  logic [3:0]             l2_req_id;
  logic                   l2_rsp_valid;
  logic                   l2_rsp_ready;
  logic [3:0]             l2_rsp_id;
  logic [FILL_W-1:0]      l2_rsp_data;
  logic                   l2_rsp_error;
  logic                   l2_rsp_last;

  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic                   ahb_hready;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  logic                   tap_tdi;
  logic                   tap_tms;
  logic                   tap_tdo;
  logic                   tap_tdo_en;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // The bench is the only master, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  pcf_top dut (
    .tex_clk       (tex_clk),
    .tex_rst_n     (tex_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_quad      (req_quad),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_data   (l2_rsp_data),
    .l2_rsp_error  (l2_rsp_error),
    .l2_rsp_last   (l2_rsp_last),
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
    .tap_tdi       (tap_tdi),
    .tap_tms       (tap_tms),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pcf_l2_model u_l2 (
    .tex_clk      (tex_clk),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_error (l2_rsp_error),
    .l2_rsp_last  (l2_rsp_last)
  );

  pcf_ahb_master u_ahb (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  pcf_tap_driver u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en)
  );

  // Clocks, started at unrelated phases

  initial begin
    void'($value$plusargs("period_ns=%f", tex_period));
    forever begin
      #(tex_period / 2.0);
      tex_clk = ~tex_clk;
    end
  end

  initial begin
    #0.137;
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

  // Errors and progress

  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endfunction

  function automatic int total_errors();
    return errors + u_l2.errors + u_ahb.errors + u_tap.errors + pcf_fault_pkg::order_errors;
  endfunction

  // Stop at once when the run cannot go on, or has failed often enough
  function automatic void finish_failed(string message);
    $display("ERROR %0t %s", $time, message);
    $display("pcf_tb: test %s stopped at %0t, %0d errors", test_name, $time, total_errors() + 1);
    $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge tex_clk)
    if (total_errors() >= 20)
      finish_failed("too many errors");

  // Maps and quads

  typedef struct {
    logic [27:0] base;
    logic [11:0] width_m1;
    logic [11:0] height_m1;
  } map_s;

  typedef enum int {
    FP_ISO,
    FP_ANISO,
    FP_MINIFIED,
    FP_DEGENERATE,
    FP_WILD
  } footprint_e;

  map_s map_main;
  int unsigned map_seed = 1;
  logic [7:0] next_tag = 8'd0;
  int special_depth_pct = 3;

  function automatic map_s make_map(int base, int width, int height);
    map_s map;
    map.base = 28'(base);
    map.width_m1 = 12'(width - 1);
    map.height_m1 = 12'(height - 1);
    return map;
  endfunction

  function automatic logic [31:0] random_depth();
    if ($urandom_range(99, 0) < special_depth_pct) begin
      case ($urandom_range(5, 0))
        0: return 32'h0000_0000;
        1: return 32'h3F80_0000;
        2: return 32'hBE80_0000;
        3: return 32'h7F80_0000;
        4: return 32'h3F40_0000;
        default: return 32'h3300_0000;
      endcase
    end
    return {1'b0, 8'd126, 6'd0, 17'($urandom)};
  endfunction

  function automatic logic [2:0] random_func();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 30)
      return CMP_LEQUAL;
    if (pick < 55)
      return CMP_GREATER;
    if (pick < 70)
      return CMP_LESS;
    if (pick < 85)
      return CMP_GEQUAL;
    return 3'($urandom_range(7, 0));
  endfunction

  function automatic int signed_range(int magnitude);
    return $signed($urandom_range(2 * magnitude, 0)) - magnitude;
  endfunction

  // Quad centred at (cu, cv) in U12.12, with derivatives of the given kind; probes picks
  // the probe count of an anisotropic footprint (1 or an even number up to 16).
  function automatic quad_t make_quad(map_s map, longint cu, longint cv, footprint_e kind, int probes);
    quad_t q;
    longint a;
    longint b;
    longint c;
    longint d;
    longint minor;
    longint major;
    longint u0;
    longint v0;
    q = '0;
    if (kind == FP_ANISO && probes == 1)
      kind = FP_ISO;
    a = 4096;
    b = 0;
    c = 0;
    d = 4096;
    case (kind)
      FP_ISO: begin
        a = $urandom_range(4096, 2048);
        d = a + signed_range(int'(a) / 20);
        b = signed_range(64);
        c = signed_range(64);
      end
      FP_ANISO: begin
        minor = $urandom_range(4096, 2600);
        if (probes == 2)
          major = minor * (1150 + $urandom_range(800, 0)) / 1000;
        else
          major = minor * (probes * 1000 - 850 + $urandom_range(800, 0)) / 1000;
        if ($urandom_range(1, 0)) begin
          a = major;
          d = minor;
          b = signed_range(48);
          c = signed_range(48);
        end else begin
          b = major;
          c = minor;
          a = signed_range(48);
          d = signed_range(48);
        end
        if ($urandom_range(1, 0))
          a = -a;
        if ($urandom_range(1, 0))
          d = -d;
        if ($urandom_range(1, 0))
          b = -b;
        if ($urandom_range(1, 0))
          c = -c;
      end
      FP_MINIFIED: begin
        minor = $urandom_range(12288, 6144);
        major = minor * $urandom_range(4, 1);
        a = ($urandom_range(1, 0)) ? major : -major;
        d = minor;
        b = signed_range(2048);
        c = signed_range(2048);
      end
      FP_DEGENERATE: begin
        a = signed_range(8192);
        c = signed_range(8192);
        case ($urandom_range(2, 0))
          0: begin
            b = 2 * a;
            d = 2 * c;
          end
          1: begin
            b = 0;
            d = 0;
          end
          default: begin
            a = 0;
            b = 0;
            c = 0;
            d = 0;
          end
        endcase
      end
      default: begin
        a = signed_range(40000);
        b = signed_range(40000);
        c = signed_range(40000);
        d = signed_range(40000);
      end
    endcase

    q.tag = next_tag;
    next_tag++;
    q.mask = ($urandom_range(7, 0) == 0) ? 4'($urandom) : 4'hF;
    q.dudx = 25'(a);
    q.dudy = 25'(b);
    q.dvdx = 25'(c);
    q.dvdy = 25'(d);
    u0 = cu - (a + b) / 2;
    v0 = cv - (c + d) / 2;
    for (int i = 0; i < 4; i++) begin
      longint u;
      longint v;
      u = u0 + (i & 1) * a + (i >> 1) * b;
      v = v0 + (i & 1) * c + (i >> 1) * d;
      q.pix[i].u = 24'((u < 0) ? 0 : (u > 24'hFFFFFF) ? 24'hFFFFFF : u);
      q.pix[i].v = 24'((v < 0) ? 0 : (v > 24'hFFFFFF) ? 24'hFFFFFF : v);
      q.pix[i].z = random_depth();
    end
    q.dzdx = 33'(signed_range(1 << 20));
    q.dzdy = 33'(signed_range(1 << 20));
    q.base = map.base;
    q.width_m1 = map.width_m1;
    q.height_m1 = map.height_m1;
    q.bias = 32'(signed_range(1 << 20));
    q.func = random_func();
    q.limit = 5'd0;
    if (kind == FP_ANISO && setup(q).probes != probes)
      fail($sformatf("bench generator aimed at %0d probes and got %0d", probes, setup(q).probes));
    return q;
  endfunction

  // Centre inside the 32x32 block (bx, by), so that every quad of that block has one tile key
  function automatic quad_t block_quad(map_s map, int bx, int by, footprint_e kind, int probes);
    longint cu;
    longint cv;
    cu = longint'(32 * bx + $urandom_range(31, 0)) * 4096 + $urandom_range(4095, 0);
    cv = longint'(32 * by + $urandom_range(31, 0)) * 4096 + $urandom_range(4095, 0);
    return make_quad(map, cu, cv, kind, probes);
  endfunction

  // Scoreboard

  typedef struct {
    quad_t       quad;
    result_t     want;
    int          probes;
    int          replays;
    longint      accepted;
    longint      first_valid;
    bit          error_allowed;
    logic [90:0] key;
  } expect_t;

  quad_t   send_queue[$];
  expect_t expected[$];
  bit      send_enable = 1'b1;
  int      req_gap_pct = 0;

  // Cycles with l2_rsp_ready low outside reset; one error, and the count at the end
  int      rsp_ready_low = 0;
  int      res_stall_pct = 0;

  // Tile key whose results may carry the fill-error bit, and what was seen of it
  bit          error_key_on = 1'b0;
  logic [90:0] error_key;
  int          error_results = 0;
  int          clean_after_error = 0;

  // Tallies since the last texture reset, for the performance counters
  longint results_seen = 0;
  longint probes_sum = 0;
  longint replays_sum = 0;
  longint misses_seen = 0;
  logic [90:0] keys_seen[$];

  // Lines of every tile asked for so far; an L2 request must be one of them
  bit allowed_lines[logic [LINE_ADDR_W-1:0]];
  int line_requests[logic [LINE_ADDR_W-1:0]];

  // Lines in flight at the L2 port, by identifier, since the last texture reset
  bit                     id_busy[L2_IDS];
  logic [LINE_ADDR_W-1:0] id_line[L2_IDS];
  int                     set_peak = 0;

  // Protocol case M2: a set with four lines in flight, then a fifth line of it requested
  // once one of them has returned. C2 needs three lines of a set in flight, so the peak
  // in flight is printed for it.
  bit                     set_was_full[64];
  int                     fifth_line_requests = 0;
  int                     run_set_peak = 0;

  // Request port opened by the monitor in the first cycle after the reset drain
  bit     open_after_drain = 1'b0;
  longint first_taken_after_drain = -1;
  result_t last_result;

  // Result record for throughput windows
  bit     recording = 1'b0;
  longint record_cycle[$];
  int     record_probes[$];
  int     last_latency = 0;

  // Request record, for rates counted at the request port
  bit     recording_requests = 1'b0;
  longint request_cycle[$];
  int     request_probes[$];

  // Port and reset state, as seen at the last rising edge of tex_clk
  longint cycle = 0;
  int     reset_edges = 0;
  int     since_release = 0;
  bit     reset_seen = 1'b0;
  bit     ports_closed = 1'b0;
  bit     ports_open = 1'b0;
  bit     ready_after_drain = 1'b0;
  bit     drain_checked = 1'b1;
  longint invalidate_written = -1;
  bit     invalidate_open = 1'b0;
  bit     ctrl_enabled = 1'b1;
  bit     ctrl_known = 1'b1;

  // Transfers at an edge that first samples tex_rst_n low: requests, results, L2 requests
  // and L2 beats
  int     sampling_edge_transfers[4] = '{0, 0, 0, 0};

  logic                   held_l2_valid = 1'b0;
  logic [LINE_ADDR_W+3:0] held_l2_request;
  logic                   held_res_valid = 1'b0;
  logic [RES_W-1:0]       held_res_data;

  function automatic void note_key(logic [90:0] key);
    foreach (keys_seen[i])
      if (keys_seen[i] == key)
        return;
    keys_seen.push_back(key);
  endfunction

  function automatic void accept(quad_t q);
    expect_t entry;
    outcome_s outcome;
    logic [LINE_ADDR_W-1:0] lines[$];
    outcome = evaluate(q, map_seed);
    entry.quad = q;
    entry.want = outcome.res;
    entry.probes = outcome.probes;
    entry.replays = outcome.replays;
    entry.accepted = cycle;
    entry.first_valid = -1;
    entry.key = tile_key(q);
    entry.error_allowed = error_key_on && entry.key == error_key;
    expected.push_back(entry);
    probes_sum += outcome.probes;
    replays_sum += outcome.replays;
    note_key(entry.key);
    tile_lines(q, lines);
    foreach (lines[i])
      allowed_lines[lines[i]] = 1'b1;
  endfunction

  // A result of the error tile either carries the fill-error bit, with its coverage left
  // open because the errored sector's data is not defined, or is exact. Which quads see the
  // errored load depends on when the error sector arrives, so only the order is fixed:
  // once a clean result of that key has left, no later one may carry the error.
  function automatic void check_result(expect_t entry, result_t got);
    result_t want;
    want = entry.want;
    if (entry.error_allowed && got.status[ST_FILL_ERROR]) begin
      error_results++;
      if (clean_after_error > 0)
        fail($sformatf("tag %0d: fill error after a clean result of the same tile", want.tag));
      if (got.tag != want.tag || got.status[ST_CLIP] != want.status[ST_CLIP]
          || got.status[ST_DEGENERATE] != want.status[ST_DEGENERATE])
        fail($sformatf("tag %0d: errored result %h, want tag and status of %h", want.tag, got, want));
      return;
    end
    if (entry.error_allowed && error_results > 0)
      clean_after_error++;
    if (got !== want) begin
      fail($sformatf("result of tag %0d (accepted at cycle %0d): got %h want %h",
                     want.tag, entry.accepted, got, want));
      $display("  quad %h", entry.quad);
      $display("  got  cov %h %h %h %h status %b", got.cov[0], got.cov[1], got.cov[2], got.cov[3], got.status);
      $display("  want cov %h %h %h %h status %b", want.cov[0], want.cov[1], want.cov[2], want.cov[3], want.status);
    end
  endfunction

  // Quads in flight are lost at a texture reset, and the counters restart
  function automatic void flush_after_reset();
    expected.delete();
    foreach (id_busy[i])
      id_busy[i] = 1'b0;
    foreach (set_was_full[s])
      set_was_full[s] = 1'b0;
    results_seen = 0;
    probes_sum = 0;
    replays_sum = 0;
    misses_seen = 0;
    keys_seen.delete();
    ctrl_enabled = 1'b1;
    ctrl_known = 1'b1;
    invalidate_open = 1'b0;
  endfunction

  // Port monitor and drivers at tex_clk
  always @(posedge tex_clk) begin
    bit in_reset;
    bit settled;
    cycle++;

    // Port state decided at the last edge
    in_reset = ports_closed;
    settled = ports_open;

    // The logic enters reset at the edge after the one that first samples tex_rst_n low,
    // which reset_edges still counts here. A transfer at the sampling edge completed, and
    // its quad or beat is lost only now.
    if (reset_edges == 1)
      flush_after_reset();

    // Reset tracking
    if (!tex_rst_n) begin
      reset_edges++;
      since_release = 0;
      reset_seen = 1'b1;
    end else begin
      if (reset_edges > 0) begin
        ready_after_drain = 1'b0;
        drain_checked = 1'b0;
      end
      reset_edges = 0;
      if (since_release < 1000000000)
        since_release++;
    end

    // The ports stay closed from the edge after the sampling edge to the edge where the
    // reset ends, and open just after it. They are still open at the sampling edge.
    ports_closed = reset_seen && since_release < TEX_RELEASE_EDGES;
    ports_open = reset_seen && since_release >= TEX_RELEASE_EDGES;
    if (reset_edges == 1 && settled) begin
      sampling_edge_transfers[0] += int'(req_valid && req_ready === 1'b1);
      sampling_edge_transfers[1] += int'(res_valid === 1'b1 && res_ready);
      sampling_edge_transfers[2] += int'(l2_req_valid === 1'b1 && l2_req_ready);
      sampling_edge_transfers[3] += int'(l2_rsp_valid && l2_rsp_ready === 1'b1);
    end

    // Ports while the texture logic is in reset
    if (in_reset && (req_ready !== 1'b0 || res_valid !== 1'b0 || l2_req_valid !== 1'b0 || l2_rsp_ready !== 1'b0))
      fail($sformatf("ports not idle in texture reset (tex_rst_n %b, %0d edges low, %0d high): req_ready %b res_valid %b l2_req_valid %b l2_rsp_ready %b",
                     tex_rst_n, reset_edges, since_release, req_ready, res_valid, l2_req_valid, l2_rsp_ready));

    // Known outputs, and the cache always takes L2 returns outside reset
    if (settled) begin
      if ($isunknown({req_ready, res_valid, l2_req_valid, l2_rsp_ready}))
        fail("texture-side control output unknown");
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail("res_data unknown while res_valid");
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_id}))
        fail("L2 request unknown while l2_req_valid");
      if (l2_rsp_ready !== 1'b1) begin
        if (rsp_ready_low == 0)
          fail($sformatf("l2_rsp_ready low outside the texture reset (tex_rst_n %b, %0d edges since it rose)",
                         tex_rst_n, since_release));
        rsp_ready_low++;
      end
    end

    // Drain after tex_rst_n: no request taken and no L2 request sent
    if (tex_rst_n && reset_seen && since_release <= TEX_RELEASE_EDGES + L2_DRAIN_CYCLES) begin
      if (req_ready === 1'b1)
        fail($sformatf("req_ready high %0d cycles after tex_rst_n, inside the drain", since_release));
      if (l2_req_valid === 1'b1)
        fail($sformatf("L2 request %0d cycles after tex_rst_n, inside the drain", since_release));
    end
    if (tex_rst_n && req_ready === 1'b1)
      ready_after_drain = 1'b1;
    if (tex_rst_n && reset_seen && !drain_checked && since_release == TEX_RELEASE_EDGES + L2_DRAIN_CYCLES + DRAIN_SLACK) begin
      drain_checked = 1'b1;
      if (!ready_after_drain && ctrl_enabled && ctrl_known && !invalidate_open)
        fail("req_ready still low after the reset drain");
    end

    // Valid held and payload stable until the handshake, on both outputs
    if (!in_reset && held_l2_valid && (l2_req_valid !== 1'b1 || {l2_req_addr, l2_req_id} !== held_l2_request))
      fail("L2 request dropped or changed before its handshake");
    if (!in_reset && held_res_valid && (res_valid !== 1'b1 || res_data !== held_res_data))
      fail("result dropped or changed before its handshake");
    held_l2_valid = !in_reset && l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
    held_l2_request = {l2_req_addr, l2_req_id};
    held_res_valid = !in_reset && res_valid === 1'b1 && res_ready !== 1'b1;
    held_res_data = res_data;

    // Request handshake
    if (req_valid && req_ready === 1'b1) begin
      if (invalidate_open && invalidate_written >= 0 && cycle > invalidate_written + 4)
        fail("request accepted while an invalidate was pending");
      if (ctrl_known && !ctrl_enabled)
        fail("request accepted while CTRL.enable was 0");
      if (reset_seen && first_taken_after_drain < 0)
        first_taken_after_drain = since_release - TEX_RELEASE_EDGES - L2_DRAIN_CYCLES;
      accept(quad_t'(req_quad));
      if (recording_requests) begin
        request_cycle.push_back(cycle);
        request_probes.push_back(expected[$].probes);
      end
    end

    // Result handshake, in request order
    if (res_valid === 1'b1 && expected.size() > 0 && expected[0].first_valid < 0)
      expected[0].first_valid = cycle;
    if (res_valid === 1'b1 && res_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("result %h with no request outstanding", res_data));
      end else begin
        expect_t entry;
        entry = expected.pop_front();
        last_result = result_t'(res_data);
        check_result(entry, result_t'(res_data));
        last_latency = int'(entry.first_valid - entry.accepted);
        if (recording) begin
          record_cycle.push_back(cycle);
          record_probes.push_back(entry.probes);
        end
      end
      results_seen++;
    end

    // L2 returns free their line at the last beat
    if (!in_reset && l2_rsp_valid && l2_rsp_ready === 1'b1 && l2_rsp_last)
      id_busy[l2_rsp_id] = 1'b0;

    // L2 requests lie inside a tile that some quad asked for. A line in flight keeps its
    // way and is never asked for twice, so a set never has more than four lines in flight.
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      int in_set;
      in_set = 0;
      foreach (id_busy[i])
        if (id_busy[i]) begin
          if (id_line[i] == l2_req_addr)
            fail($sformatf("second L2 request for line 0x%09h while it is in flight", l2_req_addr));
          if (id_line[i][5:0] == l2_req_addr[5:0])
            in_set++;
        end
      if (in_set >= 4)
        fail($sformatf("L2 request for line 0x%09h with four lines of its set in flight", l2_req_addr));
      if (in_set + 1 > set_peak)
        set_peak = in_set + 1;
      if (in_set + 1 > run_set_peak)
        run_set_peak = in_set + 1;
      if (set_was_full[l2_req_addr[5:0]] && in_set == 3)
        fifth_line_requests++;
      set_was_full[l2_req_addr[5:0]] = (in_set + 1 == 4);
      id_busy[l2_req_id] = 1'b1;
      id_line[l2_req_id] = l2_req_addr;
      misses_seen++;
      if (!allowed_lines.exists(l2_req_addr))
        fail($sformatf("L2 request for line 0x%09h outside every requested tile", l2_req_addr));
      if (line_requests.exists(l2_req_addr))
        line_requests[l2_req_addr]++;
      else
        line_requests[l2_req_addr] = 1;
    end

    // Request driver: valid stays up with a stable quad until taken
    if (!req_valid || req_ready === 1'b1) begin
      if (open_after_drain && tex_rst_n && since_release >= TEX_RELEASE_EDGES + L2_DRAIN_CYCLES) begin
        send_enable = 1'b1;
        open_after_drain = 1'b0;
      end
      if (send_queue.size() > 0 && send_enable && $urandom_range(99, 0) >= req_gap_pct) begin
        req_valid <= 1'b1;
        req_quad <= send_queue.pop_front();
      end else begin
        req_valid <= 1'b0;
      end
    end
    res_ready <= ($urandom_range(99, 0) >= res_stall_pct);
  end

  // Second-copy opportunities seen at the ports

  // The request stage holds at most QUEUE_ROOM + 1 quads, so the quad at the head is one of
  // the last QUEUE_ROOM + 1 taken, and while it waits the port takes at most QUEUE_ROOM more.
  // req_ready need not fall during the wait, because it stays high when no quad is offered.
  // A quad may have waited COPY_DEMAND cycles, less a few for sampling, once it was taken
  // that long ago, is still outstanding and is one of the last QUEUE_ROOM + 1 taken. Every
  // such quad is one copy chance, because the quad behind a copy is dispatched at once.
  // Cycles with CTRL.enable at 0 do not count.
  localparam int COPY_DEMAND = 64;
  localparam int COPY_IDLE = 2048;
  localparam int QUEUE_ROOM = 2;
  localparam int DEMAND_SLACK = 4;
  localparam int IDLE_SLACK = 8;

  // A tile accepted within COPY_IDLE keeps its partition busy. With least recently used
  // replacement, PARTS different tiles in that window have used every partition, so no copy
  // may follow. An errored entry can be reloaded out of that order, so an L2 error opens
  // the window test for good.
  longint tile_last_taken[logic [90:0]];
  longint copy_clock = 0;
  longint copy_settle = 0;
  longint wait_clock = 0;
  longint taken_at[$];
  longint taken_count = 0;
  longint returned_count = 0;
  longint next_credit = 0;
  bit     wait_open = 1'b0;
  bit     fill_error_seen = 1'b0;
  int     demand_episodes = 0;
  int     copy_chances = 0;
  int     chances_checked = 0;
  longint copies_checked = 0;

  function automatic int recent_tiles();
    int count;
    count = 0;
    foreach (tile_last_taken[key])
      if (copy_clock - tile_last_taken[key] < COPY_IDLE - IDLE_SLACK)
        count++;
    return count;
  endfunction

  // Quads are numbered from 0 in the order taken; taken_at keeps the wait clock of the last
  // QUEUE_ROOM + 1 of them
  function automatic longint first_possible_head();
    longint first;
    first = taken_count - longint'(QUEUE_ROOM + 1);
    if (first < returned_count)
      first = returned_count;
    if (first < next_credit)
      first = next_credit;
    return first;
  endfunction

  function automatic longint end_of_waiting();
    longint last;
    last = taken_count;
    foreach (taken_at[i])
      if (wait_clock - taken_at[i] < COPY_DEMAND - DEMAND_SLACK)
        last--;
    return last;
  endfunction

  // Credited quads that may still be at the head, so a copy of theirs can still come
  function automatic int open_credits();
    longint first;
    first = taken_count - longint'(QUEUE_ROOM + 1);
    if (first < returned_count)
      first = returned_count;
    return (next_credit > first) ? int'(next_credit - first) : 0;
  endfunction

  always @(posedge tex_clk) begin
    copy_clock++;
    if (!tex_rst_n) begin
      copy_settle = 0;
      tile_last_taken.delete();
      wait_clock = 0;
      taken_at.delete();
      taken_count = 0;
      returned_count = 0;
      next_credit = 0;
      wait_open = 1'b0;
      fill_error_seen = 1'b0;
      demand_episodes = 0;
      copy_chances = 0;
      chances_checked = 0;
      copies_checked = 0;
    end else begin
      copy_settle++;
      if (l2_rsp_valid && l2_rsp_ready === 1'b1 && l2_rsp_error)
        fill_error_seen = 1'b1;
      if (res_valid === 1'b1 && res_ready && returned_count < taken_count)
        returned_count++;
      if (req_valid && req_ready === 1'b1) begin
        tile_last_taken[tile_key(quad_t'(req_quad))] = copy_clock;
        taken_at.push_back(wait_clock);
        if (taken_at.size() > QUEUE_ROOM + 1)
          void'(taken_at.pop_front());
        taken_count++;
      end

      if (copy_settle > TEX_RELEASE_EDGES + L2_DRAIN_CYCLES + DRAIN_SLACK && !(ctrl_known && !ctrl_enabled)) begin
        longint first;
        longint last;
        wait_clock++;
        first = first_possible_head();
        last = end_of_waiting();
        if (wait_clock >= COPY_DEMAND - DEMAND_SLACK && first < last) begin
          if (!wait_open)
            demand_episodes++;
          wait_open = 1'b1;
          if (fill_error_seen || recent_tiles() < PARTS) begin
            copy_chances += int'(last - first);
            next_credit = last;
          end
        end else begin
          wait_open = 1'b0;
        end
      end
    end
  end

  // Waits

  task automatic cycles(int count);
    repeat (count) @(posedge tex_clk);
  endtask

  // Until every queued quad has been sent and every result returned
  task automatic drain(string what, int limit = 20000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || req_valid || expected.size() > 0) && waited < limit) begin
      @(posedge tex_clk);
      waited++;
    end
    if (waited >= limit)
      finish_failed($sformatf("%s: %0d quads unsent and %0d results missing after %0d cycles",
                              what, send_queue.size(), expected.size(), limit));
  endtask

  // Registers

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    u_ahb.read(addr, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit error;
    u_ahb.write(addr, data, error);
    if (error)
      fail($sformatf("write of 0x%03h got ERROR", addr));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, want 0x%08h (mask 0x%08h)", addr, data, want, mask));
  endtask

  // A quad already past the request register when the write lands may still be taken
  task automatic set_enable(bit enable);
    if (enable) begin
      ctrl_enabled = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      ctrl_known = 1'b1;
    end else begin
      reg_write(REG_CTRL, 32'h0);
      cycles(4);
      ctrl_enabled = 1'b0;
      ctrl_known = 1'b1;
    end
  endtask

  // Copies since the last check against the chances seen since then. A credited quad that
  // may still be at the head keeps its credit, because its copy can land later.
  task automatic check_copies(string where);
    logic [31:0] value;
    int allowed;
    reg_read(REG_PERF_COPIES, value);
    allowed = copy_chances - chances_checked;
    $display("%s: PERF_COPIES %0d, %0d since the last check, %0d allowed (%0d waits of COPY_DEMAND)",
             where, value, longint'(value) - copies_checked, allowed, demand_episodes);
    if (longint'(value) - copies_checked > allowed)
      fail($sformatf("%s: PERF_COPIES rose by %0d with %0d copy chances", where,
                     longint'(value) - copies_checked, allowed));
    copies_checked = longint'(value);
    chances_checked = copy_chances - open_credits();
  endtask

  // Counters against the bench's own tallies, with loads given as a range
  task automatic check_counters(string where, int loads_min, int loads_max);
    logic [31:0] value;
    reg_read(REG_PERF_RESULTS, value);
    if (value != 32'(results_seen))
      fail($sformatf("%s: PERF_RESULTS %0d, want %0d", where, value, results_seen));
    reg_read(REG_PERF_PROBES, value);
    if (value != 32'(probes_sum))
      fail($sformatf("%s: PERF_PROBES %0d, want %0d", where, value, probes_sum));
    reg_read(REG_PERF_REPLAYS, value);
    if (value != 32'(replays_sum))
      fail($sformatf("%s: PERF_REPLAYS %0d, want %0d", where, value, replays_sum));
    reg_read(REG_PERF_MISSES, value);
    if (value != 32'(misses_seen))
      fail($sformatf("%s: PERF_MISSES %0d, want %0d", where, value, misses_seen));
    reg_read(REG_PERF_LOADS, value);
    if (int'(value) < loads_min || int'(value) > loads_max)
      fail($sformatf("%s: PERF_LOADS %0d, want %0d to %0d", where, value, loads_min, loads_max));
    check_copies(where);
    $display("%s: counters checked (%0d results, %0d probes, %0d replays, %0d misses)",
             where, results_seen, probes_sum, replays_sum, misses_seen);
  endtask

  // Resets

  // tex_rst_n and fab_rst_n are synchronous inputs: each changes a fixed share of its own
  // clock's period after a rising edge of that clock. trst_n alone may change at any time.
  localparam real RESET_INPUT_SHARE = 0.125;

  // Edges after the sampling edge of a minimum-length fabric reset: the first, one in the
  // middle, and each through the edge where the reset ends
  localparam int FAB_CLOSED_OFFSETS[5] = '{1, 8, FAB_RESET_CYCLES, FAB_RESET_CYCLES + 1,
                                           FAB_RESET_CYCLES + FAB_RELEASE_EDGES - 1};

  task automatic drive_tex_reset(logic level);
    @(posedge tex_clk);
    #(RESET_INPUT_SHARE * tex_period);
    tex_rst_n = level;
  endtask

  task automatic drive_fab_reset(logic level);
    @(posedge fab_clk);
    #(RESET_INPUT_SHARE * FAB_PERIOD);
    fab_rst_n = level;
  endtask

  // Held for exactly the given number of rising edges
  task automatic pulse_tex_reset(int length);
    drive_tex_reset(1'b0);
    repeat (length - 1) @(posedge tex_clk);
    drive_tex_reset(1'b1);
  endtask

  task automatic pulse_fab_reset(int length);
    drive_fab_reset(1'b0);
    repeat (length - 1) @(posedge fab_clk);
    drive_fab_reset(1'b1);
  endtask

  task automatic pulse_tap_reset(int length);
    @(negedge tck);
    #(TCK_PERIOD / 8.0);
    trst_n = 1'b0;
    repeat (length) @(posedge tck);
    #(TCK_PERIOD / 8.0);
    trst_n = 1'b1;
  endtask

  // All three resets at their minimum lengths, together, from whatever state the design
  // starts in. They fall before the first rising edge of any clock.
  task automatic power_on();
    #0.05;
    tex_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (TEX_RESET_CYCLES - 1) @(posedge tex_clk);
        drive_tex_reset(1'b1);
      end
      begin
        repeat (FAB_RESET_CYCLES - 1) @(posedge fab_clk);
        drive_fab_reset(1'b1);
      end
      begin
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        #(TCK_PERIOD / 8.0);
        trst_n = 1'b1;
      end
    join
    u_tap.checking = 1'b1;
  endtask

  // Until the drain after a texture reset has ended and the request port is open
  task automatic wait_drain_end();
    int waited;
    waited = 0;
    while (!(tex_rst_n && since_release > L2_DRAIN_CYCLES && req_ready === 1'b1) && waited < 4000) begin
      @(posedge tex_clk);
      waited++;
    end
    if (waited >= 4000)
      fail("request port did not open after the reset drain");
  endtask

  // Accesses in the first cycle after a reset ends, which is the third rising edge of its
  // own clock after the pin rises. A register read there may still get ERROR while the
  // texture side's reset state crosses to fab_clk.
  task automatic first_access_after_tex_reset();
    logic [31:0] data;
    bit error;
    repeat (TEX_RELEASE_EDGES) @(posedge tex_clk);
    #0.01;
    u_ahb.start_now = 1'b1;
    u_ahb.read(REG_STATUS, data, error);
    if (!error && data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h in the first cycle after tex_rst_n, want the drain bit", data));
  endtask

  task automatic first_access_after_fab_reset(bit is_write, logic [31:0] wdata, output logic [31:0] rdata,
                                              output bit error);
    repeat (FAB_RELEASE_EDGES) @(posedge fab_clk);
    #0.01;
    u_ahb.start_now = 1'b1;
    u_ahb.access(is_write, REG_CTRL, wdata, 3'd2, rdata, error);
  endtask

  // Texture reset with the request port closed, then a quad offered in the first cycle
  // that the drain allows
  task automatic tex_reset_first_request(int length);
    send_enable = 1'b0;
    while (req_valid)
      cycles(1);
    pulse_tex_reset(length);
    first_taken_after_drain = -1;
    open_after_drain = 1'b1;
    first_access_after_tex_reset();
  endtask

  task automatic check_first_request(string where);
    wait_drain_end();
    cycles(DRAIN_SLACK);
    $display("%s: first request taken %0d cycles after the drain", where, first_taken_after_drain);
    if (first_taken_after_drain < 1 || first_taken_after_drain > DRAIN_SLACK)
      fail($sformatf("%s: first request taken %0d cycles after the drain", where, first_taken_after_drain));
  endtask

  // Throughput over the recorded results, leaving out the ramp at both ends. Results of a
  // round-robin stream leave in groups, one per tile, so the window spans whole groups.
  function automatic real window_rate(int skip_front, int skip_back, int group, output longint first, output longint last);
    longint probes;
    int from;
    int to;
    from = skip_front;
    to = record_cycle.size() - 1 - skip_back;
    to -= (to - from) % group;
    probes = 0;
    for (int i = from + 1; i <= to; i++)
      probes += record_probes[i];
    first = record_cycle[from];
    last = record_cycle[to];
    return real'(probes) / real'(last - first);
  endfunction

  // Common steps of the runs

  // Tiles 0 to 3 of the main map, far enough apart that they share no line
  int tile_bx[4] = '{3, 7, 3, 7};
  int tile_by[4] = '{3, 3, 7, 7};

  task automatic load_tiles(int count);
    for (int t = 0; t < count; t++)
      send_queue.push_back(block_quad(map_main, tile_bx[t], tile_by[t], FP_ISO, 1));
    drain("tile loads");
  endtask

  function automatic int random_probes();
    int pick;
    pick = $urandom_range(5, 0);
    return (pick == 0) ? 1 : (pick == 5) ? 16 : 2 * pick;
  endfunction

  function automatic quad_t ordinary_quad(int tile, int probes);
    return block_quad(map_main, tile_bx[tile], tile_by[tile], (probes == 1) ? FP_ISO : FP_ANISO, probes);
  endfunction

  // TAP: IDCODE after a reset, taken from the first TCK cycle after trst_n or after a TMS reset
  task automatic tap_check_idcode(bit first_cycle = 1'b0);
    logic [127:0] data_out;
    if (first_cycle)
      u_tap.idle(1);
    else
      u_tap.reset_by_tms();
    u_tap.shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after reset reads 0x%08h", data_out[31:0]));
  endtask

  task automatic tap_check_instructions();
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [3:0] bypass_codes[4] = '{IR_EXTEST, IR_SAMPLE, IR_BYPASS, 4'b0110};
    foreach (bypass_codes[i]) begin
      u_tap.shift_ir(bypass_codes[i], captured);
      if (captured !== 4'b0001)
        fail($sformatf("instruction register captured %b", captured));
      u_tap.shift_dr(9, 128'h1A5, data_out);
      if (data_out[8:0] !== 9'h14A)
        fail($sformatf("instruction %b: bypass path gave %b", bypass_codes[i], data_out[8:0]));
    end
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads 0x%08h", data_out[31:0]));

    // The same through Pause-IR and Pause-DR
    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.shift_ir(IR_IDCODE, captured, 2);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b through Pause-IR", captured));
    u_tap.shift_dr(32, '0, data_out, 13);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads 0x%08h through Pause-DR", data_out[31:0]));

    // Capture and update with no shift: the data register keeps IDCODE, and the
    // instruction register takes its captured 0001, which selects BYPASS
    u_tap.capture_update(1'b0);
    u_tap.shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads 0x%08h after a capture without shift", data_out[31:0]));
    u_tap.capture_update(1'b1);
    u_tap.shift_dr(9, 128'h1A5, data_out);
    if (data_out[8:0] !== 9'h14A)
      fail($sformatf("bypass path gave %b after an instruction capture without shift", data_out[8:0]));
  endtask

  // Throughput runs: a sustained stream over four resident tiles

  task automatic run_workload(int probes, string figure);
    longint first;
    longint last;
    real rate;
    int count;
    u_l2.latency_min = 8;
    u_l2.latency_max = 40;
    load_tiles(4);
    $display("tiles loaded at cycle %0d", cycle);

    count = (probes == 16) ? 160 : 480;
    record_cycle.delete();
    record_probes.delete();
    recording = 1'b1;
    for (int n = 0; n < count; n++)
      send_queue.push_back(ordinary_quad(n % 4, probes));
    drain("stream");
    recording = 1'b0;

    rate = window_rate(16, 16, 4, first, last);
    $display("stream of %0d %0d-probe quads, window cycles %0d to %0d", count, probes, first, last);
    $display("FIGURE %s %0.3f", figure, rate);
    if (probes == 16) begin
      $display("FIGURE workload_window_start_ns %0.1f", real'(first) * tex_period);
      $display("FIGURE workload_window_end_ns %0.1f", real'(last) * tex_period);
    end
    if (probes == 4) begin
      run_tile_runs(probes, 240);
      run_map_runs();
      check_counters(test_name, 8, 8);
    end else begin
      check_counters(test_name, 4, 4);
    end
  endtask

  // Neighbouring quads mostly fall in one tile, so the stream comes again in runs of
  // TILE_RUN quads per tile. A held partition takes a quad in every cycle, so each run
  // leaves the dispatcher back to back and the rate must stay at four per cycle, less 1%
  // for the ends of the window. Runs of eight follow on four maps of their own.
  localparam int TILE_RUN = 3;
  localparam real SUSTAINED_RATE = 4.0;
  localparam real RATE_MARGIN = 0.99;

  task automatic run_tile_runs(int probes, int count);
    longint first;
    longint last;
    real rate;
    record_cycle.delete();
    record_probes.delete();
    recording = 1'b1;
    for (int n = 0; n < count; n++)
      send_queue.push_back(ordinary_quad((n / TILE_RUN) % 4, probes));
    drain("stream in runs");
    recording = 1'b0;

    rate = window_rate(16, 16, 4 * TILE_RUN, first, last);
    $display("stream of %0d %0d-probe quads in runs of %0d, window cycles %0d to %0d, %0.3f per cycle",
             count, probes, TILE_RUN, first, last, rate);
    if (rate < RATE_MARGIN * SUSTAINED_RATE)
      fail($sformatf("stream in runs of %0d: %0.3f quad-probes per cycle, want at least %0.2f",
                     TILE_RUN, rate, RATE_MARGIN * SUSTAINED_RATE));
  endtask

  // Runs of eight 4-probe quads to one tile, over four maps of one tile each that are loaded
  // into the four partitions. A run is 32 cycles of work for its partition but arrives in
  // eight, so the partitions must take the next runs while the last one is still busy. The
  // major axis is 3.6 texels per pixel and the limit 4, so probe steps stay under a texel and
  // no quad replays. The rate is counted at the request port, from the 400th quad taken.
  localparam int MAP_RUN = 8;
  localparam int MAP_RUN_QUADS = 1600;
  localparam int MAP_RUN_SKIP = 400;
  localparam longint MAP_RUN_MAJOR = 14746;
  localparam longint MAP_RUN_MINOR = 1843;

  function automatic quad_t map_run_quad(map_s map);
    quad_t q;
    longint cu;
    longint cv;
    longint major;
    longint minor;
    longint u0;
    longint v0;
    cu = 16 * 4096 + signed_range(4096);
    cv = 16 * 4096 + signed_range(4096);
    q = make_quad(map, cu, cv, FP_ISO, 1);
    major = $urandom_range(1, 0) ? MAP_RUN_MAJOR : -MAP_RUN_MAJOR;
    minor = $urandom_range(1, 0) ? MAP_RUN_MINOR : -MAP_RUN_MINOR;

    // The major vector lies along u or v, on either screen axis
    q.dudx = '0;
    q.dvdx = '0;
    q.dudy = '0;
    q.dvdy = '0;
    case ($urandom_range(3, 0))
      0: begin
        q.dudx = 25'(major);
        q.dvdy = 25'(minor);
      end
      1: begin
        q.dvdx = 25'(major);
        q.dudy = 25'(minor);
      end
      2: begin
        q.dudy = 25'(major);
        q.dvdx = 25'(minor);
      end
      default: begin
        q.dvdy = 25'(major);
        q.dudx = 25'(minor);
      end
    endcase
    q.limit = 5'd4;

    u0 = cu - (longint'(q.dudx) + longint'(q.dudy)) / 2;
    v0 = cv - (longint'(q.dvdx) + longint'(q.dvdy)) / 2;
    for (int i = 0; i < 4; i++) begin
      q.pix[i].u = 24'(u0 + (i & 1) * longint'(q.dudx) + (i >> 1) * longint'(q.dudy));
      q.pix[i].v = 24'(v0 + (i & 1) * longint'(q.dvdx) + (i >> 1) * longint'(q.dvdy));
    end
    if (setup(q).probes != 4)
      fail($sformatf("bench generator aimed at 4 probes and got %0d", setup(q).probes));
    return q;
  endfunction

  task automatic run_map_runs();
    map_s maps[4];
    longint probes;
    longint first;
    longint last;
    longint replays_before;
    real rate;
    for (int m = 0; m < 4; m++) begin
      maps[m] = make_map(28'h0002_000 + 28'(2 * m), 32, 32);
      send_queue.push_back(make_quad(maps[m], 16 * 4096, 16 * 4096, FP_ISO, 1));
    end
    drain("one-tile maps");

    replays_before = replays_sum;
    request_cycle.delete();
    request_probes.delete();
    recording_requests = 1'b1;
    for (int n = 0; n < MAP_RUN_QUADS; n++)
      send_queue.push_back(map_run_quad(maps[(n / MAP_RUN) % 4]));
    drain("stream in runs of eight");
    recording_requests = 1'b0;

    probes = 0;
    for (int i = MAP_RUN_SKIP; i < request_cycle.size(); i++)
      probes += request_probes[i];
    first = request_cycle[MAP_RUN_SKIP - 1];
    last = request_cycle[request_cycle.size() - 1];
    rate = real'(probes) / real'(last - first);
    $display("stream of %0d 4-probe quads in runs of %0d, quads %0d to %0d taken in cycles %0d to %0d",
             MAP_RUN_QUADS, MAP_RUN, MAP_RUN_SKIP, request_cycle.size(), first, last);
    $display("FIGURE quad_probes_per_cycle_4probe_runs8 %0.3f", rate);
    if (replays_sum != replays_before)
      fail($sformatf("stream in runs of %0d: %0d replays in the model, want 0", MAP_RUN, replays_sum - replays_before));
    if (rate < RATE_MARGIN * SUSTAINED_RATE)
      fail($sformatf("stream in runs of %0d: %0.3f quad-probes per cycle, want at least %0.2f",
                     MAP_RUN, rate, RATE_MARGIN * SUSTAINED_RATE));
  endtask

  task automatic run_minified();
    longint first;
    longint last;
    real rate;
    load_tiles(4);
    record_cycle.delete();
    record_probes.delete();
    recording = 1'b1;
    for (int n = 0; n < 96; n++)
      send_queue.push_back(block_quad(map_main, tile_bx[n % 4], tile_by[n % 4], FP_MINIFIED, 0));
    drain("minified stream");
    recording = 1'b0;
    rate = window_rate(8, 8, 4, first, last);
    $display("FIGURE quad_probes_per_cycle_minified %0.3f", rate);
    $display("minified stream: %0d replay cycles in the model", replays_sum);
    replay_counter_reads(QUADS_UNDER_READS);
    run_bank_patterns();
    check_counters(test_name, 4, 4);
  endtask

  // Pixels four texels apart in both axes put the four lanes' taps in the same banks at
  // different words, so each quad takes three replay cycles
  function automatic quad_t conflict_quad(int tile);
    quad_t q;
    longint u0;
    longint v0;
    q = ordinary_quad(tile, 1);
    q.dudx = 25'(4 * 4096);
    q.dudy = '0;
    q.dvdx = '0;
    q.dvdy = 25'(4 * 4096);
    u0 = longint'(32 * tile_bx[tile] + $urandom_range(24, 4)) * 4096 + $urandom_range(4095, 0);
    v0 = longint'(32 * tile_by[tile] + $urandom_range(24, 4)) * 4096 + $urandom_range(4095, 0);
    for (int i = 0; i < 4; i++) begin
      q.pix[i].u = 24'(u0 + (i & 1) * 4 * 4096);
      q.pix[i].v = 24'(v0 + (i >> 1) * 4 * 4096);
    end
    return q;
  endfunction

  // PERF_REPLAYS read back to back while it counts about three a cycle. A carry out of a
  // byte waits one cycle before it reaches the next byte, and a read must add it, so no
  // read may come back lower than the one before.
  localparam int QUADS_UNDER_READS = 6000;

  task automatic replay_counter_reads(int count);
    logic [31:0] value;
    logic [31:0] previous;
    int reads;
    for (int n = 0; n < count; n++)
      send_queue.push_back(conflict_quad(n % 4));
    reg_read(REG_PERF_REPLAYS, previous);
    reads = 0;
    while (send_queue.size() > 0 || expected.size() > 0) begin
      reg_read(REG_PERF_REPLAYS, value);
      reads++;
      if (value < previous || value > 32'(replays_sum))
        fail($sformatf("PERF_REPLAYS read 0x%08h after 0x%08h, with %0d replays sent", value, previous, replays_sum));
      previous = value;
    end
    drain("conflicting quads");
    $display("PERF_REPLAYS read %0d times under load, %0d replays in the model", reads, replays_sum);
  endtask

  // Isolated quads on a resident tile. Latency counts from the edge that takes the request
  // to the first edge at which res_valid is high for it.

  task automatic run_latency();
    int probe_counts[5] = '{1, 2, 4, 8, 16};
    int worst[5] = '{0, 0, 0, 0, 0};
    load_tiles(1);
    foreach (probe_counts[p]) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        cycles(48);
        send_queue.push_back(ordinary_quad(0, probe_counts[p]));
        drain("isolated quad");
        $display("latency of a %0d-probe quad: %0d cycles", probe_counts[p], last_latency);
        if (last_latency > worst[p])
          worst[p] = last_latency;
      end
      if (worst[p] > LATENCY_LIMIT + probe_counts[p] - 1)
        fail($sformatf("%0d-probe quad took %0d cycles, limit %0d", probe_counts[p], worst[p],
                       LATENCY_LIMIT + probe_counts[p] - 1));
    end
    $display("FIGURE latency_1probe_cycles %0d", worst[0]);
    $display("FIGURE latency_16probe_cycles %0d", worst[4]);
    check_counters(test_name, 1, 1);
  endtask

  // MBIST through the TAP

  task automatic mbist_status(output logic [MBIST_STATUS_BITS-1:0] status);
    logic [3:0] captured;
    logic [127:0] data_out;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(MBIST_STATUS_BITS, '0, data_out, 40);
    status = data_out[MBIST_STATUS_BITS-1:0];
  endtask

  // One March C- run; with a fault, exactly that macro and address must be named
  bit mbist_window_shown = 1'b0;

  task automatic mbist_run(bit fault, int macro, int address);
    logic [3:0] captured;
    logic [127:0] data_out;
    logic [MBIST_STATUS_BITS-1:0] status;
    logic [MBIST_MACROS-1:0] want_vector;
    int polls;
    realtime started;
    realtime done_seen;
    int earliest;
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(2, 128'b01, data_out);
    u_tap.shift_dr(2, 128'b11, data_out);
    started = $realtime;
    $display("MBIST started at %0t", $time);
    // The first clean run marks the march for the power window of the MBIST workload
    if (!fault && !mbist_window_shown) begin
      mbist_window_shown = 1'b1;
      $display("FIGURE mbist_window_start_ns %0.1f", started + 20.0 * tex_period);
      $display("FIGURE mbist_window_end_ns %0.1f", started + real'(MARCH_CYCLES - 20) * tex_period);
    end

    // Done alone, one bit per scan, captured three TCK cycles before each scan ends. March C-
    // takes at least MARCH_CYCLES cycles of tex_clk, and done passes two TCK edges before a
    // capture sees it, so the first capture is placed at the last TCK edge that must still
    // read 0. The shift to the status instruction and the scan's own steps take 13 cycles.
    earliest = int'($ceil(MARCH_CYCLES * tex_period / TCK_PERIOD + 2.0)) - 1;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.idle(earliest - 13);
    polls = 0;
    do begin
      u_tap.shift_dr(1, '0, data_out);
      polls++;
      if (polls == 1 && data_out[0] !== 1'b0)
        fail($sformatf("MBIST done at a capture %0.1f ns after the start, before March C- can end",
                       $realtime - 3 * TCK_PERIOD - started));
    end while (data_out[0] !== 1'b1 && polls < 40);
    done_seen = $realtime - 3 * TCK_PERIOD;
    $display("MBIST done seen %0.1f ns after the start, first capture at %0.1f ns", done_seen - started,
             earliest * TCK_PERIOD);
    mbist_status(status);
    $display("MBIST status at %0t: done %b fail %b macro %0d address %0d", $time,
             status[0], status[1], status[8:2], status[16:9]);
    if (status[0] !== 1'b1)
      fail("MBIST never reported done");
    want_vector = '0;
    if (fault)
      want_vector[macro] = 1'b1;
    if (status[1] !== fault)
      fail($sformatf("MBIST fail bit %b, want %b", status[1], fault));
    if (status[93:17] !== want_vector)
      fail($sformatf("MBIST fail vector %h, want %h", status[93:17], want_vector));
    if (fault && (int'(status[8:2]) != macro || int'(status[16:9]) != address))
      fail($sformatf("MBIST names macro %0d address %0d, want macro %0d address %0d",
                     status[8:2], status[16:9], macro, address));

    // Leave MBIST mode
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(2, 128'b00, data_out);
  endtask

  // Instance path of macro number m, from the numbering in the interface description
  function automatic string macro_path(int macro);
    if (macro < 64)
      return $sformatf("u_part%0d.u_banks.u_bank%0d.u_macro", macro / 16, macro % 16);
    if (macro < 72)
      return $sformatf("u_cache.g_data[%0d].u_data.u_macro", macro - 64);
    if (macro < 76)
      return $sformatf("u_cache.g_tag[%0d].u_tag.u_macro", macro - 72);
    return "u_rob.u_rob_rf.u_macro";
  endfunction

  // A TMS reset ends MBIST mode as trst_n does. The tile is loaded first, so that quads
  // after the reset read banks that a collar left in MBIST mode would still hold.
  task automatic tms_reset_ends_mbist_mode();
    map_s map;
    logic [3:0] captured;
    logic [127:0] data_out;
    map = make_map(28'h0004_200, 32, 32);
    send_queue.push_back(make_quad(map, 16 * 4096, 16 * 4096, FP_ISO, 1));
    drain("tile before MBIST mode");

    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(2, 128'b01, data_out);
    u_tap.reset_by_tms();
    for (int n = 0; n < 8; n++) begin
      int probes;
      probes = $urandom_range(1, 0) ? 4 : 1;
      send_queue.push_back(make_quad(map, 16 * 4096 + signed_range(3 * 4096), 16 * 4096 + signed_range(3 * 4096),
                                     (probes == 1) ? FP_ISO : FP_ANISO, probes));
    end
    drain("quads after a TMS reset");

    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(2, 128'b00, data_out);
    if (data_out[1:0] !== 2'b00)
      fail($sformatf("MBIST_CTRL captured %b after a TMS reset, want 00", data_out[1:0]));
  endtask

  task automatic run_mbist(bit with_fault);
    int macros[4] = '{53, 74, 67, 76};
    int addresses[4] = '{167, 44, 201, 63};
    int bits[4] = '{17, 27, 100, 40};
    tap_check_idcode();
    tms_reset_ends_mbist_mode();

    // Some traffic first, so that the macros hold data
    load_tiles(2);
    for (int n = 0; n < 16; n++)
      send_queue.push_back(ordinary_quad(n % 2, random_probes()));
    drain("traffic before MBIST");

    if (!with_fault) begin
      mbist_run(1'b0, 0, 0);

      // A run stopped by clearing the mode bit reads not done
      begin
        logic [3:0] captured;
        logic [127:0] data_out;
        logic [MBIST_STATUS_BITS-1:0] status;
        u_tap.shift_ir(IR_MBIST_CTRL, captured);
        u_tap.shift_dr(2, 128'b01, data_out);
        u_tap.shift_dr(2, 128'b11, data_out);
        u_tap.idle(10);
        u_tap.shift_dr(2, 128'b00, data_out);
        mbist_status(status);
        if (status[0] !== 1'b0)
          fail("MBIST reports done after a stopped run");
        mbist_run(1'b0, 0, 0);

        // A single update from 00 to 11 starts nothing, even after longer than a March C- pass
        u_tap.shift_ir(IR_MBIST_CTRL, captured);
        u_tap.shift_dr(2, 128'b11, data_out);
        if (data_out[1:0] !== 2'b00)
          fail($sformatf("MBIST_CTRL captured %b before the update to 11, want 00", data_out[1:0]));
        u_tap.idle(int'($ceil(MARCH_CYCLES * tex_period / TCK_PERIOD)) + 10);
        mbist_status(status);
        if (status[0] !== 1'b0)
          fail("MBIST ran after a single update from 00 to 11");
        u_tap.shift_ir(IR_MBIST_CTRL, captured);
        u_tap.shift_dr(2, 128'b00, data_out);
      end
    end else begin
      foreach (macros[i]) begin
        pcf_fault_pkg::flip_path = macro_path(macros[i]);
        pcf_fault_pkg::flip_addr = addresses[i];
        pcf_fault_pkg::flip_bit = bits[i];
        pcf_fault_pkg::flip_on = 1'b1;
        $display("fault in macro %0d (%s), address %0d, bit %0d", macros[i], pcf_fault_pkg::flip_path,
                 addresses[i], bits[i]);
        mbist_run(1'b1, macros[i], addresses[i]);
        pcf_fault_pkg::flip_on = 1'b0;

        // A texture reset clears the controller's status before the next run
        pulse_tex_reset(TEX_RESET_CYCLES);
        wait_drain_end();
      end
    end

    // MBIST mode again, ended by trst_n this time; after a texture reset the block filters again.
    // In the clean run three starts have left the start toggle at 1, so trst_n clears both bits.
    begin
      logic [3:0] captured;
      logic [127:0] data_out;
      u_tap.shift_ir(IR_MBIST_CTRL, captured);
      u_tap.shift_dr(2, 128'b01, data_out);
    end
    if (!with_fault)
      arm_sync_order(-1);
    pulse_tap_reset(TAP_RESET_CYCLES);
    if (!with_fault)
      check_sync_order("trst_n after three starts");
    tap_check_idcode();
    pulse_tex_reset(TEX_RESET_CYCLES);
    wait_drain_end();
    load_tiles(1);
    for (int n = 0; n < 8; n++)
      send_queue.push_back(ordinary_quad(0, random_probes()));
    drain("traffic after MBIST");
    check_counters(test_name, 1, 1);

    if (!with_fault) begin
      trst_n_in_mbist_mode(1);
      trst_n_in_mbist_mode(0);
      check_counters(test_name, keys_seen.size(), int'(results_seen));
    end
  endtask

  // Synchronizer order at the next trst_n, in a run that binds the order monitor into the
  // controller (make bench-sync-order). The idle cycles let the last Update-DR reach MBIST_CTRL first.
  task automatic arm_sync_order(int late_bit);
    u_tap.idle(2);
    pcf_fault_pkg::order_late_bit = late_bit;
    pcf_fault_pkg::order_armed = (pcf_fault_pkg::order_monitors > 0);
  endtask

  task automatic check_sync_order(string where);
    if (pcf_fault_pkg::order_monitors == 0) begin
      $display("%s: no order monitor bound, order not modelled", where);
      return;
    end
    cycles(20);
    if (pcf_fault_pkg::order_armed)
      fail($sformatf("%s: the order monitor never saw the MBIST_CTRL bits change", where));
    pcf_fault_pkg::order_armed = 1'b0;
    pcf_fault_pkg::order_late_bit = -1;
  endtask

  // Quads of one or two probes, centred 1.5 to 3.5 texels from the corner of each map, so
  // that their taps read the texels that the depth banks hold at address 0
  task automatic corner_quads(map_s maps[PARTS], string what);
    foreach (maps[m])
      for (int n = 0; n < 6; n++) begin
        int probes;
        probes = $urandom_range(2, 1);
        send_queue.push_back(make_quad(maps[m], 6144 + $urandom_range(8192, 0), 6144 + $urandom_range(8192, 0),
                                       (probes == 1) ? FP_ISO : FP_ANISO, probes));
      end
    drain(what);
  endtask

  // One March C- pass, then tiles loaded and MBIST mode set without a start, then trst_n.
  // The pass leaves the start toggle at 1, so trst_n clears the mode bit and the toggle at
  // once, and with late_bit one of them reaches tex_clk a cycle after the other.
  task automatic trst_n_in_mbist_mode(int late_bit);
    map_s maps[PARTS];
    logic [3:0] captured;
    logic [127:0] data_out;
    string where;
    where = $sformatf("trst_n in MBIST mode, %s bit late", (late_bit == 1) ? "mode" : "start");

    mbist_run(1'b0, 0, 0);
    pulse_tex_reset(TEX_RESET_CYCLES);
    wait_drain_end();

    foreach (maps[m]) begin
      maps[m] = make_map(28'h0004_300 + 2 * m, 32, 32);
      send_queue.push_back(make_quad(maps[m], 16 * 4096, 16 * 4096, FP_ISO, 1));
    end
    drain("tiles before MBIST mode");
    corner_quads(maps, "corner quads before MBIST mode");

    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(2, 128'b01, data_out);
    arm_sync_order(late_bit);
    pulse_tap_reset(3);
    check_sync_order(where);
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    u_tap.shift_dr(2, 128'b00, data_out);
    if (data_out[1:0] !== 2'b00)
      fail($sformatf("%s: MBIST_CTRL captured %b, want 00", where, data_out[1:0]));
    corner_quads(maps, where);
  endtask

  // Resets

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int okay_count;
    int error_count;
    int taken_count;
    int transfers_before[4];
    int ahb_transfers_before;
    logic [MBIST_STATUS_BITS-1:0] status;

    // Reset values after the power-on resets
    expect_reg(REG_CTRL, 32'h1, 32'h1);
    expect_reg(REG_STATUS, 32'h0, 32'h3F);
    tap_check_idcode();

    // tex_rst_n alone in mid-traffic, with misses outstanding
    $display("tex_rst_n in mid-traffic at cycle %0d", cycle);
    u_l2.latency_min = 30;
    u_l2.latency_max = 120;
    for (int n = 0; n < 40; n++)
      send_queue.push_back(ordinary_quad(n % 2, random_probes()));
    cycles(150);
    pulse_tex_reset(TEX_RESET_CYCLES);
    first_access_after_tex_reset();
    cycles(40);
    expect_reg(REG_STATUS, 32'h2, 32'h2);
    wait_drain_end();
    expect_reg(REG_STATUS, 32'h0, 32'h3);
    drain("traffic after tex_rst_n");
    check_counters("after tex_rst_n", keys_seen.size(), keys_seen.size() + 4);

    // A quad and a register access in the first cycles that a texture reset allows
    for (int n = 0; n < 4; n++)
      send_queue.push_back(ordinary_quad(n % 2, random_probes()));
    tex_reset_first_request(TEX_RESET_CYCLES);
    check_first_request("tex_rst_n");
    drain("first request after tex_rst_n");

    // tex_rst_n with 16 misses outstanding; the L2 answers them 100 to 500 cycles later,
    // inside the drain, from the map as it was, and the map changes during the reset
    $display("tex_rst_n with 16 misses outstanding at cycle %0d", cycle);
    u_l2.latency_min = 8;
    u_l2.latency_max = 40;
    u_l2.hold = 1'b1;
    for (int n = 0; n < 4; n++)
      send_queue.push_back(block_quad(map_main, 11, 11, FP_ISO, 1));
    for (int n = 0; n < 400 && u_l2.busy_lines < L2_IDS; n++)
      cycles(1);
    if (u_l2.busy_lines != L2_IDS)
      fail($sformatf("only %0d misses outstanding while the L2 held its returns", u_l2.busy_lines));
    cycles(4);
    send_enable = 1'b0;
    pulse_tex_reset(TEX_RESET_CYCLES);
    u_l2.release_late(100, 500);
    map_seed = map_seed * 5 + 1;
    u_l2.seed = map_seed;
    send_queue.delete();
    for (int n = 0; n < 6; n++)
      send_queue.push_back(block_quad(map_main, (n % 2) ? 11 : 13, 11, FP_ANISO, 2));
    send_enable = 1'b1;
    drain("tiles after the reset with misses outstanding");
    if (u_l2.busy_lines != 0)
      fail("L2 lines still outstanding");

    // The tag SRAMs keep their valid bits through a reset: load a tile, redraw the map,
    // reset, and every line of the tile must come from the L2 again
    begin
      quad_t q;
      logic [LINE_ADDR_W-1:0] lines[$];
      int requests_before[$];
      q = block_quad(map_main, 13, 13, FP_ISO, 1);
      send_queue.push_back(q);
      drain("tile before the redraw");
      tile_lines(q, lines);
      foreach (lines[i])
        requests_before.push_back(line_requests.exists(lines[i]) ? line_requests[lines[i]] : 0);
      map_seed = map_seed * 5 + 1;
      u_l2.seed = map_seed;
      pulse_tex_reset(TEX_RESET_CYCLES);
      wait_drain_end();
      for (int n = 0; n < 6; n++)
        send_queue.push_back(block_quad(map_main, 13, 13, FP_ANISO, 4));
      drain("tile after the redraw");
      foreach (lines[i])
        if (!line_requests.exists(lines[i]) || line_requests[lines[i]] != requests_before[i] + 1)
          fail($sformatf("line 0x%09h not read again after tex_rst_n", lines[i]));
    end

    // fab_rst_n alone, in each cycle of a register write, with traffic running
    $display("fab_rst_n sweep at cycle %0d", cycle);
    req_gap_pct = 60;
    for (int n = 0; n < 48; n++)
      send_queue.push_back(ordinary_quad(n % 2, random_probes()));
    taken_count = 0;
    ahb_transfers_before = u_ahb.sampling_edge_transfers;
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] first_read;
      logic [31:0] settled_value;
      bit answered;
      ctrl_known = 1'b0;
      fork
        u_ahb.write(REG_CTRL, 32'h0, error);
        begin
          repeat (delay) @(posedge fab_clk);
          pulse_fab_reset(FAB_RESET_CYCLES);
        end
      join

      // A write that the slave itself answered, at the sampling edge or before, has acted
      answered = u_ahb.completed_edge <= u_ahb.sampling_edge && !error;
      send_queue.push_back(ordinary_quad(0, 2));
      first_access_after_fab_reset(delay % 3 == 0, 32'h1, first_read, error);
      cycles(20);
      reg_read(REG_CTRL, settled_value);
      cycles(20);
      expect_reg(REG_CTRL, settled_value, 32'h1);
      if (delay % 3 != 0 && !error && first_read[0] !== settled_value[0])
        fail($sformatf("CTRL read 0x%08h in the first cycle after fab_rst_n, later 0x%08h", first_read, settled_value));
      if (delay % 3 == 0 && !error && settled_value[0] !== 1'b1)
        fail("write in the first cycle after fab_rst_n got OKAY and did not act");
      if (delay % 3 != 0 && answered && settled_value[0] !== 1'b0)
        fail("write answered OKAY by the slave before fab_rst_n took effect did not act");
      if (settled_value[0] == 1'b0)
        taken_count++;
      set_enable(1'b1);
      expect_reg(REG_CTRL, 32'h1, 32'h1);
    end
    $display("fab_rst_n sweep: %0d of 12 interrupted writes took effect, %0d AHB-Lite transfers at the sampling edge",
             taken_count, u_ahb.sampling_edge_transfers - ahb_transfers_before);
    if (taken_count == 0 || taken_count == 12)
      fail("fab_rst_n sweep did not straddle the register transfer");
    if (u_ahb.sampling_edge_transfers == ahb_transfers_before)
      fail("fab_rst_n sweep had no AHB-Lite transfer at the sampling edge");

    // A write whose address phase falls at an edge where the slave is in reset, from the edge
    // after the sampling edge to the edge where the reset ends, is not taken
    foreach (FAB_CLOSED_OFFSETS[k]) begin
      int offset;
      offset = FAB_CLOSED_OFFSETS[k];
      ctrl_known = 1'b0;
      fork
        pulse_fab_reset(FAB_RESET_CYCLES);
        begin
          @(posedge fab_clk);
          repeat (offset) @(posedge fab_clk);
          #0.01;
          u_ahb.start_now = 1'b1;
          u_ahb.write(REG_CTRL, 32'h0, error);
        end
      join
      cycles(20);
      expect_reg(REG_CTRL, 32'h1, 32'h1);
      set_enable(1'b1);
    end

    // fab_rst_n sampled low in each cycle of an unmapped read. Its ERROR response reaches the
    // master only when the data phase ends at the sampling edge or before, and the reset
    // answers OKAY at the next edge otherwise.
    ahb_transfers_before = u_ahb.sampling_edge_transfers;
    for (int offset = 0; offset < 6; offset++) begin
      bit answered;
      fork
        begin
          @(posedge fab_clk);
          #0.01;
          u_ahb.start_now = 1'b1;
          u_ahb.read(UNMAPPED_ADDR, data, error);
        end
        begin
          repeat (offset) @(posedge fab_clk);
          pulse_fab_reset(FAB_RESET_CYCLES);
        end
      join
      answered = u_ahb.completed_edge <= u_ahb.sampling_edge;
      if (error !== answered)
        fail($sformatf("unmapped read with fab_rst_n sampled low %0d edges after its address phase got %s, want %s",
                       offset, error ? "ERROR" : "OKAY", answered ? "ERROR" : "OKAY"));
      repeat (FAB_RELEASE_EDGES + 2) @(posedge fab_clk);
    end
    $display("fab_rst_n unmapped read sweep: %0d ended at the sampling edge",
             u_ahb.sampling_edge_transfers - ahb_transfers_before);
    if (u_ahb.sampling_edge_transfers == ahb_transfers_before)
      fail("fab_rst_n never sampled low at the edge that ends an unmapped read");
    drain("traffic during fab_rst_n");
    req_gap_pct = 0;

    // tex_rst_n in each cycle of a register transfer
    $display("tex_rst_n sweep at cycle %0d", cycle);
    okay_count = 0;
    error_count = 0;
    for (int delay = 0; delay < 28; delay++) begin
      bit write_access;
      write_access = (delay % 2 == 0);
      fork
        begin
          if (write_access)
            u_ahb.write(REG_CTRL, 32'h0, error);
          else
            u_ahb.read(REG_CTRL, data, error);
        end
        begin
          @(posedge fab_clk);
          repeat (delay) @(posedge tex_clk);
          pulse_tex_reset(TEX_RESET_CYCLES);
        end
      join
      if (error)
        error_count++;
      else
        okay_count++;
      if (!write_access && !error && data[0] !== 1'b1)
        fail($sformatf("CTRL read 0x%08h with OKAY around tex_rst_n", data));
      cycles(TEX_RELEASE_EDGES + 6);

      // The reset cleared CTRL, and a write answered with ERROR never acts later
      expect_reg(REG_CTRL, 32'h1, 32'h1);
      cycles(8);
      expect_reg(REG_CTRL, 32'h1, 32'h1);
    end
    $display("tex_rst_n sweep: %0d OKAY, %0d ERROR", okay_count, error_count);
    if (okay_count == 0 || error_count == 0)
      fail("tex_rst_n sweep did not straddle the register transfer");

    // tex_rst_n sampled low in each of the first cycles of a tile load, from the edge that
    // accepts the quad, and at an edge that takes a result. The transfer at the sampling
    // edge completes, and its quad or beat is lost with the rest of the pipeline.
    $display("tex_rst_n quad sweep at cycle %0d", cycle);
    transfers_before = sampling_edge_transfers;
    u_l2.latency_min = 4;
    u_l2.latency_max = 4;
    for (int delay = 0; delay < 32; delay++) begin
      wait_drain_end();
      #(tex_period / 4.0);
      send_queue.push_back(block_quad(map_main, 11, 11, FP_ISO, 1));
      repeat (delay) @(posedge tex_clk);
      pulse_tex_reset(TEX_RESET_CYCLES);
    end

    // The result waits for res_ready, which rises just in time for the sampling edge
    wait_drain_end();
    res_stall_pct = 100;
    send_queue.push_back(block_quad(map_main, 11, 11, FP_ISO, 1));
    do
      @(posedge tex_clk);
    while (res_valid !== 1'b1);
    #(RESET_INPUT_SHARE * tex_period);
    tex_rst_n = 1'b0;
    res_ready = 1'b1;
    res_stall_pct = 0;
    repeat (TEX_RESET_CYCLES - 1) @(posedge tex_clk);
    drive_tex_reset(1'b1);
    wait_drain_end();
    $display("tex_rst_n quad sweep: %0d requests, %0d results, %0d L2 requests and %0d L2 beats at the sampling edge",
             sampling_edge_transfers[0] - transfers_before[0], sampling_edge_transfers[1] - transfers_before[1],
             sampling_edge_transfers[2] - transfers_before[2], sampling_edge_transfers[3] - transfers_before[3]);
    foreach (transfers_before[k])
      if (sampling_edge_transfers[k] == transfers_before[k])
        fail("tex_rst_n quad sweep missed a kind of transfer at the sampling edge");
    u_l2.latency_min = 8;
    u_l2.latency_max = 40;

    // An access while tex_rst_n is held gets ERROR
    fork
      pulse_tex_reset(200);
      begin
        repeat (8) @(posedge fab_clk);
        u_ahb.write(REG_CTRL, 32'h0, error);
        if (!error)
          fail("write during tex_rst_n got OKAY");
        u_ahb.read(REG_PERF_RESULTS, data, error);
        if (!error)
          fail("read during tex_rst_n got OKAY");
      end
    join
    wait_drain_end();
    expect_reg(REG_CTRL, 32'h1, 32'h1);

    // trst_n alone in mid-traffic, in the middle of a DR shift
    $display("trst_n in mid-traffic at cycle %0d", cycle);
    load_tiles(2);
    for (int n = 0; n < 24; n++)
      send_queue.push_back(ordinary_quad(n % 2, random_probes()));
    fork
      mbist_status(status);
      begin
        repeat (30) @(posedge tck);
        u_tap.stop = 1'b1;
        pulse_tap_reset(TAP_RESET_CYCLES);
        u_tap.stop = 1'b0;
        fork
          tap_check_idcode(1'b1);
          send_queue.push_back(ordinary_quad(1, 2));
          begin
            u_ahb.start_now = 1'b1;
            reg_read(REG_CTRL, data);
          end
        join
      end
    join
    drain("traffic during trst_n");

    // All three at once at their minimum lengths, with a quad stream, a register access and a shift in flight
    $display("all resets together at cycle %0d", cycle);
    for (int n = 0; n < 24; n++)
      send_queue.push_back(ordinary_quad(n % 2, random_probes()));
    cycles(60);
    fork
      u_ahb.read(REG_PERF_PROBES, data, error);
      mbist_status(status);
      begin
        // Each reset falls after an edge of its own clock, all within one fab_clk cycle
        repeat (2) @(posedge fab_clk);
        fork
          pulse_tex_reset(TEX_RESET_CYCLES);
          pulse_fab_reset(FAB_RESET_CYCLES);
          begin
            @(posedge fab_clk);
            #(RESET_INPUT_SHARE * FAB_PERIOD);
            u_tap.stop = 1'b1;
            trst_n = 1'b0;
            repeat (TAP_RESET_CYCLES) @(posedge tck);
            #(TCK_PERIOD / 8.0);
            trst_n = 1'b1;
            u_tap.stop = 1'b0;
          end
        join
      end
    join
    tap_check_idcode(1'b1);
    wait_drain_end();
    expect_reg(REG_CTRL, 32'h1, 32'h1);
    drain("traffic after all resets");
    load_tiles(2);
    for (int n = 0; n < 16; n++)
      send_queue.push_back(ordinary_quad(n % 2, random_probes()));
    drain("traffic after all resets");
    check_counters("after all resets", keys_seen.size(), keys_seen.size() + 4);
  endtask

  // Map edges and small maps

  task automatic edge_quads(map_s map, longint u, longint v, int count);
    footprint_e kinds[5] = '{FP_ISO, FP_ANISO, FP_MINIFIED, FP_DEGENERATE, FP_WILD};
    for (int n = 0; n < count; n++) begin
      footprint_e kind;
      kind = kinds[$urandom_range(4, 0)];
      send_queue.push_back(make_quad(map, u + signed_range(6000), v + signed_range(6000), kind, random_probes()));
    end
  endtask

  task automatic run_edges();
    map_s maps[6];
    longint width;
    longint height;
    maps[0] = make_map(28'h0010_000, 300, 200);
    maps[1] = make_map(28'h0020_000, 20, 40);
    maps[2] = make_map(28'h0020_100, 1, 1);
    maps[3] = make_map(28'h0020_200, 64, 64);
    maps[4] = make_map(28'h0020_300, 100, 7);
    maps[5] = make_map(28'hFFF_C000, 4096, 4096);
    u_l2.latency_min = 4;
    u_l2.latency_max = 24;
    u_l2.req_stall_pct = 30;
    u_l2.beat_gap_pct = 20;

    // Corners and edges of a map that is not a whole number of blocks
    width = 300 * 4096;
    height = 200 * 4096;
    edge_quads(maps[0], 0, 0, 3);
    edge_quads(maps[0], width, 0, 3);
    edge_quads(maps[0], 0, height, 3);
    edge_quads(maps[0], width, height, 3);
    edge_quads(maps[0], width / 2, 0, 2);
    edge_quads(maps[0], width, height / 2, 2);
    edge_quads(maps[0], 24'hFFFFFF, 24'hFFFFFF, 2);
    drain("map edges");

    // Maps under 64 texels on a side
    for (int m = 1; m <= 4; m++) begin
      width = (longint'(maps[m].width_m1) + 1) * 4096;
      height = (longint'(maps[m].height_m1) + 1) * 4096;
      edge_quads(maps[m], width / 2, height / 2, 3);
      edge_quads(maps[m], 0, height, 2);
      edge_quads(maps[m], width, 0, 2);
    end
    drain("small maps");

    // A map that ends at the top of the address space
    edge_quads(maps[5], 24'hFFF000, 24'hFFF000, 4);
    edge_quads(maps[5], 0, 24'hFFF000, 3);
    drain("map at the end of the address space");

    // Five 64x64 maps whose lines fall in the same sets, loaded in turn into four partitions
    // with slow, reordered returns: sets fill with lines in flight while hits stream
    set_peak = 0;
    u_l2.latency_min = 40;
    u_l2.latency_max = 160;
    u_l2.req_stall_pct = 0;
    u_l2.beat_gap_pct = 0;
    for (int round = 0; round < 2; round++)
      for (int m = 0; m < 5; m++) begin
        map_s small_map;
        small_map = make_map(28'h0030_000 + 28'(8 * m), 64, 64);
        send_queue.push_back(make_quad(small_map, 32 * 4096 + $urandom_range(4095, 0), 32 * 4096, FP_ISO, 1));
        send_queue.push_back(make_quad(small_map, 20 * 4096, 44 * 4096, FP_ANISO, 4));
      end
    drain("maps that share sets", 40000);
    $display("most lines of one set in flight: %0d", set_peak);
    check_counters(test_name, keys_seen.size(), int'(results_seen));
    run_arithmetic_edges();
  endtask

  // Arithmetic edges

  // A quad on a resident tile whose pixel 0 takes exactly the stored depth of its first tap
  // as reference depth, plus delta. With equal as the compare, a change of one bit in the
  // slopes or the reference then flips that tap. Flat quads have no slopes and every pixel
  // on a texel centre, so all four pixels compare at equality.
  function automatic quad_t exact_quad(int tile, longint a, longint d, bit flat, int delta, logic [2:0] func);
    quad_t q;
    setup_s s;
    longint pu;
    longint pv;
    longint x;
    longint y;
    longint bias;
    wide_t step;
    int xt[4];
    int yt[4];
    bit clipped;
    longint target;
    int weight;
    q = ordinary_quad(tile, 1);
    q.mask = 4'hF;
    q.func = func;
    q.dudx = 25'(a);
    q.dudy = '0;
    q.dvdx = '0;
    q.dvdy = 25'(d);
    for (int attempt = 0; attempt < 64; attempt++) begin
      x = 32 * tile_bx[tile] + $urandom_range(20, 4);
      y = 32 * tile_by[tile] + $urandom_range(20, 4);
      for (int i = 0; i < 4; i++) begin
        q.pix[i].u = 24'((x + (i & 1)) * 4096 + 2048);
        q.pix[i].v = 24'((y + (i >> 1)) * 4096 + 2048);
        if (!flat) begin
          q.pix[i].u = 24'(x * 4096 + 4096 + (i & 1) * a);
          q.pix[i].v = 24'(y * 4096 + 4096 + (i >> 1) * d);
        end
        q.pix[i].z = {1'b0, 8'd126, 6'd0, 17'($urandom)};
      end

      if (flat) begin
        q.dzdx = '0;
        q.dzdy = '0;
        for (int i = 0; i < 4; i++)
          q.pix[i].z = texel(q, int'(x) + (i & 1), int'(y) + (i >> 1), map_seed);
        q.bias = 32'(delta);
        return q;
      end

      // Slopes of about 2^14 to 2^16 depth units per texel
      q.dzdx = 33'((longint'($urandom_range(65536, 16384)) * a) / 4096 + signed_range(3));
      q.dzdy = 33'((longint'($urandom_range(65536, 16384)) * d) / 4096 + signed_range(3));
      if ($urandom_range(1, 0))
        q.dzdx = -q.dzdx;
      s = setup(q);
      probe_at(q, s, 0, 0, pu, pv);
      probe_taps(q, tile_of(q), pu, pv, xt, yt, clipped);
      weight = (256 - int'(((pu - 2048) >> 4) & 255)) * (256 - int'(((pv - 2048) >> 4) & 255));
      step = (wide_t'(s.dzdu) * wide_t'(((pu - 2048) >>> 12) * 4096 + 2048 - longint'(q.pix[0].u))
            + wide_t'(s.dzdv) * wide_t'(((pv - 2048) >>> 12) * 4096 + 2048 - longint'(q.pix[0].v))) >>> 12;
      target = fixz(texel(q, xt[0], yt[0], map_seed));
      bias = target - fixz(q.pix[0].z) - longint'(step) + delta;
      if (!clipped && weight >= 4096 && bias >= -(longint'(1) << 31) && bias < (longint'(1) << 31)) begin
        q.bias = 32'(bias);
        return q;
      end
    end
    fail("no exact quad found");
    return q;
  endfunction

  function automatic longint root_floor(longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return (root < 1) ? 1 : root;
  endfunction

  // Derivatives a and d with a * d just above magnitude and close to each other, so that the
  // footprint is isotropic and the determinant's top nine bits are those of magnitude
  task automatic exact_determinant(int tile, longint magnitude);
    longint a;
    longint d;
    a = root_floor(magnitude);
    d = (magnitude + a - 1) / a;
    if ($urandom_range(1, 0))
      a = -a;
    if ($urandom_range(1, 0))
      d = -d;
    send_queue.push_back(exact_quad(tile, a, d, 1'b0, 0, CMP_EQUAL));
  endtask

  task automatic run_arithmetic_edges();
    load_tiles(4);

    // Reference equal to the stored depth, and one unit either side
    for (int n = 0; n < 64; n++) begin
      if (n % 4 != 3)
        send_queue.push_back(exact_quad(n % 4, 4096, 4096, 1'b1, 0, CMP_EQUAL));
      else
        send_queue.push_back(exact_quad(n % 4, 4096, 4096, 1'b1, signed_range(1), 3'($urandom_range(7, 0))));
    end
    drain("quads at equal depths");

    // Every reciprocal table index, with the determinant's leading one at bit 24
    for (int index = 0; index < 256; index++)
      for (int tile = 0; tile < 4; tile++)
        exact_determinant(tile, longint'(256 + index) << 16);
    drain("reciprocal table indices");

    // Every leading-one position from bit 0 to bit 30
    for (int lead = 0; lead <= 30; lead++)
      for (int n = 0; n < 8; n++) begin
        longint magnitude;
        if (lead >= 8)
          magnitude = longint'(256 + $urandom_range(255, 0)) << (lead - 8);
        else
          magnitude = longint'($urandom_range((1 << (lead + 1)) - 1, 1 << lead));
        exact_determinant(n % 4, magnitude);
      end
    drain("determinant magnitudes");
    check_counters("arithmetic edges", keys_seen.size(), int'(results_seen));
  endtask

  // Invalidate in mid-traffic, then the map is redrawn

  task automatic run_invalidate();
    logic [31:0] data;
    int waited;
    load_tiles(4);
    req_gap_pct = 30;
    for (int n = 0; n < 80; n++)
      send_queue.push_back(ordinary_quad(n % 4, random_probes()));
    for (int n = 0; n < 12; n++)
      send_queue.push_back(block_quad(map_main, 11, 3, FP_ANISO, 4));
    for (int n = 0; n < 40; n++)
      send_queue.push_back(ordinary_quad(n % 4, random_probes()));
    cycles(200);

    $display("invalidate written at cycle %0d", cycle);
    reg_write(REG_INVALIDATE, 32'h1);
    invalidate_written = cycle;
    invalidate_open = 1'b1;
    expect_reg(REG_STATUS, 32'h1, 32'h1);
    expect_reg(REG_INVALIDATE, 32'h0);

    // Once nothing is in flight the L2 contents change; later quads must see only the new map
    waited = 0;
    while ((expected.size() > 0 || u_l2.busy_lines > 0) && waited < 20000) begin
      cycles(1);
      waited++;
    end
    map_seed = map_seed * 7 + 3;
    u_l2.seed = map_seed;
    invalidate_open = 1'b0;
    $display("map redrawn at cycle %0d", cycle);

    waited = 0;
    do begin
      reg_read(REG_STATUS, data);
      waited++;
    end while (data[0] !== 1'b0 && waited < 100);
    if (data[0] !== 1'b0)
      fail("invalidate still pending");
    drain("quads after the invalidate");
    for (int n = 0; n < 40; n++)
      send_queue.push_back(ordinary_quad(n % 4, random_probes()));
    drain("quads on the redrawn map");
    req_gap_pct = 0;
    check_counters(test_name, keys_seen.size() + 4, int'(results_seen));
    invalidate_case_resident();
    invalidate_case_misses();
    invalidate_case_disabled();
    invalidate_case_tile_edge();
    random_liveness();
    invalidate_case_reset_drain();
  endtask

  task automatic wait_invalidate_done(string where);
    logic [31:0] data;
    int waited;
    waited = 0;
    do begin
      reg_read(REG_STATUS, data);
      waited++;
    end while (data[0] !== 1'b0 && waited < 200);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: invalidate still pending", where));
  endtask

  // Tiles resident, the map redrawn, invalidate written, then quads of the same tiles
  task automatic invalidate_case_resident();
    logic [31:0] loads_before;
    logic [31:0] loads_after;
    load_tiles(4);
    reg_read(REG_PERF_LOADS, loads_before);
    map_seed = map_seed * 7 + 3;
    u_l2.seed = map_seed;
    reg_write(REG_INVALIDATE, 32'h1);
    wait_invalidate_done("resident tiles");
    for (int n = 0; n < 16; n++)
      send_queue.push_back(ordinary_quad(n % 4, random_probes()));
    drain("resident tiles after the invalidate");
    reg_read(REG_PERF_LOADS, loads_after);
    if (loads_after - loads_before != 4)
      fail($sformatf("%0d tile loads after the invalidate, want 4", loads_after - loads_before));
  endtask

  // Invalidate while a tile load has misses held at the L2: the port stays closed and the
  // pending bit set until the last return, and later quads see the new map
  task automatic invalidate_case_misses();
    logic [31:0] data;
    int waited;
    u_l2.hold = 1'b1;
    send_queue.push_back(block_quad(map_main, 11, 11, FP_ANISO, 2));
    waited = 0;
    // The hold stays inside the L2's stated maximum latency of 512 cycles
    while (u_l2.busy_lines < 8 && waited < 120) begin
      cycles(1);
      waited++;
    end
    reg_write(REG_INVALIDATE, 32'h1);
    invalidate_written = cycle;
    invalidate_open = 1'b1;
    for (int n = 0; n < 8; n++)
      send_queue.push_back(block_quad(map_main, 11, 11, FP_ANISO, 2));
    cycles(150);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b1)
      fail("invalidate not pending while misses were held");
    u_l2.release_late(10, 100);
    waited = 0;
    while ((expected.size() > 0 || u_l2.busy_lines > 0) && waited < 20000) begin
      cycles(1);
      waited++;
    end
    map_seed = map_seed * 7 + 3;
    u_l2.seed = map_seed;
    invalidate_open = 1'b0;
    wait_invalidate_done("held misses");
    drain("quads after an invalidate with held misses");
  endtask

  // With CTRL.enable at 0 and nothing in flight the invalidate still completes
  task automatic invalidate_case_disabled();
    logic [31:0] data;
    set_enable(1'b0);
    reg_write(REG_INVALIDATE, 32'h1);
    cycles(100);
    reg_read(REG_STATUS, data);
    if (data[0] !== 1'b0)
      fail("invalidate still pending with nothing in flight while CTRL.enable was 0");
    set_enable(1'b1);
    wait_invalidate_done("after enable");
  endtask

  // A footprint that reaches past the edge of a neighbouring tile gives the same result
  // after that tile was loaded as from an empty block
  task automatic invalidate_case_tile_edge();
    quad_t q;
    result_t first;
    do
      q = make_quad(map_main, 144 * 4096 + 2048, 112 * 4096 + 2048, FP_ANISO, 12);
    while ($signed(q.dudx) < 4 * 4096 && $signed(q.dudx) > -4 * 4096);
    send_queue.push_back(make_quad(map_main, 120 * 4096, 112 * 4096, FP_ISO, 1));
    send_queue.push_back(q);
    drain("quad beside a neighbouring tile");
    first = last_result;
    reg_write(REG_INVALIDATE, 32'h1);
    wait_invalidate_done("before the empty run");
    send_queue.push_back(q);
    drain("the same quad from empty");
    if (last_result !== first)
      fail($sformatf("quad beside a neighbouring tile gave %h, from empty %h", first, last_result));
  endtask

  // Invalidate written in the reset drain. Each point has a texture reset of its own, and the
  // address phase of the write ends in a chosen half cycle after the reset ends. The first
  // point reaches the texture side while the drain's tag clear runs, the others sweep the
  // cycles around the end of that clear.
  localparam int TAG_CLEAR_CYCLES = 64;
  localparam real DRAIN_WRITE_FIRST = 38.0;
  localparam real DRAIN_WRITE_LAST = 71.5;
  localparam real DRAIN_WRITE_EARLY = 23.0;

  realtime fab_rise_time = 0.0;
  realtime invalidate_address_end = 0.0;

  always @(posedge fab_clk) begin
    fab_rise_time = $realtime;
    if (ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == REG_INVALIDATE && ahb_hreadyout === 1'b1)
      invalidate_address_end = $realtime;
  end

  task automatic invalidate_case_reset_drain();
    map_s map;
    int points;
    map = make_map(28'h0004_300, 32, 32);
    invalidate_in_drain(map, DRAIN_WRITE_EARLY);
    points = 1;
    for (real target = DRAIN_WRITE_FIRST; target <= DRAIN_WRITE_LAST; target += 0.5) begin
      invalidate_in_drain(map, target);
      points++;
    end
    $display("invalidates in the reset drain: %0d points, %0.1f to %0.1f cycles after the reset ends",
             points, DRAIN_WRITE_FIRST, DRAIN_WRITE_LAST + 0.5);
  endtask

  // The invalidate must stay pending until a clear of its own has run, which cannot end
  // before 64 cycles after its address phase, and must end by the drain's end plus its clear
  task automatic invalidate_in_drain(map_s map, real target);
    realtime period;
    realtime start_edge;
    realtime reset_end;
    realtime address_end;
    realtime fab_next;
    realtime own_clear_end;
    realtime bound;
    realtime read_start;
    real offset;
    logic [31:0] data;
    bit early;
    string where;

    // A reset started at the edge after start_edge ends 20 edges later. Move on one edge at a
    // time until the first fab_clk rising edge after the target lies in the target's half cycle.
    @(posedge tex_clk);
    start_edge = $realtime;
    @(posedge tex_clk);
    period = $realtime - start_edge;
    start_edge = $realtime;
    forever begin
      reset_end = start_edge + (1 + TEX_RESET_CYCLES + TEX_RELEASE_EDGES) * period;
      fab_next = fab_rise_time + FAB_PERIOD * $ceil((reset_end + target * period - fab_rise_time) / FAB_PERIOD);
      if (fab_next < reset_end + (target + 0.5) * period)
        break;
      @(posedge tex_clk);
      start_edge = $realtime;
    end

    pulse_tex_reset(TEX_RESET_CYCLES);
    repeat (TEX_RELEASE_EDGES) @(posedge tex_clk);
    if ($realtime - reset_end > 0.001 || reset_end - $realtime > 0.001)
      fail($sformatf("texture reset ended at %0t, want %0t", $realtime, reset_end));
    reset_end = $realtime;

    // The master drives the address phase at the falling edge before fab_next
    #(fab_next - 0.75 * FAB_PERIOD - $realtime);
    invalidate_written = cycle;
    invalidate_open = 1'b1;
    reg_write(REG_INVALIDATE, 32'h1);
    address_end = invalidate_address_end;
    offset = (address_end - reset_end) / period;
    where = $sformatf("invalidate %0.2f cycles after the reset", offset);
    if (offset < target || offset >= target + 0.5)
      fail($sformatf("%s: address phase outside the half cycle from %0.1f", where, target));

    own_clear_end = address_end + TAG_CLEAR_CYCLES * period;
    bound = reset_end + (L2_DRAIN_CYCLES + TAG_CLEAR_CYCLES + DRAIN_SLACK) * period;
    early = 1'b0;
    do begin
      read_start = $realtime;
      reg_read(REG_STATUS, data);
      if (data[0] !== 1'b1 && $realtime < own_clear_end && !early) begin
        early = 1'b1;
        fail($sformatf("%s: STATUS 0x%08h at %0.1f cycles, before a clear of its own could end", where, data,
                       ($realtime - reset_end) / period));
      end
    end while (data[0] !== 1'b0 && read_start <= bound);
    if (data[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%08h at %0.1f cycles, still pending past the drain and a clear", where, data,
                     (read_start - reset_end) / period));
      return;
    end
    invalidate_open = 1'b0;

    while (req_ready !== 1'b1 && $realtime <= bound + period)
      @(posedge tex_clk);
    if (req_ready !== 1'b1) begin
      fail($sformatf("%s: req_ready still low %0.1f cycles after the reset", where, ($realtime - reset_end) / period));
      return;
    end
    send_queue.push_back(make_quad(map, 16 * 4096 + signed_range(8 * 4096), 16 * 4096 + signed_range(8 * 4096),
                                   FP_ISO, 1));
    drain(where, 2000);
  endtask

  // Random traffic over a few tiles with L2 errors, reordered returns, invalidates and
  // texture resets. Every request accepted after the last reset must return.
  task automatic random_liveness();
    int blocks[6][2] = '{'{3, 3}, '{7, 3}, '{3, 7}, '{9, 9}, '{12, 12}, '{5, 12}};
    u_l2.latency_min = 4;
    u_l2.latency_max = 120;
    u_l2.req_stall_pct = 20;
    u_l2.beat_gap_pct = 20;
    for (int episode = 0; episode < 6; episode++) begin
      quad_t q;
      logic [39:0] addr;
      int pick;
      pick = $urandom_range(5, 0);
      q = block_quad(map_main, blocks[pick][0], blocks[pick][1], FP_ISO, 1);
      addr = texel_addr(map_main.base, map_main.width_m1, 32 * blocks[pick][0] + 4, 32 * blocks[pick][1] + 4);
      u_l2.error_line = addr[39:7];
      u_l2.error_count = 1;
      error_key_on = 1'b1;
      error_key = tile_key(q);
      error_results = 0;
      clean_after_error = 0;
      req_gap_pct = $urandom_range(50, 0);
      res_stall_pct = $urandom_range(30, 0);
      for (int n = 0; n < 30; n++) begin
        pick = $urandom_range(5, 0);
        send_queue.push_back(block_quad(map_main, blocks[pick][0], blocks[pick][1], FP_ANISO, random_probes()));
      end
      cycles($urandom_range(300, 20));
      case ($urandom_range(2, 0))
        0: reg_write(REG_INVALIDATE, 32'h1);
        1: pulse_tex_reset(TEX_RESET_CYCLES + $urandom_range(8, 0));
        default: ;
      endcase
      drain("random traffic", 30000);
    end
    error_key_on = 1'b0;
    u_l2.error_count = 0;
    req_gap_pct = 0;
    res_stall_pct = 0;
    wait_invalidate_done("random traffic");

    // Queues fill at random here, so copies are bounded only by the waits seen
    begin
      logic [31:0] copies;
      reg_read(REG_PERF_COPIES, copies);
      check_counters(test_name, keys_seen.size(), int'(results_seen) + 8 + int'(copies));
    end
  endtask

  // L2 read error on one line of a tile

  task automatic run_l2_error();
    quad_t probe;
    logic [39:0] addr;
    logic [LINE_ADDR_W-1:0] line;
    logic [31:0] status;
    bit one_error_bit;
    int loads_before;

    // The error line lies where tiles (5,5) and (6,5) overlap
    u_l2.req_stall_pct = 20;
    u_l2.beat_gap_pct = 10;
    res_stall_pct = 20;
    probe = block_quad(map_main, 5, 5, FP_ISO, 1);
    addr = texel_addr(map_main.base, map_main.width_m1, 190, 166);
    line = addr[39:7];
    u_l2.error_line = line;
    u_l2.error_count = 1;
    error_key_on = 1'b1;
    error_key = tile_key(probe);

    for (int n = 0; n < 24; n++)
      send_queue.push_back(block_quad(map_main, 5, 5, FP_ANISO, 2));
    one_error_bit = 1'b0;
    fork
      drain("quads of the errored tile");
      begin
        wait (u_l2.errors_returned > 0);
        for (int n = 0; n < 6 && !one_error_bit; n++) begin
          reg_read(REG_STATUS, status);
          if ($countones(status[5:2]) == 1)
            one_error_bit = 1'b1;
        end
      end
    join
    if (!one_error_bit)
      fail("STATUS never showed the partition with the errored tile");
    $display("errored tile: %0d results with the fill-error bit", error_results);
    if (error_results == 0)
      fail("no result carried the fill-error bit");

    // Later quads of the same key load it again and come back clean
    for (int n = 0; n < 8; n++)
      send_queue.push_back(block_quad(map_main, 5, 5, FP_ANISO, 2));
    drain("quads after the error");
    if (clean_after_error < 8)
      fail($sformatf("only %0d clean results after the error", clean_after_error));
    if (!line_requests.exists(line) || line_requests[line] < 2)
      fail("the errored line was not read again");

    // A neighbouring tile over the same line gets it clean
    for (int n = 0; n < 8; n++)
      send_queue.push_back(block_quad(map_main, 6, 5, FP_ANISO, 2));
    drain("neighbouring tile");

    // A steady stream on a tile whose load has a transient error: the entry stops matching
    // at the error, and later quads of the stream reload the tile and come back clean
    probe = block_quad(map_main, 3, 11, FP_ISO, 1);
    addr = texel_addr(map_main.base, map_main.width_m1, 100, 360);
    u_l2.error_line = addr[39:7];
    u_l2.error_count = 1;
    error_key = tile_key(probe);
    error_results = 0;
    clean_after_error = 0;
    req_gap_pct = 70;
    for (int n = 0; n < 64; n++)
      send_queue.push_back(block_quad(map_main, 3, 11, FP_ANISO, 4));
    drain("steady stream over a transient error");
    req_gap_pct = 0;
    $display("steady stream: %0d results with the error, %0d clean after it", error_results, clean_after_error);
    if (error_results == 0 || clean_after_error == 0)
      fail("steady stream did not recover from the transient error");
    error_key_on = 1'b0;
    res_stall_pct = 0;

    // Two partitions load overlapping tiles back to back while the shared line is late.
    // The delay is swept so that its last beat meets the second walk's lookup.
    for (int step = 0; step < 16; step++) begin
      map_s fresh;
      logic [LINE_ADDR_W-1:0] shared;
      fresh = make_map(28'h0100_000 + 28'(256 * step), 512, 512);
      addr = texel_addr(fresh.base, fresh.width_m1, 184, 160);
      shared = addr[39:7];
      u_l2.slow_on = 1'b1;
      u_l2.slow_line = shared;
      u_l2.slow_latency = 100 + 6 * step;
      send_queue.push_back(block_quad(fresh, 5, 5, FP_ISO, 1));
      send_queue.push_back(block_quad(fresh, 6, 5, FP_ISO, 1));
      drain("overlapping tiles with a late shared line");
      if (!line_requests.exists(shared) || line_requests[shared] != 1)
        fail($sformatf("shared line 0x%09h requested %0d times, want 1", shared,
                       line_requests.exists(shared) ? line_requests[shared] : 0));
    end

    // A quad for a new tile whose last line is 480 cycles late waits for fill_last
    begin
      logic [LINE_ADDR_W-1:0] lines[$];
      probe = block_quad(map_main, 13, 3, FP_ANISO, 2);
      tile_lines(probe, lines);
      u_l2.slow_line = lines[lines.size() - 1];
      u_l2.slow_latency = 480;
      send_queue.push_back(probe);
      drain("quad behind a late last line");
      $display("quad behind a late last line: %0d cycles", last_latency);
      if (last_latency < 480)
        fail($sformatf("quad behind a late last line returned after %0d cycles", last_latency));
    end
    u_l2.slow_on = 1'b0;

    // The steady stream may wait COPY_DEMAND cycles at a full holder, so copies may follow
    begin
      logic [31:0] copies;
      reg_read(REG_PERF_COPIES, copies);
      check_counters(test_name, 3 + 2 + 32 + 1, 3 + 4 + 32 + 1 + int'(copies));
    end
  endtask

  // Out-of-order completion at the reorder buffer

  task automatic run_rob();
    int patterns[3][4] = '{'{4, 2, 1, 1}, '{6, 2, 2, 1}, '{8, 4, 2, 1}};
    load_tiles(4);
    for (int n = 0; n < 24; n++)
      for (int t = 0; t < 4; t++)
        send_queue.push_back(ordinary_quad(t, patterns[n % 3][t]));
    drain("directed patterns");
    for (int n = 0; n < 160; n++)
      send_queue.push_back(ordinary_quad($urandom_range(3, 0), random_probes()));
    drain("random probe counts");
    res_stall_pct = 40;
    for (int n = 0; n < 96; n++)
      send_queue.push_back(ordinary_quad($urandom_range(3, 0), random_probes()));
    drain("with result backpressure");
    res_stall_pct = 0;
    run_result_bursts();
    run_probe_boundaries();
    check_counters(test_name, 4, 4);
  endtask

  // Bank patterns

  // A 1-probe quad with x the major axis puts pixels 0, 2, 1 and 3 in lanes 0 to 3. Each
  // lane's pixel sits at the centre of its four taps, which then weigh a quarter each. The
  // slopes and bias are 0, and each pixel takes the stored depth of its tap target as its own
  // with the equal compare, so a tap that reads any other word changes the coverage.
  int lane_pixel[4] = '{0, 2, 1, 3};

  function automatic quad_t bank_pattern_quad(int tile, int lane_dx[4], int lane_dy[4], int target);
    quad_t q;
    int x;
    int y;
    q = ordinary_quad(tile, 1);
    q.mask = 4'hF;
    q.func = CMP_EQUAL;
    q.dudx = 25'(4096);
    q.dudy = '0;
    q.dvdx = '0;
    q.dvdy = 25'(4096);
    q.dzdx = '0;
    q.dzdy = '0;
    q.bias = '0;
    x = 32 * tile_bx[tile] + 4 * $urandom_range(3, 1);
    y = 32 * tile_by[tile] + 4 * $urandom_range(3, 1);
    for (int l = 0; l < 4; l++) begin
      int p;
      p = lane_pixel[l];
      q.pix[p].u = 24'((x + lane_dx[l] + 1) * 4096);
      q.pix[p].v = 24'((y + lane_dy[l] + 1) * 4096);
      q.pix[p].z = texel(q, x + lane_dx[l] + (target & 1), y + lane_dy[l] + (target >> 1), map_seed);
    end
    return q;
  endfunction

  // Lane offsets from lane 0, whose position is a multiple of 4 on both axes. Patterns 0 to 4
  // make a bank meet in one cycle and at different words in the next, or share one word
  // between taps of different lanes. Pattern 5 is the minified stream's spacing.
  localparam int BANK_PATTERNS = 6;
  int pattern_dx[BANK_PATTERNS][4] = '{'{0, -2, -2, -2}, '{0, -2, -2, -2}, '{0, 1, -2, 5},
                                       '{0, -2, -2, -2}, '{0, -2, -1, 3}, '{0, 4, 0, 4}};
  int pattern_dy[BANK_PATTERNS][4] = '{'{0, -1, 3, 0}, '{0, -1, -1, 0}, '{0, 3, -2, 0},
                                       '{0, -2, -1, 4}, '{0, -2, 3, 0}, '{0, 0, 4, 4}};

  // Each pattern runs on every tile with every tap as the target, and PERF_REPLAYS must rise
  // by the model's count for that pattern alone. Random offsets follow.
  task automatic run_bank_patterns();
    logic [31:0] start;
    logic [31:0] finish;
    longint model_start;
    reg_read(REG_PERF_REPLAYS, start);
    for (int pattern = 0; pattern <= BANK_PATTERNS; pattern++) begin
      model_start = replays_sum;
      for (int n = 0; n < 16; n++) begin
        int dx[4];
        int dy[4];
        for (int l = 0; l < 4; l++) begin
          if (pattern < BANK_PATTERNS) begin
            dx[l] = pattern_dx[pattern][l];
            dy[l] = pattern_dy[pattern][l];
          end else begin
            dx[l] = (l == 0) ? 0 : signed_range(4) + 2;
            dy[l] = (l == 0) ? 0 : signed_range(4) + 2;
          end
        end
        send_queue.push_back(bank_pattern_quad(n % 4, dx, dy, n / 4));
      end
      drain("bank pattern");
      reg_read(REG_PERF_REPLAYS, finish);
      $display("bank pattern %0d: %0d replays, model %0d", pattern, finish - start, replays_sum - model_start);
      if (longint'(finish - start) != replays_sum - model_start)
        fail($sformatf("bank pattern %0d: PERF_REPLAYS rose by %0d, model %0d", pattern, finish - start,
                       replays_sum - model_start));
      start = finish;
    end
  endtask

  // Result bursts

  // Three 16-probe quads in every partition hold back the 1-probe quads behind them. These
  // then finish in all four partitions at once, two results every cycle against the ROB's
  // one, so the top's result queues fill and each partition's output queue backs up while
  // cov_ready is low. One 16-probe quad each was too short a hold to reach the output queue.
  task automatic run_result_bursts();
    for (int wave = 0; wave < 3; wave++) begin
      for (int n = 0; n < 12; n++)
        send_queue.push_back(ordinary_quad(n % 4, 16));
      for (int n = 0; n < 64; n++)
        send_queue.push_back(ordinary_quad(n % 4, 1));
    end
    drain("result bursts");
  endtask

  // Probe-count boundaries

  // Axis lengths squared exactly at the bound of each probe count, lmaj = n*n * lmin, and one
  // unit above it, on either major axis. The minor length is random, so the bounds' sums see
  // many bit patterns.
  function automatic quad_t boundary_quad(int tile, int ratio, bit above);
    quad_t q;
    longint major;
    longint minor;
    longint extra;
    q = ordinary_quad(tile, 1);
    q.limit = 5'd0;
    if (ratio == 1) begin
      minor = 8 * $urandom_range(512, 256);
      major = 9 * (minor / 8);
    end else begin
      minor = $urandom_range(4096, 2048);
      major = ratio * minor;
    end
    extra = above ? 1 : 0;
    if ($urandom_range(1, 0)) begin
      q.dudx = 25'(major);
      q.dvdx = 25'(extra);
      q.dudy = '0;
      q.dvdy = 25'(minor);
    end else begin
      q.dudy = 25'(major);
      q.dvdy = 25'(extra);
      q.dudx = '0;
      q.dvdx = 25'(minor);
    end
    if ($urandom_range(1, 0))
      q.dvdx = -q.dvdx;
    if ($urandom_range(1, 0))
      q.dvdy = -q.dvdy;
    return q;
  endfunction

  task automatic run_probe_boundaries();
    int ratios[8] = '{1, 2, 4, 6, 8, 10, 12, 14};
    foreach (ratios[r])
      for (int n = 0; n < 24; n++)
        send_queue.push_back(boundary_quad(n % 4, ratios[r], n >= 16));
    drain("probe-count boundaries");
  endtask

  // Remaining review cases

  task automatic run_review();
    logic [31:0] data;
    logic [31:0] replays_start;
    logic [31:0] replays_end;
    bit error;
    bit good;
    int copies;
    int waited;
    longint replays_before;

    load_tiles(4);

    // Probe limits: odd limits act as the even number below
    for (int limit = 0; limit < 32; limit++) begin
      quad_t q;
      q = ordinary_quad(limit % 4, 16);
      q.limit = 5'(limit);
      send_queue.push_back(q);
    end
    drain("probe limits");

    // Every compare function
    for (int n = 0; n < 32; n++) begin
      quad_t q;
      q = ordinary_quad(n % 4, 2);
      q.func = 3'(n % 8);
      send_queue.push_back(q);
    end
    drain("compare functions");

    // Limit 5 acts as 4: a stream of 8-probe quads limited to 5 takes 4 cycles a quad
    begin
      longint first;
      longint last;
      real rate;
      record_cycle.delete();
      record_probes.delete();
      recording = 1'b1;
      for (int n = 0; n < 48; n++) begin
        quad_t q;
        q = ordinary_quad(1, 8);
        q.limit = 5'd5;
        send_queue.push_back(q);
      end
      drain("limit 5 stream");
      recording = 1'b0;
      rate = window_rate(8, 4, 1, first, last);
      $display("limit 5 stream: %0.2f cycles per quad", 4.0 / rate);
      if (rate < 4.0 / 4.4)
        fail($sformatf("limit 5 stream takes %0.2f cycles per quad, want 4", 4.0 / rate));
    end

    // A new tile A in the least recently used partition, and at once a new tile B that
    // replaces it there, while the other partitions stay busy
    for (int n = 0; n < 4; n++)
      for (int t = 1; t < 4; t++)
        send_queue.push_back(ordinary_quad(t, 16));
    for (int n = 0; n < 4; n++)
      send_queue.push_back(block_quad(map_main, 9, 9, FP_ANISO, 4));
    for (int t = 1; t < 4; t++)
      send_queue.push_back(ordinary_quad(t, 16));
    for (int n = 0; n < 4; n++)
      send_queue.push_back(block_quad(map_main, 9, 13, FP_ANISO, 4));
    for (int n = 0; n < 4; n++)
      for (int t = 1; t < 4; t++)
        send_queue.push_back(ordinary_quad(t, 16));
    drain("tile replaced behind its own quads");

    // Replay count of single minified quads against the model
    for (int n = 0; n < 6; n++) begin
      reg_read(REG_PERF_REPLAYS, replays_start);
      replays_before = replays_sum;
      send_queue.push_back(block_quad(map_main, tile_bx[0], tile_by[0], FP_MINIFIED, 0));
      drain("minified quad");
      reg_read(REG_PERF_REPLAYS, replays_end);
      $display("minified quad: %0d replays, model %0d", replays_end - replays_start, replays_sum - replays_before);
      if (longint'(replays_end - replays_start) != replays_sum - replays_before)
        fail($sformatf("PERF_REPLAYS rose by %0d, model %0d", replays_end - replays_start, replays_sum - replays_before));
    end

    // CTRL.enable holds every quad back
    set_enable(1'b0);
    for (int n = 0; n < 6; n++)
      send_queue.push_back(ordinary_quad(0, 2));
    cycles(120);
    if (expected.size() != 0 || send_queue.size() != 5)
      fail("quads taken while disabled");
    set_enable(1'b1);
    drain("after enable");

    // Register bus rules
    u_ahb.read(12'h0FC, data, error);
    if (!error)
      fail("unmapped read got OKAY");
    u_ahb.write(12'h800, 32'h1, error);
    if (!error)
      fail("unmapped write got OKAY");
    u_ahb.access(1'b1, REG_CTRL, 32'h0, 3'd0, data, error);
    if (!error)
      fail("byte write got OKAY");
    u_ahb.access(1'b0, REG_CTRL, 32'h0, 3'd1, data, error);
    if (!error)
      fail("halfword read got OKAY");
    expect_reg(REG_CTRL, 32'h1, 32'h1);
    u_ahb.idle_transfer(good);
    if (!good)
      fail("IDLE transfer not answered at once with OKAY");
    u_ahb.idle_transfer(good, 2'b01);
    if (!good)
      fail("BUSY transfer not answered at once with OKAY");
    u_ahb.read(12'h00C, data, error);
    if (!error)
      fail("read of the unmapped word 0x00C got OKAY");
    u_ahb.write(REG_INVALIDATE, 32'h0, error);
    if (error)
      fail("write of 0 to INVALIDATE got ERROR");
    expect_reg(REG_STATUS, 32'h0, 32'h1);
    reg_read(REG_PERF_RESULTS, data);
    reg_write(REG_PERF_RESULTS, 32'h1234_5678);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_PERF_RESULTS, data);
    expect_reg(REG_STATUS, 32'h0, 32'h3F);
    expect_reg(REG_INVALIDATE, 32'h0);

    // TAP instructions
    tap_check_idcode();
    tap_check_instructions();

    // One-tile bursts on a tile that is not held: its queue fills during the load, and the
    // quad behind it waits. No second copy while the other partitions are busy.
    for (int t = 0; t < 4; t++)
      send_queue.push_back(ordinary_quad(t, 2));
    drain("touch every tile");
    check_copies("touch every tile");

    // Bursts of 64 quads per tile over four resident tiles keep every partition in use, so
    // no copy is allowed, and the rate stays close to one partition's full rate
    begin
      longint first;
      longint last;
      real rate;
      int chances_before;
      chances_before = copy_chances;
      record_cycle.delete();
      record_probes.delete();
      recording = 1'b1;
      for (int round = 0; round < 2; round++)
        for (int t = 0; t < 4; t++)
          for (int n = 0; n < 64; n++)
            send_queue.push_back(ordinary_quad(t, 4));
      drain("bursts per tile");
      recording = 1'b0;
      rate = window_rate(16, 16, 1, first, last);
      $display("FIGURE quad_probes_per_cycle_bursts %0.3f", rate);
      if (rate < 0.9)
        fail($sformatf("bursts per tile ran at %0.3f quad-probes per cycle", rate));
      if (copy_chances != chances_before)
        fail($sformatf("bursts per tile gave %0d copy chances, want 0", copy_chances - chances_before));
      check_copies("bursts per tile");
    end
    for (int n = 0; n < 40; n++)
      send_queue.push_back(block_quad(map_main, 11, 3, FP_ANISO, 2));
    drain("burst with busy partitions");
    check_copies("burst with busy partitions");

    // After COPY_IDLE the burst may copy the tile, but not before it waited COPY_DEMAND cycles
    $display("idle for the copy threshold at cycle %0d", cycle);
    cycles(2200);
    for (int n = 0; n < 40; n++)
      send_queue.push_back(block_quad(map_main, 11, 7, FP_ANISO, 2));
    waited = 0;
    while (!(req_valid && req_ready === 1'b0) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000)
      fail("burst with idle partitions never held back");

    // The head started waiting a few cycles before the port held back, so half of
    // COPY_DEMAND later it has still not waited long enough, and the read sees no copy
    cycles(COPY_DEMAND / 2);
    check_copies("burst held back");
    drain("burst with idle partitions");
    check_copies("burst with idle partitions");

    // Every partition is idle and empty, so a quad that waits COPY_DEMAND must get a copy
    reg_read(REG_PERF_COPIES, data);
    copies = int'(data);
    $display("second copies in the burst: %0d", copies);
    if (copies < 1 || copies > PARTS - 1)
      fail($sformatf("PERF_COPIES %0d after a burst with idle partitions, want 1 to %0d", copies, PARTS - 1));

    // The other tiles still filter correctly, wherever they are now held
    for (int n = 0; n < 12; n++)
      send_queue.push_back(ordinary_quad(1 + n % 3, random_probes()));
    drain("other tiles after the copies");
    check_counters(test_name, 8 + copies, 12 + copies);
  endtask

  // Watchdog, about twice each run's own length in simulated time

  initial begin
    string name;
    real limit_ns;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "latency":    limit_ns = 6000.0;
      "workload", "probe4": limit_ns = 8000.0;
      "minified":   limit_ns = 14000.0;
      "rob":        limit_ns = 10000.0;
      "edges":      limit_ns = 20000.0;
      "l2_error":   limit_ns = 40000.0;
      "invalidate": limit_ns = 200000.0;
      "mbist", "review": limit_ns = 40000.0;
      "mbist_flip": limit_ns = 60000.0;
      default:      limit_ns = 40000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    finish_failed("watchdog expired");
  end

  // Main

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("pcf_tb: test %s, tex_clk period %0.4f ns", test_name, tex_period);

    map_main = make_map(28'h0004_000, 512, 512);
    u_l2.checking = 1'b1;
    power_on();
    wait_drain_end();

    case (test_name)
      "workload":   run_workload(16, "quad_probes_per_cycle");
      "probe4":     run_workload(4, "quad_probes_per_cycle_4probe");
      "minified":   run_minified();
      "latency":    run_latency();
      "mbist":      run_mbist(1'b0);
      "mbist_flip": run_mbist(1'b1);
      "resets":     run_resets();
      "edges":      run_edges();
      "invalidate": run_invalidate();
      "l2_error":   run_l2_error();
      "rob":        run_rob();
      "review":     run_review();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected.size() != 0)
      fail($sformatf("%0d results never returned", expected.size()));
    if (rsp_ready_low > 0)
      $display("l2_rsp_ready was low in %0d cycles outside reset", rsp_ready_low);
    $display("protocol cases: M2 reached %0d times, most lines of one set in flight %0d (C2 needs 3, M2 needs 4)",
             fifth_line_requests, run_set_peak);
    $display("pcf_tb: test %s done at %0t, %0d errors", test_name, $time, total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
