// Memory fault injection
package hbu_fault_pkg;

  // stuck bit in the read data of one macro type, set by the bench
  string stuck_macro = "";
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

endpackage
