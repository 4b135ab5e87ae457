// Order of the MBIST_CTRL bits through their synchronizer at trst_n, bound into the controller
module pcf_sync_order (
  input logic clk,
  input logic tap_mode,
  input logic tap_start,
  input logic running,
  input logic cmd_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCH_CYCLES = 16;

  int events = 0;

  initial
    pcf_fault_pkg::order_monitors++;

  function automatic void fail(string message);
    pcf_fault_pkg::order_errors++;
    $display("ERROR %0t sync order: %s", $time, message);
  endfunction

  // trst_n clears the mode bit and the start toggle at once. A first flop that goes
  // metastable may resolve a cycle late, so we hold one bit's first flop at its old value
  // for one more tex_clk cycle, and then no command may leave the controller.
  always begin
    logic [1:0] previous;
    logic [1:0] held;
    int late;
    wait (pcf_fault_pkg::order_armed);
    previous = {tap_mode, tap_start};
    @(tap_mode or tap_start);
    #0;
    late = pcf_fault_pkg::order_late_bit;
    if ({tap_mode, tap_start} !== 2'b00 || previous !== 2'b11)
      fail($sformatf("MBIST_CTRL bits went from %b to %b, want 11 to 00", previous, {tap_mode, tap_start}));

    @(posedge clk);
    #0.001;
    if (late >= 0) begin
      held = u_tap_sync.meta;
      held[late] = previous[late];
      force u_tap_sync.meta = held;
      $display("%0t sync order: first flop of the %s bit held at %b for one more cycle", $time,
               (late == 1) ? "mode" : "start", previous[late]);
      @(negedge clk);
      release u_tap_sync.meta;
    end

    for (int n = 0; n < WATCH_CYCLES; n++) begin
      if (running !== 1'b0 || cmd_valid !== 1'b0) begin
        fail($sformatf("MBIST running %b, command valid %b, %0d cycles after trst_n (late bit %0d)", running,
                       cmd_valid, n, late));
        break;
      end
      @(posedge clk);
      #0.001;
    end
    events++;
    $display("%0t sync order: trst_n event %0d modelled, %s", $time, events,
             (late == 1) ? "mode bit late" : (late == 0) ? "start bit late" : "no bit late");
    pcf_fault_pkg::order_armed = 1'b0;
  end

endmodule

bind pcf_mbist pcf_sync_order u_sync_order (
  .clk       (clk),
  .tap_mode  (tap_mode),
  .tap_start (tap_start),
  .running   (running),
  .cmd_valid (cmd.valid)
);
