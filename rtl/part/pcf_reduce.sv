// Reduction: sums the weights of the passing taps per lane, then per pixel over the lanes
// of the group, accumulates the pixel sums over the quad's probes and normalizes to 16-bit
// coverage with the factor K[N]. The normalizing product is split into four 21x6 products,
// summed in the last stage.
module pcf_reduce
  import pcf_pkg::*;
  import pcf_probe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pass_valid,
  input  pass_group_t        pass_group,

  output logic               res_valid,
  output logic [5:0]         res_slot,
  output logic [63:0]        res_cov,
  output logic [2:0]         res_status
);

  typedef struct packed {
    logic [5:0] slot;
    logic [4:0] probes;
    logic       first;
    logic       last;
    logic       clip;
    logic       fill_error;
    logic       degenerate;
  } control_t;

  // Stage clocks
  logic valid2, done3, done4;
  logic total_clk, product_clk, result_clk;

  pcf_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  pcf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (done3),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  pcf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (done4),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Stage 1: weight of the passing taps, pixel select per lane
  logic                         valid1;
  control_t                     control1;
  logic [LANES-1:0][16:0]       weight1;
  logic [3:0][LANES-1:0]        select1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    control1 <= '{pass_group.slot, pass_group.probes, pass_group.first, pass_group.last,
                  pass_group.clip, pass_group.fill_error, pass_group.degenerate};
    for (int l = 0; l < LANES; l++) begin
      logic [16:0] sum;
      sum = '0;
      for (int t = 0; t < 4; t++) begin
        if (pass_group.lane[l].pass[t]) begin
          sum = sum + pass_group.lane[l].weight[t];
        end
      end
      weight1[l] <= sum;
      for (int p = 0; p < 4; p++) begin
        select1[p][l] <= pass_group.lane[l].live && pass_group.lane[l].pixel == 2'(p);
      end
    end
  end

  // Stage 2: per-pixel sum over the lanes
  control_t         control2;
  logic [3:0][18:0] pixel2;

  // Each pixel's accumulator clear is a register of its own, one per half of the total, to
  // keep the fanout of the first-probe flag low.
  logic [3:0][1:0]  keep2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    control2 <= control1;
    for (int p = 0; p < 4; p++) begin
      logic [18:0] sum;
      sum = '0;
      for (int l = 0; l < LANES; l++) begin
        if (select1[p][l]) begin
          sum = sum + 19'(weight1[l]);
        end
      end
      pixel2[p] <= sum;
      keep2[p] <= {2{!control1.first}};
    end
  end

  // Stage 3: accumulation over the probes
  // The factor has a copy per pixel, because each of its bits steers a row of 21 bits.
  logic [3:0][20:0] total3;
  logic [3:0][23:0] factor3;
  logic [5:0]       slot3;
  logic [2:0]       status3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done3 <= 1'b0;
    end else begin
      done3 <= valid2 && control2.last;
    end
  end

  always_ff @(posedge total_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [20:0] base;
      base = {total3[p][20:11] & {10{keep2[p][1]}}, total3[p][10:0] & {11{keep2[p][0]}}};
      total3[p] <= base + 21'(pixel2[p]);
      factor3[p] <= NORM[control2.probes];
    end
    slot3 <= control2.slot;
    status3[ST_CLIP] <= control2.clip || (!control2.first && status3[ST_CLIP]);
    status3[ST_FILL_ERROR] <= control2.fill_error;
    status3[ST_DEGENERATE] <= control2.degenerate;
  end

  // Stage 4: normalizing partial products, six bits of the factor each; the rounding half
  // rides in the top one
  logic [3:0][26:0] part0_4, part1_4, part2_4;
  logic [3:0][27:0] part3_4;
  logic [5:0]       slot4;
  logic [2:0]       status4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done4 <= 1'b0;
    end else begin
      done4 <= done3;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int p = 0; p < 4; p++) begin
      part0_4[p] <= total3[p] * factor3[p][5:0];
      part1_4[p] <= total3[p] * factor3[p][11:6];
      part2_4[p] <= total3[p] * factor3[p][17:12];
      part3_4[p] <= 28'(total3[p] * factor3[p][23:18]) + 28'd32;
    end
    slot4 <= slot3;
    status4 <= status3;
  end

  // Stage 5: sum, rounding and saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= done4;
    end
  end

  always_ff @(posedge result_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [45:0] product;
      logic [21:0] rounded;
      product = ({18'd0, part3_4[p]} << 18) + ({19'd0, part2_4[p]} << 12) + ({19'd0, part1_4[p]} << 6)
              + {19'd0, part0_4[p]};
      rounded = product[45:24];
      res_cov[16*p +: 16] <= (rounded > 22'd65535) ? 16'hFFFF : rounded[15:0];
    end
    res_slot <= slot4;
    res_status <= status4;
  end

endmodule
