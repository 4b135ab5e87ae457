// Reduction: sums the weights of the passing taps per lane, accumulates them per pixel over
// the quad's probes, and normalizes the sum to 16-bit coverage with the factor K[N]. The
// normalizing product is split into four 21x6 products, summed in the last stage.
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
  logic valid1, done2, done3;
  logic total_clk, product_clk, result_clk;

  pcf_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  pcf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (done2),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  pcf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (done3),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Stage 1: weight of the passing taps
  control_t                     control1;
  logic [LANES-1:0][16:0]       weight1;
  logic [LANES-1:0][1:0]        pixel1;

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
      weight1[l] <= pass_group.lane[l].live ? sum : 17'd0;
      pixel1[l] <= pass_group.lane[l].pixel;
    end
  end

  // Stage 2: per-pixel accumulation over the probes
  logic [3:0][20:0] total2;
  logic [23:0]      factor2;
  logic [5:0]       slot2;
  logic [2:0]       status2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done2 <= 1'b0;
    end else begin
      done2 <= valid1 && control1.last;
    end
  end

  always_ff @(posedge total_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [20:0] sum;
      sum = control1.first ? 21'd0 : total2[p];
      for (int l = 0; l < LANES; l++) begin
        if (pixel1[l] == 2'(p)) begin
          sum = sum + 21'(weight1[l]);
        end
      end
      total2[p] <= sum;
    end
    factor2 <= NORM[control1.probes];
    slot2 <= control1.slot;
    status2[ST_CLIP] <= control1.clip || (!control1.first && status2[ST_CLIP]);
    status2[ST_FILL_ERROR] <= control1.fill_error;
    status2[ST_DEGENERATE] <= control1.degenerate;
  end

  // Stage 3: normalizing partial products, six bits of the factor each; the rounding half
  // rides in the top one
  logic [3:0][26:0] part0_3, part1_3, part2_3;
  logic [3:0][27:0] part3_3;
  logic [5:0]       slot3;
  logic [2:0]       status3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done3 <= 1'b0;
    end else begin
      done3 <= done2;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int p = 0; p < 4; p++) begin
      part0_3[p] <= total2[p] * factor2[5:0];
      part1_3[p] <= total2[p] * factor2[11:6];
      part2_3[p] <= total2[p] * factor2[17:12];
      part3_3[p] <= 28'(total2[p] * factor2[23:18]) + 28'd32;
    end
    slot3 <= slot2;
    status3 <= status2;
  end

  // Stage 4: sum, rounding and saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= done3;
    end
  end

  always_ff @(posedge result_clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [45:0] product;
      logic [21:0] rounded;
      product = ({18'd0, part3_3[p]} << 18) + ({19'd0, part2_3[p]} << 12) + ({19'd0, part1_3[p]} << 6)
              + {19'd0, part0_3[p]};
      rounded = product[45:24];
      res_cov[16*p +: 16] <= (rounded > 22'd65535) ? 16'hFFFF : rounded[15:0];
    end
    res_slot <= slot3;
    res_status <= status3;
  end

endmodule
