// Compare array: forms the reference depth once per lane from the slope products, adds the
// per-tap slope step and compares with the stored depth in three stages. The products are
// split at bit 13 of the offsets so that no stage holds more than one 40x13 product tree.
module pcf_compare
  import pcf_pkg::*;
  import pcf_probe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        rd_valid,
  input  logic [LANES-1:0]            rd_live,
  input  logic [LANES-1:0][3:0][31:0] rd_texel,
  input  meta_t                       rd_meta,

  output logic                        pass_valid,
  output pass_group_t                 pass_group
);

  // Group fields that ride along
  typedef struct packed {
    logic [5:0] slot;
    logic [4:0] probes;
    logic       first;
    logic       last;
    logic       clip;
    logic       fill_error;
    logic       degenerate;
  } control_t;

  typedef struct packed {
    logic [1:0] pixel;
    logic       live;
  } owner_t;

  logic [3:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], rd_valid};
    end
  end

  // Stage 1: partial slope products, with the receiver depth added into the low du
  // product; bilinear corner weight
  control_t                        control1;
  logic [2:0]                      func1;
  logic signed [39:0]              dzdu1, dzdv1;
  logic signed [40:0]              dzduv1;
  logic [LANES-1:0][54:0]          du_low1;
  logic [LANES-1:0][52:0]          dv_low1;
  logic [LANES-1:0][51:0]          du_high1, dv_high1;
  logic [LANES-1:0][15:0]          corner1;
  logic [LANES-1:0][7:0]           fu1, fv1;
  owner_t [LANES-1:0]              owner1;
  logic [LANES-1:0][3:0][31:0]     texel1;

  always_ff @(posedge clk) begin
    control1 <= '{rd_meta.slot, rd_meta.probes, rd_meta.first, rd_meta.last, rd_meta.clip,
                   rd_meta.fill_error, rd_meta.degenerate};
    func1 <= rd_meta.func;
    dzdu1 <= rd_meta.dzdu;
    dzdv1 <= rd_meta.dzdv;
    dzduv1 <= 41'(rd_meta.dzdu) + 41'(rd_meta.dzdv);
    texel1 <= rd_texel;
    for (int l = 0; l < LANES; l++) begin
      du_low1[l] <= 55'(rd_meta.dzdu * $signed({1'b0, rd_meta.lane[l].du[12:0]}))
                  + (55'(rd_meta.lane[l].zref) <<< 12);
      dv_low1[l] <= rd_meta.dzdv * $signed({1'b0, rd_meta.lane[l].dv[12:0]});
      du_high1[l] <= rd_meta.dzdu * $signed(rd_meta.lane[l].du[24:13]);
      dv_high1[l] <= rd_meta.dzdv * $signed(rd_meta.lane[l].dv[24:13]);
      corner1[l] <= rd_meta.lane[l].fu * rd_meta.lane[l].fv;
      fu1[l] <= rd_meta.lane[l].fu;
      fv1[l] <= rd_meta.lane[l].fv;
      owner1[l] <= '{rd_meta.lane[l].pixel, rd_meta.lane[l].live && rd_live[l]};
    end
  end

  // Stage 2: reference depth, stored depth, weights
  control_t                        control2;
  logic [2:0]                      func2;
  logic signed [39:0]              dzdu2, dzdv2;
  logic signed [40:0]              dzduv2;
  logic [LANES-1:0][53:0]          ref2;
  logic [LANES-1:0][3:0][32:0]     depth2;
  logic [LANES-1:0][3:0][16:0]     weight2;
  owner_t [LANES-1:0]              owner2;

  always_ff @(posedge clk) begin
    control2 <= control1;
    func2 <= func1;
    dzdu2 <= dzdu1;
    dzdv2 <= dzdv1;
    dzduv2 <= dzduv1;
    owner2 <= owner1;
    for (int l = 0; l < LANES; l++) begin
      logic signed [65:0] sum;
      sum = (66'($signed(du_high1[l])) <<< 13) + 66'($signed(du_low1[l]))
          + (66'($signed(dv_high1[l])) <<< 13) + 66'($signed(dv_low1[l]));
      ref2[l] <= sum[65:12];
      for (int t = 0; t < 4; t++) begin
        depth2[l][t] <= fixz(texel1[l][t]);
      end
      weight2[l][3] <= {1'b0, corner1[l]};
      weight2[l][1] <= {1'b0, fu1[l], 8'd0} - {1'b0, corner1[l]};
      weight2[l][2] <= {1'b0, fv1[l], 8'd0} - {1'b0, corner1[l]};
      weight2[l][0] <= 17'h10000 - {1'b0, fu1[l], 8'd0} - {1'b0, fv1[l], 8'd0} + {1'b0, corner1[l]};
    end
  end

  // Stage 3: per-tap step and compare
  function automatic logic passes(logic [2:0] func, logic signed [55:0] diff);
    logic below, equal;
    below = diff < 0;
    equal = diff == 0;
    case (func)
      CMP_NEVER:    return 1'b0;
      CMP_LESS:     return below;
      CMP_EQUAL:    return equal;
      CMP_LEQUAL:   return below || equal;
      CMP_GREATER:  return !below && !equal;
      CMP_NOTEQUAL: return !equal;
      CMP_GEQUAL:   return !below;
      default:      return 1'b1;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    pass_group.slot <= control2.slot;
    pass_group.probes <= control2.probes;
    pass_group.first <= control2.first;
    pass_group.last <= control2.last;
    pass_group.clip <= control2.clip;
    pass_group.fill_error <= control2.fill_error;
    pass_group.degenerate <= control2.degenerate;
    for (int l = 0; l < LANES; l++) begin
      logic signed [55:0] base;
      base = 56'($signed(ref2[l])) - 56'($signed({1'b0, depth2[l][0]}));
      pass_group.lane[l].pass[0] <= passes(func2, base);
      pass_group.lane[l].pass[1] <= passes(func2, 56'($signed(ref2[l])) + 56'(dzdu2)
                                    - 56'($signed({1'b0, depth2[l][1]})));
      pass_group.lane[l].pass[2] <= passes(func2, 56'($signed(ref2[l])) + 56'(dzdv2)
                                    - 56'($signed({1'b0, depth2[l][2]})));
      pass_group.lane[l].pass[3] <= passes(func2, 56'($signed(ref2[l])) + 56'(dzduv2)
                                    - 56'($signed({1'b0, depth2[l][3]})));
      pass_group.lane[l].weight <= weight2[l];
      pass_group.lane[l].pixel <= owner2[l].pixel;
      pass_group.lane[l].live <= owner2[l].live;
    end
  end

  assign pass_valid = valid[3];

endmodule
