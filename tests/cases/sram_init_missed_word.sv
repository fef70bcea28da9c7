// SRAM check fault: one filter word left uncleared

// expect sram_init
// Put all ones back into word 42 of way 1, bank 1, in the cycle after the
// sweep writes it, as a sweep that skipped that word would leave it. Bound
// into the bench, and written for the instance names of the netlist.
module sram_init_missed_word;

  initial begin
    wait (loggia_mdi_tb.core_rst_n === 1'b0 && $time > 0);
    @(posedge loggia_mdi_tb.dut.\u_filter.u_way1_bank1.u_macro .clk
      iff (loggia_mdi_tb.dut.\u_filter.u_way1_bank1.u_macro .we_in === 1'b1
           && loggia_mdi_tb.dut.\u_filter.u_way1_bank1.u_macro .addr_in === 8'd43));
    loggia_mdi_tb.dut.\u_filter.u_way1_bank1.u_macro .mem[42] = {64{1'b1}};
    $display("case: word 42 of way 1, bank 1 set to all ones at %0t", $time);
  end

endmodule

bind loggia_mdi_tb sram_init_missed_word u_missed_word ();
