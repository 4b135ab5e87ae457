// L2 slice model: line reads with out-of-order returns, latency and error injection
module pcf_l2_model (
  input  logic                            tex_clk,
  input  logic                            l2_req_valid,
  output logic                            l2_req_ready,
  input  logic [pcf_pkg::LINE_ADDR_W-1:0] l2_req_addr,
  input  logic [3:0]                      l2_req_id,
  output logic                            l2_rsp_valid,
  input  logic                            l2_rsp_ready,
  output logic [3:0]                      l2_rsp_id,
  output logic [pcf_pkg::FILL_W-1:0]      l2_rsp_data,
  output logic                            l2_rsp_error,
  output logic                            l2_rsp_last
);

  import pcf_pkg::*;

  // Settings, written by the bench
  int unsigned seed = 1;
  int          latency_min = 8;
  int          latency_max = 40;
  int          req_stall_pct = 0;
  int          beat_gap_pct = 0;
  bit          hold = 1'b0;
  logic [LINE_ADDR_W-1:0] error_line = '0;
  int          error_count = 0;
  bit          checking = 1'b0;

  // One line answered late, for the cases that time a single return
  bit          slow_on = 1'b0;
  logic [LINE_ADDR_W-1:0] slow_line = '0;
  int          slow_latency = 0;

  // Bookkeeping, read by the bench
  int          busy_lines = 0;
  int          requests = 0;
  int          errors_sent = 0;
  int          errors_returned = 0;
  int          errors = 0;

  typedef struct {
    bit                     busy;
    logic [LINE_ADDR_W-1:0] addr;
    int unsigned            seed;
    int                     due;
    int                     age;
    bit                     error;
  } entry_t;

  localparam int URGENT_AGE = L2_MAX_LATENCY / 2;

  entry_t table_entry[L2_IDS];
  int     current;
  int     beat;

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_id = '0;
    l2_rsp_data = '0;
    l2_rsp_error = 1'b0;
    l2_rsp_last = 1'b0;
    current = -1;
    beat = 0;
    foreach (table_entry[i])
      table_entry[i].busy = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t l2: %s", $time, message);
  endfunction

  // Return every outstanding line between low and high ready cycles after its request
  function automatic void release_late(int low, int high);
    foreach (table_entry[i])
      if (table_entry[i].busy)
        table_entry[i].due = $urandom_range(high, low);
    hold = 1'b0;
  endfunction

  // Beat payload for the current line
  function automatic void drive_beat();
    logic [FILL_W-1:0] data;
    data = pcf_ref::sector_data(table_entry[current].addr, beat, table_entry[current].seed);
    l2_rsp_id <= 4'(current);
    l2_rsp_last <= (beat == 3);
    if (table_entry[current].error && beat == 2) begin
      l2_rsp_error <= 1'b1;
      l2_rsp_data <= ~data;
    end else begin
      l2_rsp_error <= 1'b0;
      l2_rsp_data <= data;
    end
    l2_rsp_valid <= 1'b1;
  endfunction

  always @(posedge tex_clk) begin
    int eligible[$];
    bit free;

    // The latency limit counts only cycles with l2_rsp_ready high
    if (l2_rsp_ready)
      foreach (table_entry[i])
        if (table_entry[i].busy) begin
          table_entry[i].age++;
          if (checking && table_entry[i].age > L2_MAX_LATENCY)
            fail($sformatf("line id %0d not returned within %0d cycles", i, L2_MAX_LATENCY));
        end

    // Return beats, one line at a time, lines in random order
    free = !l2_rsp_valid;
    if (l2_rsp_valid && l2_rsp_ready) begin
      free = 1'b1;
      if (l2_rsp_error)
        errors_returned++;
      if (beat == 3) begin
        table_entry[current].busy = 1'b0;
        current = -1;
        beat = 0;
      end else begin
        beat++;
      end
    end

    // Request handshake, after the last beat of a line has freed its identifier
    if (l2_req_valid && l2_req_ready) begin
      if (table_entry[l2_req_id].busy)
        fail($sformatf("request id %0d reused while outstanding", l2_req_id));
      table_entry[l2_req_id].busy = 1'b1;
      table_entry[l2_req_id].addr = l2_req_addr;
      table_entry[l2_req_id].seed = seed;
      table_entry[l2_req_id].due = $urandom_range(latency_max, latency_min);
      if (slow_on && l2_req_addr == slow_line)
        table_entry[l2_req_id].due = slow_latency;
      table_entry[l2_req_id].age = 0;
      table_entry[l2_req_id].error = 1'b0;
      if (error_count > 0 && l2_req_addr == error_line) begin
        table_entry[l2_req_id].error = 1'b1;
        error_count--;
        errors_sent++;
      end
      requests++;
    end
    l2_req_ready <= ($urandom_range(99, 0) >= req_stall_pct);

    // Next beat
    if (free) begin
      l2_rsp_valid <= 1'b0;
      if (current < 0 && !hold) begin
        int oldest;
        eligible.delete();
        oldest = -1;
        foreach (table_entry[i])
          if (table_entry[i].busy && table_entry[i].age >= table_entry[i].due) begin
            eligible.push_back(i);
            if (oldest < 0 || table_entry[i].age > table_entry[oldest].age)
              oldest = i;
          end
        if (eligible.size() > 0)
          current = eligible[$urandom_range(eligible.size() - 1, 0)];

        // A line past URGENT_AGE goes first, the oldest of them. Random order alone can keep
        // a line waiting behind the 15 others for more than L2_MAX_LATENCY while the cache
        // holds every identifier busy, and the L2 would then break its own latency limit.
        if (oldest >= 0 && table_entry[oldest].age >= URGENT_AGE)
          current = oldest;
      end
      if (current >= 0 && $urandom_range(99, 0) >= beat_gap_pct)
        drive_beat();
    end

    busy_lines = 0;
    foreach (table_entry[i])
      if (table_entry[i].busy)
        busy_lines++;
  end

endmodule
