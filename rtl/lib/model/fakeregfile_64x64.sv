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
