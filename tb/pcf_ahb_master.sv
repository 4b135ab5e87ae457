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
  // fab_rst_n is sampled at each rising edge like any other input. The slave still gives its
  // own response at the sampling edge, shows HREADYOUT high with OKAY from the next edge
  // through the edge where the reset ends, the third after the pin rises, and takes no
  // address phase at those edges.
  localparam int RELEASE_EDGES = 3;

  logic previous_readyout = 1'b1;
  logic previous_resp = 1'b0;
  bit   reset_seen = 1'b0;
  bit   ports_closed = 1'b0;
  bit   ports_open = 1'b0;
  bit   data_phase = 1'b0;
  int   reset_edges = 0;
  int   since_release = 0;

  // Edge count, the last edge that first sampled fab_rst_n low, and the last data phase to end
  longint edges = 0;
  longint sampling_edge = -1;
  longint completed_edge = -1;
  int     sampling_edge_transfers = 0;

  always @(posedge fab_clk) begin
    bit closed;
    bit open;
    edges++;
    closed = ports_closed;
    open = ports_open;

    // Reset tracking
    if (!fab_rst_n) begin
      reset_edges++;
      since_release = 0;
      reset_seen = 1'b1;
      if (reset_edges == 1)
        sampling_edge = edges;
    end else begin
      reset_edges = 0;
      if (since_release < 1000000)
        since_release++;
    end
    ports_closed = reset_seen && since_release < RELEASE_EDGES;
    ports_open = reset_seen && since_release >= RELEASE_EDGES;

    // Response wires are known outside the reset
    if (open && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("HREADYOUT or HRESP unknown");

    // Ready with OKAY while the slave is in reset
    if (closed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("slave not ready with OKAY in fabric reset (fab_rst_n %b, %0d edges low, %0d high): HREADYOUT %b HRESP %b",
                     fab_rst_n, reset_edges, since_release, ahb_hreadyout, ahb_hresp));

    // ERROR takes two cycles: HREADYOUT low, then high, HRESP high in both
    if (open) begin
      if (previous_resp && !previous_readyout && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (ahb_hresp && ahb_hreadyout && !(previous_resp && !previous_readyout))
        fail("ERROR response without its first cycle");
    end
    previous_readyout = ahb_hreadyout;
    previous_resp = ahb_hresp;

    // An edge with HREADYOUT high ends the data phase and takes the next address phase. A
    // transfer ending at the sampling edge completes.
    if (ahb_hreadyout === 1'b1) begin
      if (data_phase) begin
        completed_edge = edges;
        if (open && reset_edges == 1)
          sampling_edge_transfers++;
      end
      data_phase = ahb_hsel && ahb_htrans == NONSEQ;
    end
  end

endmodule
