// Simulation model of the fakeram7_256x32 macro, with read-bit fault injection
module fakeram7_256x32 (
  output logic [31:0]    rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [31:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [31:0] mem [0:255];
  string       here;

  initial begin
    here = $sformatf("%m");
  end

  // Fault target: flip_path is the whole name or a tail of it that starts after a dot
  function automatic bit targeted();
    int offset;
    if (!pcf_fault_pkg::flip_on || pcf_fault_pkg::flip_path.len() == 0) begin
      return 1'b0;
    end
    offset = here.len() - pcf_fault_pkg::flip_path.len();
    if (offset < 0) begin
      return 1'b0;
    end
    if (here.substr(offset, here.len() - 1) != pcf_fault_pkg::flip_path) begin
      return 1'b0;
    end
    return offset == 0 || here[offset - 1] == ".";
  endfunction

  // A read holds rd_out until the next read. A control pin at X writes nothing.
  always @(posedge clk) begin
    logic [31:0] word;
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
