// Fault hooks that the bench sets and the SRAM models read
package sf_fault_pkg;

  // A rising inject_enable flips one stored bit in the macro that sits at
  // dut.u_bank<inject_bank> with way index inject_way.
  bit inject_enable = 1'b0;
  int inject_bank = 0;
  int inject_way = 0;
  int inject_set = 0;
  int inject_bit = 0;

endpackage
