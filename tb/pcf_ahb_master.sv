// AHB-Lite master for the sampler registers, with protocol checks on the slave
module pcf_ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Longest wait for one transfer, in fab_clk cycles
  localparam int TIMEOUT = 400;

  int errors = 0;
  int transfers = 0;

  // Set by the bench to drive the next address phase at once instead of at a falling edge
  bit start_now = 1'b0;

  // Cycles since fab_rst_n was last low, for judging the slave's outputs
  int released = 0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t ahb: %s", $time, message);
  endfunction

  // One single transfer: address phase, then data phase until HREADYOUT. The master drives
  // and samples at falling edges, where every slave output already holds the value that the
  // next rising edge will see; this keeps the bench free of races at the rising edge.
  task automatic access(input bit is_write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int wait_cycles;
    // With fab_clk high the next falling edge still comes before the sampling edge
    if (!(start_now && fab_clk === 1'b0))
      @(negedge fab_clk);
    start_now = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = NONSEQ;
    ahb_hwrite = is_write;
    ahb_hsize = size;
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < TIMEOUT) begin
      @(negedge fab_clk);
      wait_cycles++;
    end

    // Data phase from the next rising edge
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = is_write ? wdata : 32'hDEAD_BEEF;
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < TIMEOUT) begin
      @(negedge fab_clk);
      wait_cycles++;
    end
    if (wait_cycles >= TIMEOUT)
      fail($sformatf("transfer to 0x%03h never completed", addr));
    rdata = ahb_hrdata;
    error = ahb_hresp;
    transfers++;
    @(posedge fab_clk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output bit error);
    logic [31:0] unused;
    access(1'b1, addr, wdata, 3'd2, unused, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output bit error);
    access(1'b0, addr, 32'd0, 3'd2, rdata, error);
  endtask

  // IDLE or BUSY with HSEL high must complete at once with OKAY
  task automatic idle_transfer(output bit good, input logic [1:0] kind = IDLE);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = kind;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    good = ahb_hreadyout && !ahb_hresp;
    @(negedge fab_clk);
    good = good && ahb_hreadyout && !ahb_hresp;
  endtask

  // Slave protocol checks
  logic previous_readyout = 1'b1;
  logic previous_resp = 1'b0;
  int reset_cycles = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      released = 0;
      reset_cycles++;
    end else begin
      reset_cycles = 0;
      if (released < 1000000)
        released++;
    end

    // Response wires are known once the reset has acted
    if ((released > 2 || reset_cycles > 2) && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("HREADYOUT or HRESP unknown");

    // While in reset the slave is ready with OKAY, from the first edge
    if (reset_cycles > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("slave not ready with OKAY during fab_rst_n");

    // ERROR takes two cycles: HREADYOUT low, then high, HRESP high in both
    if (released > 2) begin
      if (previous_resp && !previous_readyout && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (ahb_hresp && ahb_hreadyout && !(previous_resp && !previous_readyout))
        fail("ERROR response without its first cycle");
    end
    previous_readyout = ahb_hreadyout;
    previous_resp = ahb_hresp;
  end

endmodule
