// Unknown-output faults for the four-state check
// expect axil_irq
// expect stash_valid
`timescale 1ns / 1ps

module xcheck_faults;

  // Drop the reset of two output registers, as if their reset were left out,
  // by making them unknown after the first bus traffic
  initial begin
    #100;
    force reset_xcheck_tb.dut.u_cfg.irq_register = 1'bx;
    force reset_xcheck_tb.dut.u_injector.u_output.stash_valid = 1'bx;
    #20;
    release reset_xcheck_tb.dut.u_cfg.irq_register;
    release reset_xcheck_tb.dut.u_injector.u_output.stash_valid;
  end

endmodule
