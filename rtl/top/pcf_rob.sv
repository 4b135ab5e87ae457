// Reorder buffer: 64 slots allocated in request order, results leave in that order.
// Coverage goes into the two-port register file, tag and status into flops. The
// head leaves straight from the queue pick when that holds its result, and is
// otherwise read as soon as its result is written; a result written in this cycle
// or the two before is taken from the write register or a bypass register instead
// of the macro. A buffer behind the res_ pin register absorbs the read pipeline
// when res_ready falls.
module pcf_rob
  import pcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  // Allocation
  input  logic                     alloc,
  input  logic [7:0]               alloc_tag,
  output logic [5:0]               alloc_slot,
  output logic                     full,

  // Result queue heads
  input  logic [PARTS-1:0]         queue_valid,
  input  logic [PARTS-1:0][5:0]    queue_slot,
  input  logic [PARTS-1:0][63:0]   queue_data,
  input  logic [PARTS-1:0][2:0]    queue_status,
  output logic [PARTS-1:0]         queue_pop,

  // Result port
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [RES_W-1:0]         res_data,

  // Counters and self-test
  output logic                     result_sent,
  input  mbist_cmd_t               mbist_cmd,
  output logic                     mbist_fail
);

  localparam int OUT_DEPTH = 4;

  // Pointers
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic [5:0] tag_ptr;

  assign alloc_slot = write_ptr[5:0];

  // Write port, round-robin over the queues, through a register stage
  // rr_pop is a copy of rr_next for the pop bits, so the wide data mux below
  // and the queues' pointers have separate drivers.
  logic [1:0]  rr_next;
  logic [1:0]  rr_pop;
  logic        pick_valid;
  logic [1:0]  pick;
  logic        pop_valid;
  logic [1:0]  pop_pick;
  logic        wr_valid;
  logic [5:0]  wr_slot;
  logic [63:0] wr_data;
  logic [2:0]  wr_status;

  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    pop_valid = 1'b0;
    pop_pick = 2'd0;
    for (int k = PARTS - 1; k >= 0; k--) begin
      if (queue_valid[2'(k) + rr_next]) begin
        pick_valid = 1'b1;
        pick = 2'(k) + rr_next;
      end
      if (queue_valid[2'(k) + rr_pop]) begin
        pop_valid = 1'b1;
        pop_pick = 2'(k) + rr_pop;
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      queue_pop[p] = pop_valid && (pop_pick == 2'(p));
    end
  end

  // A result picked for the head slot leaves from the pick and is not written
  logic [PARTS-1:0] head_match;
  logic             pick_hit;
  logic             issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_next <= 2'd0;
      rr_pop <= 2'd0;
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= pick_valid && !(pick_hit && issue);
      if (pick_valid) begin
        rr_next <= pick + 2'd1;
        rr_pop <= pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_slot <= queue_slot[pick];
    wr_data <= queue_data[pick];
    wr_status <= queue_status[pick];
  end

  // Slot state
  logic [63:0]      done;
  logic [63:0][7:0] tags;
  logic [63:0][2:0] status;

  // The tag is written into the free slot at write_ptr in every cycle that one
  // is free, which keeps the dispatch decision off the tag enables. The write
  // lands a cycle late from tag_hold, one copy per 16 slots, and a slot is
  // never read that soon after its allocation.
  logic [3:0][7:0] tag_hold;
  logic [5:0]      hold_slot;
  logic            hold_valid;

  always_ff @(posedge clk) begin
    tag_hold <= {4{alloc_tag}};
    hold_slot <= tag_ptr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= !full;
    end
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_tag
    logic tag_clk;
    logic [7:0] tag_q;

    pcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_valid && hold_slot == 6'(slot)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= tag_hold[slot / 16];
    end

    assign tags[slot] = tag_q;
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      status[wr_slot] <= wr_status;
    end
  end

  // Bypass registers, last two writes
  logic        bypass_a_valid;
  logic [5:0]  bypass_a_slot;
  logic [63:0] bypass_a_data;
  logic        bypass_b_valid;
  logic [5:0]  bypass_b_slot;
  logic [63:0] bypass_b_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_a_valid <= 1'b0;
      bypass_b_valid <= 1'b0;
    end else begin
      bypass_a_valid <= wr_valid;
      bypass_b_valid <= bypass_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    bypass_a_slot <= wr_slot;
    bypass_a_data <= wr_data;
    bypass_b_slot <= bypass_a_slot;
    bypass_b_data <= bypass_a_data;
  end

  // Head read
  logic [5:0]  head;
  logic [5:0]  head_copy;
  logic [2:0][5:0] status_copy;
  logic        head_ready;
  logic        write_hit;
  logic        s1_valid;
  logic        s1_bypass;
  logic [63:0] s1_data;
  logic [7:0]  s1_tag;
  logic [2:0]  s1_status;
  logic        s2_valid;
  logic [3:0]  s2_bypass;
  logic [63:0] s2_data;
  logic [7:0]  s2_tag;
  logic [2:0]  s2_status;
  logic [63:0] rf_rdata;
  logic [2:0]  out_count;
  logic        s1_lead;
  logic        in_valid;

  always_comb begin
    head = read_ptr[5:0];
    write_hit = wr_valid && (wr_slot == head);
    for (int p = 0; p < PARTS; p++) begin
      head_match[p] = queue_slot[p] == head;
    end
    pick_hit = pick_valid && head_match[pick];
    head_ready = (read_ptr != write_ptr) && (done[head] || write_hit || pick_hit);
    issue = head_ready && (out_count + 3'(s1_valid) + 3'(s2_valid) < 3'(OUT_DEPTH));
  end

  // The head slot, read out in this cycle, may be allocated again at once: its
  // tag lands a cycle later and its result many cycles later.
  assign full = ((write_ptr - read_ptr) == 7'd64) && !issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      head_copy <= 6'd0;
      status_copy <= '0;
      tag_ptr <= 6'd0;
      done <= '0;
    end else begin
      if (alloc) begin
        write_ptr <= write_ptr + 7'd1;
        tag_ptr <= tag_ptr + 6'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 7'd1;
        head_copy <= head_copy + 6'd1;
        for (int b = 0; b < 3; b++) begin
          status_copy[b] <= status_copy[b] + 6'd1;
        end
      end
      for (int s = 0; s < 64; s++) begin
        if (issue && head == 6'(s)) begin
          done[s] <= 1'b0;
        end else if (wr_valid && wr_slot == 6'(s)) begin
          done[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid && !s1_lead;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag <= tags[head_copy];
    if (pick_hit) begin
      s1_bypass <= 1'b1;
      s1_data <= queue_data[pick];
      s1_status <= queue_status[pick];
    end else if (write_hit) begin
      s1_bypass <= 1'b1;
      s1_data <= wr_data;
      s1_status <= wr_status;
    end else begin
      s1_bypass <= (bypass_a_valid && bypass_a_slot == head) || (bypass_b_valid && bypass_b_slot == head);
      s1_data <= (bypass_a_valid && bypass_a_slot == head) ? bypass_a_data : bypass_b_data;
      for (int b = 0; b < 3; b++) begin
        s1_status[b] <= status[status_copy[b]][b];
      end
    end
    // One copy per 16-bit lane of the coverage select
    s2_bypass <= {4{s1_bypass}};
    s2_data <= s1_data;
    s2_tag <= s1_tag;
    s2_status <= s1_status;
  end

  // Output queue: the res_ pin register and a buffer behind it
  // res_ready, which arrives late, reaches only the pin register's clock gate
  // and the pointers. Every result from s2 is written into the free buffer
  // entry, and counts there only if the pin register did not take it.
  result_t       out_q;
  logic          out_q_valid;
  result_t [3:0] buffer;
  logic [1:0]    buffer_write;
  logic [1:0]    buffer_read;
  logic [2:0]    buffer_count;
  result_t       incoming;
  logic          out_load;
  logic          buffer_pop;
  logic          buffer_push;
  logic          out_clk;

  // A bypassed result with s2 empty leaves from s1, a cycle early. Only the
  // register-file read needs s2, and no older result can be behind it there.
  always_comb begin
    s1_lead = s1_valid && s1_bypass && !s2_valid;
    in_valid = s2_valid || s1_lead;
    if (s1_lead) begin
      incoming.status = s1_status;
      incoming.tag = s1_tag;
      incoming.cov = s1_data;
    end else begin
      incoming.status = s2_status;
      incoming.tag = s2_tag;
      for (int lane = 0; lane < 4; lane++) begin
        incoming.cov[lane] = s2_bypass[lane] ? s2_data[16 * lane +: 16] : rf_rdata[16 * lane +: 16];
      end
    end
    out_load = !out_q_valid || res_ready;
    buffer_pop = out_load && (buffer_count != 3'd0);
    buffer_push = in_valid && !(out_load && buffer_count == 3'd0);
    out_count = 3'(out_q_valid) + buffer_count;
  end

  for (genvar e = 0; e < 4; e++) begin : g_buffer
    logic buffer_clk;

    pcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && buffer_write == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    result_t result_q;

    always_ff @(posedge buffer_clk) begin
      result_q <= incoming;
    end

    assign buffer[e] = result_q;
  end

  pcf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= (buffer_count != 3'd0) ? buffer[buffer_read] : incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_q_valid <= 1'b0;
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (out_load) begin
        out_q_valid <= (buffer_count != 3'd0) || in_valid;
      end
      buffer_write <= buffer_write + 2'(buffer_push);
      buffer_read <= buffer_read + 2'(buffer_pop);
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // res_valid is gated with the reset register and the port copy of
  // the synchronised reset, so no result leaves once the reset begins.
  assign res_valid = out_q_valid && port_rst_n;
  assign res_data = out_q;
  assign result_sent = res_valid && res_ready;

  // Coverage register file
  pcf_regfile_64x64 u_rob_rf (
    .clk        (clk),
    .wen        (wr_valid),
    .waddr      (wr_slot),
    .wdata      (wr_data),
    .ren        (issue),
    .raddr      (head),
    .rdata      (rf_rdata),
    .mbist_cmd  (mbist_cmd),
    .mbist_fail (mbist_fail)
  );

  // Slots are written once, between allocation and read
  logic [6:0] wr_age;

  always_comb begin
    wr_age = {1'b0, wr_slot} - {1'b0, read_ptr[5:0]};
  end

`ifndef SYNTHESIS
  // Checked once a reset has been seen, since every register may hold
  // anything before the first edge that samples the reset
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(alloc && full));
      assert (!(wr_valid && done[wr_slot]));
      assert (!(wr_valid && (7'(wr_age[5:0]) >= (write_ptr - read_ptr))));
      assert (!(buffer_push && buffer_count == 3'd4));
      // A tag lands a cycle after its allocation, so its slot is not issued then
      assert (!(issue && hold_valid && hold_slot == head));
    end
  end
`endif

endmodule
