// Control outputs of the top after reset, in four states, on the RTL or the netlists
module pcf_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcf_pkg::*;

  real tex_period = 0.6944;
  localparam real FAB_PERIOD = 1.25;
  localparam real TCK_PERIOD = 20.0;

  // Minimum reset lengths of the specification, in cycles of each reset's own clock
  localparam int TEX_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;
  localparam int TAP_RESET_CYCLES = 2;

  localparam int IDLE_CYCLES = 200;
  localparam int QUADS = 8;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PERF_RESULTS = 12'h010;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [31:0] IDCODE = 32'h0001_0001;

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
  logic                   res_ready = 1'b1;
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

  assign ahb_hready = ahb_hreadyout;

  pcf_top dut (.*);

  pcf_l2_model u_l2 (.*);

  pcf_ahb_master u_ahb (.*);

  pcf_tap_driver u_tap (.*);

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

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t %s", $time, message);
  endfunction

  // Control outputs, checked a quarter period after each edge of their own clock once
  // that clock's reset has been asserted

  bit tex_armed = 1'b0;
  bit fab_armed = 1'b0;
  bit tap_armed = 1'b0;
  int tex_checked = 0;
  int fab_checked = 0;
  int tap_checked = 0;

  always @(posedge tex_clk) begin
    if (tex_armed) begin
      #(tex_period / 4.0);
      tex_checked++;
      if ($isunknown({req_ready, res_valid, l2_req_valid, l2_rsp_ready}))
        fail($sformatf("req_ready %b res_valid %b l2_req_valid %b l2_rsp_ready %b", req_ready, res_valid,
                       l2_req_valid, l2_rsp_ready));
      if (res_valid === 1'b1 && $isunknown(res_data))
        fail($sformatf("res_data %h while res_valid", res_data));
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_id}))
        fail("l2_req_addr or l2_req_id unknown while l2_req_valid");
    end
  end

  always @(posedge fab_clk) begin
    if (fab_armed) begin
      #(FAB_PERIOD / 4.0);
      fab_checked++;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  // TAP outputs change on the falling edge
  always @(negedge tck) begin
    if (tap_armed) begin
      #(TCK_PERIOD / 4.0);
      tap_checked++;
      if ($isunknown(tap_tdo_en))
        fail($sformatf("tap_tdo_en %b", tap_tdo_en));
      if (tap_tdo_en === 1'b1 && $isunknown(tap_tdo))
        fail("tap_tdo unknown while tap_tdo_en");
    end
  end

  // Results taken
  int results = 0;

  always @(posedge tex_clk)
    if (res_valid === 1'b1 && res_ready)
      results++;

  // Request driver: valid stays up with a stable quad until taken
  quad_t send_queue[$];

  always @(posedge tex_clk) begin
    if (!req_valid || req_ready === 1'b1) begin
      if (send_queue.size() > 0) begin
        req_valid <= 1'b1;
        req_quad <= send_queue.pop_front();
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // An isotropic one-texel quad near the centre of a 64x64 map
  function automatic quad_t small_quad(int number);
    quad_t quad;
    quad = '0;
    quad.tag = 8'(number);
    quad.mask = 4'hF;
    for (int pixel = 0; pixel < 4; pixel++) begin
      quad.pix[pixel].u = 24'((30 + pixel % 2) << 12) + 24'($urandom_range(4095, 0));
      quad.pix[pixel].v = 24'((30 + pixel / 2) << 12) + 24'($urandom_range(4095, 0));
      quad.pix[pixel].z = 32'h3F00_0000 + 32'($urandom_range(1 << 20, 0));
    end
    quad.dudx = 25'sd4096;
    quad.dvdy = 25'sd4096;
    quad.base = 28'h000_4000;
    quad.width_m1 = 12'd63;
    quad.height_m1 = 12'd63;
    quad.func = 3'($urandom_range(7, 0));
    quad.limit = 5'd16;
    return quad;
  endfunction

  task automatic tex_cycles(int count);
    repeat (count) @(posedge tex_clk);
  endtask

  task automatic check_registers();
    logic [31:0] data;
    bit error;
    u_ahb.read(REG_STATUS, data, error);
    if (error)
      fail("STATUS read got ERROR");
    u_ahb.read(REG_PERF_RESULTS, data, error);
    if (error || data !== 32'(QUADS))
      fail($sformatf("PERF_RESULTS %0d (error %b), want %0d", data, error, QUADS));
  endtask

  task automatic check_idcode();
    logic [3:0] captured;
    logic [127:0] data_out;
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_dr(32, '0, data_out);
    if (data_out[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h, want %h", data_out[31:0], IDCODE));
  endtask

  initial begin
    int seed;
    int waited;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    u_l2.seed = seed;
    $display("pcf_xcheck_tb: tex_clk period %0.4f ns", tex_period);

    // All three resets together, each for its minimum length
    #0.05;
    tex_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        @(posedge tex_clk);
        tex_armed = 1'b1;
        repeat (TEX_RESET_CYCLES - 1) @(posedge tex_clk);
        #(tex_period / 8.0);
        tex_rst_n = 1'b1;
      end
      begin
        @(posedge fab_clk);
        fab_armed = 1'b1;
        repeat (FAB_RESET_CYCLES - 1) @(posedge fab_clk);
        #(FAB_PERIOD / 8.0);
        fab_rst_n = 1'b1;
      end
      begin
        @(negedge tck);
        tap_armed = 1'b1;
        repeat (TAP_RESET_CYCLES) @(posedge tck);
        #(TCK_PERIOD / 8.0);
        trst_n = 1'b1;
      end
    join
    u_tap.reset_by_tms();

    // Idle inputs through the reset drain and beyond
    waited = 0;
    while (req_ready !== 1'b1 && waited < 4 * L2_DRAIN_CYCLES) begin
      @(posedge tex_clk);
      waited++;
    end
    if (req_ready !== 1'b1)
      fail("req_ready never rose after the reset");
    $display("req_ready rose %0d cycles after the texture reset ended", waited);
    tex_cycles(IDLE_CYCLES);

    // A short burst on one tile, then registers and the TAP
    for (int number = 0; number < QUADS; number++)
      send_queue.push_back(small_quad(number));
    waited = 0;
    while (results < QUADS && waited < 8000) begin
      @(posedge tex_clk);
      waited++;
    end
    if (results != QUADS)
      fail($sformatf("%0d of %0d results returned", results, QUADS));
    $display("burst of %0d quads returned in %0d cycles", results, waited);
    fork
      check_registers();
      check_idcode();
    join

    // Idle again
    tex_cycles(IDLE_CYCLES);
    $display("pcf_xcheck_tb: %0d tex_clk, %0d fab_clk and %0d tck checks, %0d errors at %0t", tex_checked,
             fab_checked, tap_checked, errors + u_l2.errors + u_ahb.errors + u_tap.errors, $time);
    if (errors + u_l2.errors + u_ahb.errors + u_tap.errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown control outputs");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("ERROR watchdog expired");
    $display("XCHECK FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
