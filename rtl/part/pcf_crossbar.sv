// Bank crossbar: sends a group's taps to the sixteen depth banks and brings the words back.
// A group sits in the conflict stage until each bank has served every distinct word that its
// taps ask for, one word per bank and cycle with the lowest-numbered pending tap first, and
// grp_ready falls while it waits. Each tap's word is caught as its read returns, and the group
// leaves on rd_ when its last read is back. The slopes leave in a copy for each lane past the
// first as well, because each bit of them feeds sixteen products in the compare array.
module pcf_crossbar
  import pcf_pkg::*;
  import pcf_probe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         grp_valid,
  output logic                         grp_ready,
  input  logic [LANES-1:0]             grp_live,
  input  logic [LANES-1:0][3:0][5:0]   grp_x,
  input  logic [LANES-1:0][3:0][5:0]   grp_y,
  input  logic                         grp_last,
  input  meta_t                        grp_meta,

  output logic [BANKS-1:0]             bank_ce,
  output logic [BANKS-1:0][7:0]        bank_addr,
  input  logic [BANKS-1:0][31:0]       bank_rdata,

  output logic                         rd_valid,
  output logic [LANES-1:0]             rd_live,
  output logic [LANES-1:0][3:0][31:0]  rd_texel,
  output meta_t                        rd_meta,
  output logic [LANES-1:1][39:0]       rd_dzdu,
  output logic [LANES-1:1][39:0]       rd_dzdv,

  output logic                         quad_read_done,
  output logic                         replay
);

  // Tap i is tap i % 4 of lane i / 4
  localparam int TAPS = 4 * LANES;

  typedef struct packed {
    logic [LANES-1:0]           live;
    logic [LANES-1:0][3:0][5:0] x;
    logic [LANES-1:0][3:0][5:0] y;
    logic                       last;
    meta_t                      meta;
  } group_t;

  // Input register and skid
  // grp_ready is a register, so one more group can arrive in the cycle after the conflict
  // stage stalls. The skid holds it, and grp_ready stays low while the skid is full.
  group_t incoming;
  group_t input_group;
  group_t skid_group;
  logic   input_valid;
  logic   skid_valid;
  logic   skid_valid_next;
  logic   accept;
  logic   input_free;
  logic   conflict_advance;

  assign incoming = '{live: grp_live, x: grp_x, y: grp_y, last: grp_last, meta: grp_meta};
  assign accept = grp_valid && grp_ready;
  assign input_free = !input_valid || conflict_advance;
  assign skid_valid_next = !input_free && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      grp_ready <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      grp_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (input_free) begin
      input_group <= skid_valid ? skid_group : incoming;
    end
    if (!skid_valid) begin
      skid_group <= incoming;
    end
  end

  // Tap banks and words, and which taps meet in a bank
  logic [TAPS-1:0]           tap_live;
  logic [TAPS-1:0][3:0]      tap_bank;
  logic [TAPS-1:0][7:0]      tap_word;
  logic [TAPS-1:0][TAPS-1:0] tap_same_bank;
  logic [TAPS-1:0][TAPS-1:0] tap_same_word;
  logic                      tap_clash;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      logic [5:0] x;
      logic [5:0] y;
      x = input_group.x[i / 4][i % 4];
      y = input_group.y[i / 4][i % 4];
      tap_live[i] = input_group.live[i / 4];
      tap_bank[i] = {y[1:0], x[1:0]};
      tap_word[i] = {y[5:2], x[5:2]};
    end
    tap_same_bank = '0;
    tap_same_word = '0;
    tap_clash = 1'b0;
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j < i; j++) begin
        tap_same_bank[i][j] = tap_bank[i] == tap_bank[j];
        tap_same_word[i][j] = tap_word[i] == tap_word[j];
        if (tap_live[i] && tap_live[j] && tap_same_bank[i][j] && !tap_same_word[i][j]) begin
          tap_clash = 1'b1;
        end
      end
    end
  end

  // Conflict stage
  logic                      conflict_valid;
  logic [TAPS-1:0]           pending;
  logic [TAPS-1:0][3:0]      held_bank;
  logic [TAPS-1:0][7:0]      held_word;
  logic [TAPS-1:0][TAPS-1:0] same_bank;
  logic [TAPS-1:0][TAPS-1:0] same_word;
  logic [LANES-1:0]          held_live;
  logic                      held_last;
  meta_t                     held_meta;

  logic [TAPS-1:0]           first;
  logic [TAPS-1:0]           served;
  logic [TAPS-1:0]           remaining;
  logic                      remaining_clash;
  logic                      clash;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      first[j] = pending[j];
      for (int k = 0; k < j; k++) begin
        if (pending[k] && same_bank[j][k]) begin
          first[j] = 1'b0;
        end
      end
    end

    for (int i = 0; i < TAPS; i++) begin
      served[i] = first[i];
      for (int j = 0; j < i; j++) begin
        if (pending[i] && first[j] && same_bank[i][j] && same_word[i][j]) begin
          served[i] = 1'b1;
        end
      end
    end

    remaining = pending & ~served;
    remaining_clash = 1'b0;
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j < i; j++) begin
        if (remaining[i] && remaining[j] && same_bank[i][j] && !same_word[i][j]) begin
          remaining_clash = 1'b1;
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = 1'b0;
      bank_addr[b] = '0;
      for (int j = 0; j < TAPS; j++) begin
        if (first[j] && held_bank[j] == 4'(b)) begin
          bank_ce[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | held_word[j];
        end
      end
    end
  end

  // Whether the group will need another cycle is found a cycle ahead, so that the stage
  // enables, which load some 2000 flip-flops, start at a register.
  assign conflict_advance = !clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_valid <= 1'b0;
      pending <= '0;
      clash <= 1'b0;
      replay <= 1'b0;
    end else begin
      if (conflict_advance) begin
        conflict_valid <= input_valid;
        pending <= input_valid ? tap_live : '0;
        clash <= input_valid && tap_clash;
      end else begin
        pending <= remaining;
        clash <= remaining_clash;
      end
      replay <= clash;
    end
  end

  always_ff @(posedge clk) begin
    if (conflict_advance) begin
      held_bank <= tap_bank;
      held_word <= tap_word;
      same_bank <= tap_same_bank;
      same_word <= tap_same_word;
      held_live <= input_group.live;
      held_last <= input_group.last;
      held_meta <= input_group.meta;
    end
  end

  // Read pipeline: bank input registers, macro read, read register
  typedef struct packed {
    logic [TAPS-1:0]      served;
    logic [TAPS-1:0][3:0] bank;
    logic [LANES-1:0]     live;
    logic                 last;
    meta_t                meta;
  } issue_t;

  logic [3:1] issue_valid;
  logic [3:1] issue_end;
  issue_t     issue [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_end <= '0;
    end else begin
      issue_valid <= {issue_valid[2:1], conflict_valid};
      issue_end <= {issue_end[2:1], conflict_valid && !clash};
    end
  end

  always_ff @(posedge clk) begin
    issue[1] <= '{served: served, bank: held_bank, live: held_live, last: held_last, meta: held_meta};
    issue[2] <= issue[1];
    issue[3] <= issue[2];
  end

  // Every read of the quad's last group has been taken by the macros
  assign quad_read_done = issue_valid[2] && issue_end[2] && issue[2].last;

  // Read-data crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue_valid[3] && issue_end[3];
    end
  end

  always_ff @(posedge clk) begin
    rd_live <= issue[3].live;
    rd_meta <= issue[3].meta;
    for (int l = 1; l < LANES; l++) begin
      rd_dzdu[l] <= issue[3].meta.dzdu;
      rd_dzdv[l] <= issue[3].meta.dzdv;
    end
    for (int i = 0; i < TAPS; i++) begin
      if (issue[3].served[i]) begin
        rd_texel[i / 4][i % 4] <= bank_rdata[issue[3].bank[i]];
      end
    end
  end

endmodule
