// Simulation model of the fakeram_256x128 macro, with read-bit fault injection
module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [127:0] mem [0:255];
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

  // A read holds rd_out until the next read. A control pin at X writes nothing.
  always @(posedge clk) begin
    logic [127:0] word;
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      word = mem[addr_in];
      if (targeted() && int'(addr_in) == pcf_fault_pkg::flip_addr) begin
        word[pcf_fault_pkg::flip_bit] = ~word[pcf_fault_pkg::flip_bit];
      end
      rd_out <= word;
    end
  end

endmodule
