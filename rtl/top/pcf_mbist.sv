// MBIST controller: March C- on all 77 macros at once, under TAP control.
// One sequencer issues a read or write every cycle and a pipeline carries it to the
// partitions and to the top's collars, with stage counts chosen so that every
// macro's fail bit comes back in the same cycle. A copy of the address, delayed
// by that round trip, goes with the fail bits, so the first failing macro and
// address are exact.
module pcf_mbist
  import pcf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // From the TAP, on tck
  input  logic                      tap_mode,
  input  logic                      tap_start,

  // Collars
  output mbist_cmd_t [PARTS-1:0]    part_cmd,
  input  logic [PARTS-1:0][BANKS-1:0] part_fail,
  output mbist_cmd_t [12:0]         top_cmd,
  input  logic [12:0]               top_fail,

  // Status, held while done is high
  output logic                      done,
  output logic                      fail,
  output logic [6:0]                first_macro,
  output logic [7:0]                first_addr,
  output logic [MBIST_MACROS-1:0]   fail_vector
);

  // Round trip from the command register to the fail registers. The partition
  // answers 5 cycles after its port and a top collar 3 cycles after its own, so
  // the partition's command gets 2 stages and a top collar's gets 4.
  localparam int PART_STAGES = 2;
  localparam int TOP_STAGES = 4;
  localparam int RETURN = PART_STAGES + 5 + 1;

  // Mode and start from tck
  // trst_n clears the mode bit and the start toggle at once, and their
  // synchronizers may resolve a cycle apart. So a toggle counts as a start only
  // a cycle after it arrives, and only if the mode bit is still set then.
  logic mode_sync;
  logic start_sync;
  logic mode_q;
  logic start_q;
  logic start_seen;
  logic start_req;

  pcf_sync #(.WIDTH(2)) u_tap_sync (
    .clk (clk),
    .d   ({tap_mode, tap_start}),
    .q   ({mode_sync, start_sync})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= mode_sync;
    end
  end

  // No reset here, as in the synchronizer, so that a toggle from before a reset
  // is not taken as a start after it
  always_ff @(posedge clk) begin
    start_q <= start_sync;
    start_seen <= start_q;
  end

  assign start_req = (start_q != start_seen) && mode_sync;

  // March C- sequence
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  logic       running;
  logic       flushing;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [3:0] flush_count;
  logic       last_op;
  logic       op_read;
  logic       op_data;
  logic       descending;

  always_comb begin
    descending = (element == 3'd3) || (element == 3'd4);
    case (element)
      3'd0: begin
        op_read = 1'b0;
        op_data = 1'b0;
      end
      3'd1, 3'd3: begin
        op_read = !second;
        op_data = second;
      end
      3'd2, 3'd4: begin
        op_read = !second;
        op_data = !second;
      end
      default: begin
        op_read = 1'b1;
        op_data = 1'b0;
      end
    endcase
    last_op = (element == 3'd5) && (address == 8'd255);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mode_q) begin
      running <= 1'b0;
      flushing <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      flush_count <= 4'd0;
    end else if (running) begin
      if (last_op) begin
        running <= 1'b0;
        flushing <= 1'b1;
        flush_count <= 4'(RETURN);
      end else if (element == 3'd0 || element == 3'd5 || second) begin
        second <= 1'b0;
        if (address == (descending ? 8'd0 : 8'd255)) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end else begin
        second <= 1'b1;
      end
    end else if (flushing) begin
      flush_count <= flush_count - 4'd1;
      if (flush_count == 4'd0) begin
        flushing <= 1'b0;
        done <= 1'b1;
      end
    end else if (start_req) begin
      running <= 1'b1;
      done <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end
  end

  // Command register and broadcast pipeline
  // The mode bit travels with each command, and the last top stage is one
  // register per macro, because the mode selects every pin of every collar.
  mbist_cmd_t cmd;
  mbist_cmd_t [TOP_STAGES-2:0] stage;
  mbist_cmd_t [12:0] top_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd <= '0;
      stage <= '0;
      top_stage <= '0;
    end else begin
      cmd.mode <= mode_q;
      cmd.valid <= running;
      cmd.write <= running && !op_read;
      cmd.compare <= running && op_read;
      cmd.background <= op_data;
      cmd.addr <= address;
      stage[0] <= cmd;
      for (int s = 1; s < TOP_STAGES - 1; s++) begin
        stage[s] <= stage[s - 1];
      end
      top_stage <= {13{stage[TOP_STAGES - 2]}};
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_cmd[p] = stage[PART_STAGES - 1];
    end
  end

  assign top_cmd = top_stage;

  // Fail registers and the address that goes with them
  logic [MBIST_MACROS-1:0] fail_q;
  logic [RETURN-1:0][7:0]  addr_delay;

  always_ff @(posedge clk) begin
    fail_q <= {top_fail, part_fail};
    addr_delay[0] <= cmd.addr;
    for (int s = 1; s < RETURN; s++) begin
      addr_delay[s] <= addr_delay[s - 1];
    end
  end

  // Fail vector and first fail
  logic [6:0] lowest;

  always_comb begin
    lowest = 7'd0;
    for (int m = MBIST_MACROS - 1; m >= 0; m--) begin
      if (fail_q[m]) begin
        lowest = 7'(m);
      end
    end
  end

  logic collect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect <= 1'b0;
    end else begin
      collect <= running || flushing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (!running && !flushing && start_req && mode_q)) begin
      fail <= 1'b0;
      first_macro <= 7'd0;
      first_addr <= 8'd0;
      fail_vector <= '0;
    end else if (collect) begin
      fail_vector <= fail_vector | fail_q;
      if (!fail && (|fail_q)) begin
        fail <= 1'b1;
        first_macro <= lowest;
        first_addr <= addr_delay[RETURN - 1];
      end
    end
  end

endmodule
