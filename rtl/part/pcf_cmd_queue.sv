// Command queue: keeps the partition's quads and tile loads in order. The head register feeds
// setup directly, so a command accepted on an empty queue is offered one cycle later. A tile
// load at the head waits until every earlier quad has read the banks, requests its window on
// win_ and then opens the banks to fill_ sectors; the quads behind it wait for fill_last.
module pcf_cmd_queue
  import pcf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [CMD_W-1:0]  cmd_data,

  output logic              quad_valid,
  input  logic              quad_ready,
  output cmd_t              quad,
  output logic              quad_tile_error,

  input  logic              quad_read_done,
  input  logic              result_taken,

  output logic              win_valid,
  input  logic              win_ready,
  output logic [TILE_W-1:0] win_tile,

  input  logic              fill_valid,
  input  logic              fill_error,
  input  logic              fill_last,
  output logic              fill_open
);

  // Queue behind the head register. Two of its entries take the commands that the top sends before
  // it sees cmd_ready fall, and the rest hold a run of 4-probe quads to one tile while setup is full.
  localparam int FIFO_DEPTH = 6;
  // Quads between setup and the output queue, which has room for as many results
  localparam int MAX_QUADS = 16;
  localparam int COUNT_W = $clog2(FIFO_DEPTH) + 1;
  localparam int INDEX_W = $clog2(FIFO_DEPTH);
  localparam int QUADS_W = $clog2(MAX_QUADS) + 1;

  cmd_t                          fifo [FIFO_DEPTH];
  logic [INDEX_W-1:0]            write_index;
  logic [INDEX_W-1:0]            read_index;
  logic [COUNT_W-1:0]            fifo_count;
  logic                          head_valid;
  cmd_t                          head;

  logic                          accept;
  logic                          pop;
  logic                          head_free;
  logic                          fifo_empty;
  logic                          fifo_push;
  logic                          fifo_pop;
  logic [COUNT_W-1:0]            fifo_count_next;
  logic                          head_valid_next;

  // Tile load state
  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_REQUEST,
    LOAD_FILL
  } load_state_e;

  load_state_e                   load_state;
  logic                          load_start;
  logic                          issue;
  logic [QUADS_W-1:0]            unread_count;
  logic [QUADS_W-1:0]            quad_count;

  // The top sends a command only while cmd_ready, as it saw it a cycle late, showed room for
  // three, so every command is taken.
  assign accept = cmd_valid;
  assign fifo_empty = fifo_count == '0;
  assign head_free = !head_valid || pop;
  assign fifo_pop = head_free && !fifo_empty;
  assign fifo_push = accept && !(head_free && fifo_empty);
  assign fifo_count_next = fifo_count + COUNT_W'(fifo_push) - COUNT_W'(fifo_pop);
  assign head_valid_next = head_free ? (!fifo_empty || accept) : 1'b1;

  // Free entries after this edge, the head register's included
  logic [2:0] free_next;

  assign free_next = 3'(!head_valid_next) + 3'(FIFO_DEPTH) - 3'(fifo_count_next);

  // Issue to setup and tile-load start
  assign quad = head;
  assign quad_valid = head_valid && !head.load && load_state == LOAD_IDLE
                      && quad_count < QUADS_W'(MAX_QUADS);
  assign issue = quad_valid && quad_ready;
  assign load_start = head_valid && head.load && load_state == LOAD_IDLE && unread_count == '0;
  assign pop = issue || load_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      fifo_count <= '0;
      write_index <= '0;
      read_index <= '0;
      cmd_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      fifo_count <= fifo_count_next;
      if (fifo_push) begin
        write_index <= (write_index == INDEX_W'(FIFO_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (fifo_pop) begin
        read_index <= (read_index == INDEX_W'(FIFO_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      cmd_ready <= free_next >= 3'd3;
    end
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

  // A command never arrives without room
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(accept && !head_free && fifo_count == COUNT_W'(FIFO_DEPTH)));
    end
  end
`endif

  // The pins are written into the free entry and the head every cycle that they can take a
  // command, so that cmd_valid only steers the pointers and not 600 enables.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= fifo_empty ? cmd_t'(cmd_data) : fifo[read_index];
    end
    if (fifo_count < COUNT_W'(FIFO_DEPTH)) begin
      fifo[write_index] <= cmd_t'(cmd_data);
    end
  end

  // Quads issued and not yet read from the banks, and not yet taken from the output queue.
  // result_taken carries the late cov_ready, so it only selects between two finished counts.
  logic [QUADS_W-1:0] quad_count_issued;

  assign quad_count_issued = quad_count + QUADS_W'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_count <= '0;
      quad_count <= '0;
    end else begin
      unread_count <= unread_count + QUADS_W'(issue) - QUADS_W'(quad_read_done);
      quad_count <= result_taken ? quad_count_issued - 1'b1 : quad_count_issued;
    end
  end

  // Tile load
  logic tile_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      win_valid <= 1'b0;
      tile_error <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_state <= LOAD_REQUEST;
            win_valid <= 1'b1;
            tile_error <= 1'b0;
          end
        end
        LOAD_REQUEST: begin
          if (win_ready) begin
            load_state <= LOAD_FILL;
            win_valid <= 1'b0;
          end
        end
        default: begin
          if (fill_valid && fill_error) begin
            tile_error <= 1'b1;
          end
          if (fill_valid && fill_last) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      win_tile <= head.tile;
    end
  end

  assign fill_open = load_state == LOAD_FILL;
  assign quad_tile_error = tile_error;

endmodule
