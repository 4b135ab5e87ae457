// Cache tag SRAM with its MBIST collar
module pcf_sram_64x28
  import pcf_pkg::*;
(
  input  logic          clk,

  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [27:0]   wdata,
  output logic [27:0]   rdata,

  input  mbist_cmd_t    mbist_cmd,
  output logic          mbist_fail
);

  // A 64-word macro takes only the first quarter of the test addresses
  logic in_range;

  assign in_range = mbist_cmd.addr[7:6] == 2'b00;

  // Macro pins, taken over by the collar in MBIST mode
  logic          macro_ce;
  logic          macro_we;
  logic [5:0]    macro_addr;
  logic [27:0]   macro_wdata;
  logic [27:0]   macro_rdata;

  assign macro_ce = mbist_cmd.mode ? mbist_cmd.valid && in_range : ce;
  assign macro_we = mbist_cmd.mode ? mbist_cmd.write : we;
  assign macro_addr = mbist_cmd.mode ? mbist_cmd.addr[5:0] : addr;
  assign macro_wdata = mbist_cmd.mode ? {28{mbist_cmd.background}} : wdata;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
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
    mbist_fail <= compare_check && (rdata != {28{background_check}});
  end

endmodule
