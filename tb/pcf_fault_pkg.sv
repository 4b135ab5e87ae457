// Macro fault injection, read by the macro models
package pcf_fault_pkg;

  bit flip_on = 1'b0;
  string flip_path = "";
  int flip_addr = 0;
  int flip_bit = 0;

endpackage
