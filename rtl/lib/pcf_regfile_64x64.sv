// Reorder-buffer register file with its MBIST collar
module pcf_regfile_64x64
  import pcf_pkg::*;
(
  input  logic        clk,

  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  input  mbist_cmd_t  mbist_cmd,
  output logic        mbist_fail
);

  // A 64-word macro takes only the first quarter of the test addresses
  logic in_range;

  assign in_range = mbist_cmd.addr[7:6] == 2'b00;

  // Macro pins; the collar writes through the write port and reads through the read port
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  assign macro_ren = mbist_cmd.mode ? mbist_cmd.valid && in_range && !mbist_cmd.write : ren;
  assign macro_raddr = mbist_cmd.mode ? mbist_cmd.addr[5:0] : raddr;
  assign macro_wen = mbist_cmd.mode ? mbist_cmd.valid && in_range && mbist_cmd.write : wen;
  assign macro_waddr = mbist_cmd.mode ? mbist_cmd.addr[5:0] : waddr;
  assign macro_wdata = mbist_cmd.mode ? {64{mbist_cmd.background}} : wdata;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // Read register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // Collar compare
  // The test command reaches the macro pins through the mode mux alone, so the fail bit of a
  // read presented in cycle t appears in cycle t+3. The command must come from a register.
  // These flags have no reset of their own and clear within three cycles of the command.
  logic compare_read;
  logic compare_check;
  logic background_read;
  logic background_check;

  always_ff @(posedge clk) begin
    compare_read <= mbist_cmd.mode && mbist_cmd.valid && in_range && !mbist_cmd.write
                    && mbist_cmd.compare;
    compare_check <= compare_read;
    background_read <= mbist_cmd.background;
    background_check <= background_read;
    mbist_fail <= compare_check && (rdata != {64{background_check}});
  end

endmodule
