// MBIST through the TAP as a tester replays it: fixed TMS and TDI per cycle, TDO compared
module pcf_mbist_replay_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pcf_pkg::*;

  real tex_period = 0.6944;
  localparam real FAB_PERIOD = 1.25;
  localparam real TCK_PERIOD = 20.0;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int TEX_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 16;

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

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  pcf_top dut (.*);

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

  // The sequence, one character a cycle; x in the TDO string is not compared
  string tms;
  string tdi;
  string tdo;

  function automatic void step(string name, string step_tms, string step_tdi, string step_tdo);
    if (step_tms.len() != step_tdi.len() || step_tms.len() != step_tdo.len())
      $fatal(1, "step %s: strings of unequal length", name);
    $display("step %s: %0d cycles from cycle %0d", name, step_tms.len(), tms.len() + 1);
    tms = {tms, step_tms};
    tdi = {tdi, step_tdi};
    tdo = {tdo, step_tdo};
  endfunction

  function automatic string repeated(string text, int count);
    string result = "";
    for (int i = 0; i < count; i++)
      result = {result, text};
    return result;
  endfunction

  int errors = 0;

  initial begin
    int wait_cycles;
    string status;
    wait_cycles = 100;
    void'($value$plusargs("wait=%d", wait_cycles));

    status = {"1", repeated("0", 93)};
    step("reset", "111110", "000000", "xxxxxx");
    step("ir MBIST_CTRL", "1100000110", "0000000100", "xxxx1000xx");
    step("mode 01", "1000110", "0001000", "xxx00xx");
    step("start 11", "1000110", "0001100", "xxx10xx");
    step("ir MBIST_STATUS", "1100000110", "0000100100", "xxxx1000xx");
    step("wait", repeated("0", wait_cycles), repeated("0", wait_cycles), repeated("x", wait_cycles));
    step("read status", {"100", repeated("0", 93), "110"}, repeated("0", 99), {"xxx", status, "xx"});

    // Resets at their minimum lengths, then the sequence from the first falling edge of tck.
    // tex_rst_n and fab_rst_n rise an eighth of a period after an edge of their own clock,
    // because a change at the edge itself races the flops that sample them, the texture
    // reset register first.
    fork
      begin
        repeat (TEX_RESET_CYCLES) @(posedge tex_clk);
        #(tex_period / 8.0);
        tex_rst_n = 1'b1;
        trst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #(FAB_PERIOD / 8.0);
        fab_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge tck);

    for (int cycle = 0; cycle < tms.len(); cycle++) begin
      @(negedge tck);
      tap_tms <= (tms[cycle] == "1");
      tap_tdi <= (tdi[cycle] == "1");
      @(posedge tck);
      if (tdo[cycle] != "x" && tap_tdo !== (tdo[cycle] == "1")) begin
        errors++;
        $display("ERROR %0t cycle %0d: tap_tdo %b, want %s", $time, cycle + 1, tap_tdo, tdo[cycle]);
      end
    end

    $display("pcf_mbist_replay_tb: %0d cycles, wait %0d, %0d errors", tms.len(), wait_cycles, errors);
    if (errors == 0) begin
      $display("REPLAY PASS");
    end else begin
      $display("REPLAY FAIL");
      $error("the MBIST sequence did not read as expected");
    end
    $finish;
  end

endmodule
