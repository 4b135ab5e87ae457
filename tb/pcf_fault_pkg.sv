// Fault injection, read by the macro models and the synchronizer-order monitor
package pcf_fault_pkg;

  bit flip_on = 1'b0;
  string flip_path = "";
  int flip_addr = 0;
  int flip_bit = 0;

  // MBIST_CTRL synchronizer: the bit whose first flop resolves a tex_clk cycle late at the
  // next trst_n (1 mode, 0 start, -1 neither), and the monitor's own count
  bit order_armed = 1'b0;
  int order_late_bit = -1;
  int order_monitors = 0;
  int order_errors = 0;

endpackage
