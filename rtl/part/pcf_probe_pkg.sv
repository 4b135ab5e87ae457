// Probe pipeline types and tables shared by setup, stepper, compare and reduction
package pcf_probe_pkg;

  import pcf_pkg::*;

  // Per-lane part of the group metadata
  typedef struct packed {
    logic signed [34:0] zref;
    logic signed [24:0] dv;
    logic signed [24:0] du;
    logic [7:0]         fv;
    logic [7:0]         fu;
    logic [1:0]         pixel;
    logic               live;
  } lane_meta_t;

  // Group metadata, carried unchanged from the stepper to the compare array
  typedef struct packed {
    lane_meta_t [LANES-1:0] lane;
    logic signed [39:0]     dzdv;
    logic signed [39:0]     dzdu;
    logic [2:0]             func;
    logic [5:0]             slot;
    logic [4:0]             probes;
    logic                   first;
    logic                   last;
    logic                   clip;
    logic                   fill_error;
    logic                   degenerate;
  } meta_t;

  // Quad as the setup hands it to the stepper, pixels ordered A0, A1, B0, B1
  typedef struct packed {
    logic signed [25:0]      qu_even;
    logic signed [25:0]      qv_even;
    logic signed [25:0]      qu_odd;
    logic signed [25:0]      qv_odd;
    logic [23:0]             u;
    logic [23:0]             v;
    logic signed [34:0]      zref;
    logic [1:0]              pixel;
    logic                    live;
  } probe_pixel_t;

  typedef struct packed {
    probe_pixel_t [3:0]  pix;
    logic signed [27:0]  step_u;
    logic signed [27:0]  step_v;
    logic [11:0]         x_lo;
    logic [11:0]         x_hi;
    logic [11:0]         y_lo;
    logic [11:0]         y_hi;
    logic                clip_x_lo;
    logic                clip_x_hi;
    logic                clip_y_lo;
    logic                clip_y_hi;
    logic signed [39:0]  dzdv;
    logic signed [39:0]  dzdu;
    logic [2:0]          func;
    logic [5:0]          slot;
    logic [4:0]          probes;
    logic                fill_error;
    logic                degenerate;
  } probe_quad_t;

  // Compare array result per lane and group, read by the reduction
  typedef struct packed {
    logic [3:0][16:0] weight;
    logic [3:0]       pass;
    logic [1:0]       pixel;
    logic             live;
  } pass_lane_t;

  typedef struct packed {
    pass_lane_t [LANES-1:0] lane;
    logic [5:0]             slot;
    logic [4:0]             probes;
    logic                   first;
    logic                   last;
    logic                   clip;
    logic                   fill_error;
    logic                   degenerate;
  } pass_group_t;

  // Reciprocal table, floor(2^19 / (2t + 1)) for t = 256 to 511
  function automatic logic [255:0][9:0] recip_table();
    logic [255:0][9:0] table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[i] = 10'((1 << 19) / (2 * (256 + i) + 1));
    end
    return table_value;
  endfunction

  localparam logic [255:0][9:0] RECIP = recip_table();

  // Half-step factor H[N] = floor(2^16 / (2N) + 1/2), indexed by N; entries past 16 are never used
  function automatic logic [31:0][15:0] half_step_table();
    logic [31:0][15:0] table_value;
    table_value = '0;
    for (int n = 1; n <= 16; n++) begin
      table_value[n] = 16'((65536 + n) / (2 * n));
    end
    return table_value;
  endfunction

  localparam logic [31:0][15:0] HALF_STEP = half_step_table();

  // H[N] in eight radix-4 digits from -2 to 2, each as {negative, two, one}, so that setup can
  // register the digits instead of recoding H in front of its multiplier. H[1] = 2^15 needs the
  // digit +2 at the top, which plain recoding of 16 bits would push into a ninth digit.
  function automatic logic [31:0][7:0][2:0] half_digit_table();
    logic [31:0][7:0][2:0] table_value;
    logic [17:0]           bits;
    int                    digit;
    table_value = '0;
    for (int n = 1; n <= 16; n++) begin
      bits = {2'b00, HALF_STEP[n]};
      for (int j = 0; j < 8; j++) begin
        digit = -2 * int'(bits[2 * j + 1]) + int'(bits[2 * j]) + ((j == 0) ? 0 : int'(bits[2 * j - 1]));
        if (HALF_STEP[n] == 16'h8000) begin
          digit = (j == 7) ? 2 : 0;
        end
        table_value[n][j] = {digit < 0, digit == 2 || digit == -2, digit == 1 || digit == -1};
      end
    end
    return table_value;
  endfunction

  localparam logic [31:0][7:0][2:0] HALF_DIGITS = half_digit_table();

  // Normalization factor K[N] = floor(2^24 * 65535 / (65536 N) + 1/2), indexed by N; entries past 16 are never used
  function automatic logic [31:0][23:0] norm_table();
    logic [31:0][23:0] table_value;
    table_value = '0;
    for (int n = 1; n <= 16; n++) begin
      table_value[n] = 24'((33553920 + n) / (2 * n));
    end
    return table_value;
  endfunction

  localparam logic [31:0][23:0] NORM = norm_table();

  // D32F to U1.32
  function automatic logic [32:0] fixz(logic [31:0] f);
    logic [7:0]  exponent;
    logic [32:0] mantissa;
    exponent = f[30:23];
    mantissa = {1'b1, f[22:0], 9'd0};
    if (f[31] || exponent == 8'd0) begin
      return 33'd0;
    end
    if (exponent[7]) begin
      return '1;
    end
    return mantissa >> (8'd127 - exponent);
  endfunction

endpackage
