// Compare array: forms the reference depth once per lane from the slope products, adds the
// per-tap slope step to the stored depth and compares, in four stages. The offsets are cut
// into CHUNK-bit pieces so that each first-stage product is a short tree, the pieces of du
// and dv are paired in the second stage and the reference is summed in the third.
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
  input  logic [LANES-1:1][39:0]      rd_dzdu,
  input  logic [LANES-1:1][39:0]      rd_dzdv,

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

  localparam int CHUNK = 7;
  localparam int PIECES = (25 + CHUNK - 1) / CHUNK;
  localparam int OFFSET_W = PIECES * CHUNK;
  localparam int PRODUCT_W = 40 + CHUNK + 1;
  localparam int PAIR_W = PRODUCT_W + 3;

  logic [4:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], rd_valid};
    end
  end

  // Lane 0 takes the slopes from rd_meta, the others from their own copies
  logic [LANES-1:0][39:0] lane_dzdu, lane_dzdv;

  assign lane_dzdu = {rd_dzdu, rd_meta.dzdu};
  assign lane_dzdv = {rd_dzdv, rd_meta.dzdv};

  // Stage 1: slope products per offset piece
  control_t                                           control1;
  logic [2:0]                                         func1;
  logic signed [39:0]                                 dzdu1, dzdv1;
  logic signed [40:0]                                 dzduv1;
  logic [LANES-1:0][PIECES-1:0][PRODUCT_W-1:0]        du_part1, dv_part1;
  logic [LANES-1:0][34:0]                             zref1;
  logic [LANES-1:0][7:0]                              fu1, fv1;
  owner_t [LANES-1:0]                                 owner1;
  logic [LANES-1:0][3:0][31:0]                        texel1;

  always_ff @(posedge clk) begin
    control1 <= '{rd_meta.slot, rd_meta.probes, rd_meta.first, rd_meta.last, rd_meta.clip,
                   rd_meta.fill_error, rd_meta.degenerate};
    func1 <= rd_meta.func;
    dzdu1 <= rd_meta.dzdu;
    dzdv1 <= rd_meta.dzdv;
    dzduv1 <= 41'(rd_meta.dzdu) + 41'(rd_meta.dzdv);
    texel1 <= rd_texel;
    for (int l = 0; l < LANES; l++) begin
      logic signed [OFFSET_W-1:0] du, dv;
      logic signed [39:0]         dzdu, dzdv;
      du = OFFSET_W'($signed(rd_meta.lane[l].du));
      dv = OFFSET_W'($signed(rd_meta.lane[l].dv));
      dzdu = lane_dzdu[l];
      dzdv = lane_dzdv[l];
      for (int k = 0; k < PIECES - 1; k++) begin
        du_part1[l][k] <= dzdu * $signed({1'b0, du[k*CHUNK +: CHUNK]});
        dv_part1[l][k] <= dzdv * $signed({1'b0, dv[k*CHUNK +: CHUNK]});
      end
      du_part1[l][PIECES-1] <= dzdu * $signed(du[OFFSET_W-1 -: CHUNK]);
      dv_part1[l][PIECES-1] <= dzdv * $signed(dv[OFFSET_W-1 -: CHUNK]);
      zref1[l] <= rd_meta.lane[l].zref;
      fu1[l] <= rd_meta.lane[l].fu;
      fv1[l] <= rd_meta.lane[l].fv;
      owner1[l] <= '{rd_meta.lane[l].pixel, rd_meta.lane[l].live && rd_live[l]};
    end
  end

  // Stage 2: du and dv pieces paired, receiver depth in the lowest pair; stored depth;
  // bilinear corner weight
  control_t                                           control2;
  logic [2:0]                                         func2;
  logic signed [39:0]                                 dzdu2, dzdv2;
  logic signed [40:0]                                 dzduv2;
  logic [LANES-1:0][PIECES-1:0][PAIR_W-1:0]           pair2;
  logic [LANES-1:0][3:0][32:0]                        depth2;
  logic [LANES-1:0][15:0]                             corner2;
  logic [LANES-1:0][7:0]                              fu2, fv2;
  owner_t [LANES-1:0]                                 owner2;

  always_ff @(posedge clk) begin
    control2 <= control1;
    func2 <= func1;
    dzdu2 <= dzdu1;
    dzdv2 <= dzdv1;
    dzduv2 <= dzduv1;
    owner2 <= owner1;
    for (int l = 0; l < LANES; l++) begin
      pair2[l][0] <= PAIR_W'($signed(du_part1[l][0])) + PAIR_W'($signed(dv_part1[l][0]))
                   + (PAIR_W'($signed(zref1[l])) <<< 12);
      for (int k = 1; k < PIECES; k++) begin
        pair2[l][k] <= PAIR_W'($signed(du_part1[l][k])) + PAIR_W'($signed(dv_part1[l][k]));
      end
      for (int t = 0; t < 4; t++) begin
        depth2[l][t] <= fixz(texel1[l][t]);
      end
      corner2[l] <= fu1[l] * fv1[l];
      fu2[l] <= fu1[l];
      fv2[l] <= fv1[l];
    end
  end

  // Stage 3: reference depth; stored depth less the tap step; weights
  control_t                        control3;
  logic [2:0]                      func3;
  logic [LANES-1:0][53:0]          ref3;
  logic [LANES-1:0][3:0][42:0]     limit3;
  logic [LANES-1:0][3:0][16:0]     weight3;
  owner_t [LANES-1:0]              owner3;

  always_ff @(posedge clk) begin
    control3 <= control2;
    func3 <= func2;
    owner3 <= owner2;
    for (int l = 0; l < LANES; l++) begin
      logic signed [65:0] sum;
      sum = '0;
      for (int k = 0; k < PIECES; k++) begin
        sum = sum + (66'($signed(pair2[l][k])) <<< (k * CHUNK));
      end
      ref3[l] <= sum[65:12];
      limit3[l][0] <= 43'({1'b0, depth2[l][0]});
      limit3[l][1] <= 43'({1'b0, depth2[l][1]}) - 43'(dzdu2);
      limit3[l][2] <= 43'({1'b0, depth2[l][2]}) - 43'(dzdv2);
      limit3[l][3] <= 43'({1'b0, depth2[l][3]}) - 43'(dzduv2);
      weight3[l][3] <= {1'b0, corner2[l]};
      weight3[l][1] <= {1'b0, fu2[l], 8'd0} - {1'b0, corner2[l]};
      weight3[l][2] <= {1'b0, fv2[l], 8'd0} - {1'b0, corner2[l]};
      weight3[l][0] <= 17'h10000 - {1'b0, fu2[l], 8'd0} - {1'b0, fv2[l], 8'd0} + {1'b0, corner2[l]};
    end
  end

  // Stage 4: compare, the difference being the reference less the limit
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
    pass_group.slot <= control3.slot;
    pass_group.probes <= control3.probes;
    pass_group.first <= control3.first;
    pass_group.last <= control3.last;
    pass_group.clip <= control3.clip;
    pass_group.fill_error <= control3.fill_error;
    pass_group.degenerate <= control3.degenerate;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 4; t++) begin
        pass_group.lane[l].pass[t] <= passes(func3, 56'($signed(ref3[l])) - 56'($signed(limit3[l][t])));
      end
      pass_group.lane[l].weight <= weight3[l];
      pass_group.lane[l].pixel <= owner3[l].pixel;
      pass_group.lane[l].live <= owner3[l].live;
    end
  end

  assign pass_valid = valid[4];

endmodule
