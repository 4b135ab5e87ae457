// Simulation model of the fakeregfile_64x64 two-port macro, with read-bit fault injection
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];
  string       here;

  initial begin
    here = $sformatf("%m");
  end

  // Fault target: flip_path names the last components of this instance's path, from the end. A component
  // matches when it is equal, or when it ends in "_" and the component, as a flattened netlist names an
  // instance whose hierarchy it has folded (u_u_banks for u_banks, say).
  function automatic bit component_matches(string have, string want);
    if (have == want) begin
      return 1'b1;
    end
    if (have.len() <= want.len()) begin
      return 1'b0;
    end
    return have.substr(have.len() - want.len() - 1, have.len() - 1) == {"_", want};
  endfunction

  function automatic bit targeted();
    int have_end;
    int want_end;
    int have_start;
    int want_start;
    if (!pcf_fault_pkg::flip_on || pcf_fault_pkg::flip_path.len() == 0) begin
      return 1'b0;
    end
    have_end = here.len();
    want_end = pcf_fault_pkg::flip_path.len();
    while (want_end > 0) begin
      if (have_end <= 0) begin
        return 1'b0;
      end
      want_start = want_end - 1;
      while (want_start > 0 && pcf_fault_pkg::flip_path[want_start - 1] != ".") begin
        want_start--;
      end
      have_start = have_end - 1;
      while (have_start > 0 && here[have_start - 1] != ".") begin
        have_start--;
      end
      if (!component_matches(here.substr(have_start, have_end - 1),
                             pcf_fault_pkg::flip_path.substr(want_start, want_end - 1))) begin
        return 1'b0;
      end
      want_end = want_start - 1;
      have_end = have_start - 1;
    end
    return 1'b1;
  endfunction

  // Write port, bit by bit under the mask. A control pin at X writes nothing.
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port. A read and a write of one word at the same edge return the old word.
  always @(posedge rclk) begin
    logic [63:0] word;
    if (ren_in === 1'b1) begin
      word = mem[raddr_in];
      if (targeted() && int'(raddr_in) == pcf_fault_pkg::flip_addr) begin
        word[pcf_fault_pkg::flip_bit] = ~word[pcf_fault_pkg::flip_bit];
      end
      rdata_out <= word;
    end
  end

endmodule
