// Scan shift of the netlists through every chain
module pcf_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcf_pkg::*;
  import pcf_scan_chains::*;

  // Both functional roots shift at 250 MHz, in phase
  localparam real SHIFT_PERIOD = 4.0;

  // Bits shifted beyond the longest chain; every chain compares at least these
  localparam int EXTRA = 128;
  localparam int SHIFTS = LONGEST + EXTRA;

  logic                   tex_clk = 1'b0;
  logic                   fab_clk = 1'b0;
  logic                   tck = 1'b0;
  logic                   tex_rst_n = 1'b0;
  logic                   fab_rst_n = 1'b0;
  logic                   trst_n = 1'b0;

  logic                   req_valid = 1'b0;
  logic                   req_ready;
  logic [REQ_W-1:0]       req_quad = '0;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [RES_W-1:0]       res_data;

  logic                   l2_req_valid;
  logic                   l2_req_ready = 1'b0;
  logic [LINE_ADDR_W-1:0] l2_req_addr;
  logic [3:0]             l2_req_id;
  logic                   l2_rsp_valid = 1'b0;
  logic                   l2_rsp_ready;
  logic [3:0]             l2_rsp_id = '0;
  logic [FILL_W-1:0]      l2_rsp_data = '0;
  logic                   l2_rsp_error = 1'b0;
  logic                   l2_rsp_last = 1'b0;

  logic                   ahb_hsel = 1'b0;
  logic [11:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = '0;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = '0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;

  logic                   tap_tdi = 1'b0;
  logic                   tap_tms = 1'b1;
  logic                   tap_tdo;
  logic                   tap_tdo_en;

  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [PEEKS-1:0]       peek;

  pcf_top dut (.*);

  pcf_scan_peek u_peek (
    .value (peek)
  );

  always begin
    #(SHIFT_PERIOD / 2.0);
    tex_clk = ~tex_clk;
    fab_clk = ~fab_clk;
  end

  bit pattern [SCAN_CHAINS][SHIFTS];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t %s", $time, message);
  endfunction

  // scan_out after a number of shifts: the bit that entered LENGTH shifts earlier
  task automatic check_outputs(int shift);
    logic expected;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (shift < LENGTH[chain])
        continue;
      expected = pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 2)
          fail($sformatf("chain %0d after %0d shifts: scan_out %b, want %b", chain, shift, scan_out[chain], expected));
      end
    end
  endtask

  // Named registers and lockup latches hold the bit that entered their position earlier
  task automatic check_ends();
    logic expected;
    int chain;
    for (int number = 0; number < PEEKS; number++) begin
      chain = PEEK_CHAIN[number];
      expected = pattern[chain][SHIFTS - PEEK_POSITION[number]] ^ PEEK_INVERTED[number];
      if (peek[number] !== expected)
        fail($sformatf("chain %0d position %0d (%s) holds %b, want %b", chain, PEEK_POSITION[number],
                       PEEK_NAME[number], peek[number], expected));
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (SCAN_CHAINS != CHAINS) begin
      $display("ERROR the chain data lists %0d chains, the design has %0d", CHAINS, SCAN_CHAINS);
      $display("SCAN FAIL");
      $error("chain count");
      $finish;
    end
    foreach (pattern[chain, shift])
      pattern[chain][shift] = 1'($urandom());
    $display("pcf_scan_tb: %0d chains, longest %0d, %0d shifts at %0.1f ns", SCAN_CHAINS, LONGEST, SHIFTS, SHIFT_PERIOD);

    // Sample in the low phase, when the lockup latches are open and settled, then set the next bit
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      check_outputs(shift);
      if (shift == SHIFTS)
        break;
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      @(posedge tex_clk);
      #(SHIFT_PERIOD * 0.75);
    end
    check_ends();

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      $display("chain %0d: length %0d, output %s, %0d bits compared, %0d mismatches", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", compared[chain], mismatches[chain]);
      if (compared[chain] < EXTRA)
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
    end
    $display("pcf_scan_tb: %0d chains, %0d chain ends and lockups read, %0d errors at %0t", SCAN_CHAINS, PEEKS,
             errors, $time);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
