// Depth banks: sixteen SRAMs, their input registers and the fill write path
module pcf_bank_array
  import pcf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [BANKS-1:0]       read_ce,
  input  logic [BANKS-1:0][7:0]  read_addr,
  output logic [BANKS-1:0][31:0] read_data,

  input  logic                   fill_valid,
  input  logic [8:0]             fill_sector,
  input  logic [FILL_W-1:0]      fill_data,
  input  logic                   fill_error,
  input  logic                   fill_last,
  input  logic                   fill_open,

  output logic                   fill_valid_q,
  output logic                   fill_error_q,
  output logic                   fill_last_q,

  input  mbist_cmd_t             mbist_cmd,
  output logic [BANKS-1:0]       mbist_fail
);

  // Fill pin registers
  sector_t           sector_q;
  logic [FILL_W-1:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    sector_q <= sector_t'(fill_sector);
    fill_data_q <= fill_data;
    fill_error_q <= fill_error;
    fill_last_q <= fill_last;
  end

  // Bank input registers
  // A sector of row r covers texel rows 2r and 2r+1, so it writes the eight banks whose
  // y[1] is r[0], texel (y & 1) * 4 + (x & 3) going to bank {r[0], y & 1, x & 3}.
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [FILL_W-1:0]      bank_wdata;
  logic [BANKS-1:0]       fill_write;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_write[b] = fill_valid_q && fill_open && sector_q.row[0] == b[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_ce | fill_write;
      bank_we <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] <= fill_write[b] ? {sector_q.row[4:1], sector_q.col} : read_addr[b];
    end
    bank_wdata <= fill_data_q;
  end

  // Banks
  pcf_sram_256x32 u_bank0 (
    .clk        (clk),
    .ce         (bank_ce[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (bank_wdata[31:0]),
    .rdata      (read_data[0]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[0])
  );

  pcf_sram_256x32 u_bank1 (
    .clk        (clk),
    .ce         (bank_ce[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (bank_wdata[63:32]),
    .rdata      (read_data[1]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[1])
  );

  pcf_sram_256x32 u_bank2 (
    .clk        (clk),
    .ce         (bank_ce[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (bank_wdata[95:64]),
    .rdata      (read_data[2]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[2])
  );

  pcf_sram_256x32 u_bank3 (
    .clk        (clk),
    .ce         (bank_ce[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (bank_wdata[127:96]),
    .rdata      (read_data[3]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[3])
  );

  pcf_sram_256x32 u_bank4 (
    .clk        (clk),
    .ce         (bank_ce[4]),
    .we         (bank_we[4]),
    .addr       (bank_addr[4]),
    .wdata      (bank_wdata[159:128]),
    .rdata      (read_data[4]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[4])
  );

  pcf_sram_256x32 u_bank5 (
    .clk        (clk),
    .ce         (bank_ce[5]),
    .we         (bank_we[5]),
    .addr       (bank_addr[5]),
    .wdata      (bank_wdata[191:160]),
    .rdata      (read_data[5]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[5])
  );

  pcf_sram_256x32 u_bank6 (
    .clk        (clk),
    .ce         (bank_ce[6]),
    .we         (bank_we[6]),
    .addr       (bank_addr[6]),
    .wdata      (bank_wdata[223:192]),
    .rdata      (read_data[6]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[6])
  );

  pcf_sram_256x32 u_bank7 (
    .clk        (clk),
    .ce         (bank_ce[7]),
    .we         (bank_we[7]),
    .addr       (bank_addr[7]),
    .wdata      (bank_wdata[255:224]),
    .rdata      (read_data[7]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[7])
  );

  pcf_sram_256x32 u_bank8 (
    .clk        (clk),
    .ce         (bank_ce[8]),
    .we         (bank_we[8]),
    .addr       (bank_addr[8]),
    .wdata      (bank_wdata[31:0]),
    .rdata      (read_data[8]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[8])
  );

  pcf_sram_256x32 u_bank9 (
    .clk        (clk),
    .ce         (bank_ce[9]),
    .we         (bank_we[9]),
    .addr       (bank_addr[9]),
    .wdata      (bank_wdata[63:32]),
    .rdata      (read_data[9]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[9])
  );

  pcf_sram_256x32 u_bank10 (
    .clk        (clk),
    .ce         (bank_ce[10]),
    .we         (bank_we[10]),
    .addr       (bank_addr[10]),
    .wdata      (bank_wdata[95:64]),
    .rdata      (read_data[10]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[10])
  );

  pcf_sram_256x32 u_bank11 (
    .clk        (clk),
    .ce         (bank_ce[11]),
    .we         (bank_we[11]),
    .addr       (bank_addr[11]),
    .wdata      (bank_wdata[127:96]),
    .rdata      (read_data[11]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[11])
  );

  pcf_sram_256x32 u_bank12 (
    .clk        (clk),
    .ce         (bank_ce[12]),
    .we         (bank_we[12]),
    .addr       (bank_addr[12]),
    .wdata      (bank_wdata[159:128]),
    .rdata      (read_data[12]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[12])
  );

  pcf_sram_256x32 u_bank13 (
    .clk        (clk),
    .ce         (bank_ce[13]),
    .we         (bank_we[13]),
    .addr       (bank_addr[13]),
    .wdata      (bank_wdata[191:160]),
    .rdata      (read_data[13]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[13])
  );

  pcf_sram_256x32 u_bank14 (
    .clk        (clk),
    .ce         (bank_ce[14]),
    .we         (bank_we[14]),
    .addr       (bank_addr[14]),
    .wdata      (bank_wdata[223:192]),
    .rdata      (read_data[14]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[14])
  );

  pcf_sram_256x32 u_bank15 (
    .clk        (clk),
    .ce         (bank_ce[15]),
    .we         (bank_we[15]),
    .addr       (bank_addr[15]),
    .wdata      (bank_wdata[255:224]),
    .rdata      (read_data[15]),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail[15])
  );

endmodule
