Fifth whole sign-off run, the closing run
=========================================

signoff-5 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit 609c81d: the
RTL of e33c9b2, the scan inputs timed against ``mac_clk`` (81f7c6a) and the
ECO stage with the tap trim and the wider margin on the scan-input heads
(5b60d9d). The flow from synthesis to GDS took 5 minutes, the sign-off run
about 40 minutes, and the project's scripts followed. ``runs/signoff.csv``
was written by this run.

Verdict: SIGNOFF FAIL, 28 checks passed (lock, rebuilt, size, structure,
placement, design, equivalence, crossings, grid, LVS, parasitics, electrical,
corners, RTL match, coverage, bench, macros, gate simulation, DRC, power,
routing, mutants, IR, clocks, constrained, exceptions, sdc, goals). It failed
on one slack item::

  fail hold/shift/FF: -0.001175 ns, scan_in[9] to u_injector.u_output.output_low_data[21]$_DFF_P_/SI; 2 of 42435 endpoints miss, by 0.002155 ns in all

The ECO stage had left this head at +10.0 ps at FF by its own timing, with
three delay cells whose delay it measured on unrouted nets; its setup budget
then stopped it. Commit 4a1696d runs the ECO in two rounds, the second on the
first round's routed and extracted cells; on that flow the head reads +21.4 ps
by the flow's timing, and its real functional setup slack was 55.7 ps where
the first round's estimate had 21.6 ps. That layout has not been through a
sign-off run.

Project scripts on this layout: liberty-check and abstract-check passed
(worst arc difference 0.79 ps; top setup +103.6 ps at SS on the stash port,
hold +10.9 ps at FF on AXI4-Lite), area-report passed (56.97%, hold buffers
3.83%, SLVT 2.19%), scan-sim shifted all 16 chains at their stitched lengths,
xcheck found no unknown control output after reset. clock-report failed only
its offsets check at SS, on the ``cfg_clk`` row (+71.6 ps against plan 0);
the 11 SRAM taps were within 7.5 ps of plan.

Figures
-------

======================  ========  ========  ========
figure                  SS        TT        FF
======================  ========  ========  ========
func setup slack (ps)   +33.0     +154.4    +220.8
func hold slack (ps)    +21.5     +15.9     +4.9
shift setup slack (ps)  +5,553.8  +5,691.6  +5,763.1
shift hold slack (ps)   +16.2     +9.4      -1.2
======================  ========  ========  ========

Cells 64,509 synthesized and 78,421 placed, utilization 56.97%, IR drop 0.64%
(4.0 mV), power 68.1 mW.

Ten worst hold slacks at FF
---------------------------

From the sign-off reports of signoff-5, in ps (func mode, then shift mode;
shift lists only the five paths of its report)::

  u_lane3.u_parser.packet_stamp[9]$_DFF_P_              +4.9    -
  u_lane1.u_buffer.g_place[1].stamp_value[28]$_DFF_P_      +5.8    -
  u_lane1.u_buffer.g_place[1].stamp_value[30]$_DFF_P_      +6.0    -
  u_lane0.u_parser.packet_pass$_DFFE_PP_                +6.2    -
  u_lane1.u_buffer.g_place[1].stamp_value[18]$_DFF_P_      +6.2    -
  u_lane2.u_fifo.g_stamp[2].word[35]$_DFF_P_            +8.1    -
  u_lane2.u_fifo.g_stamp[3].word[6]$_DFF_P_             +8.4    -
  u_lane2.u_fifo.g_stamp[3].word[20]$_DFF_P_            +8.5    -
  u_lane2.u_fifo.g_entry[9].word[48]$_DFF_P_            +8.6    -
  u_lane2.u_fifo.g_stamp[2].word[25]$_DFF_P_            +8.6    -
  u_injector.u_output.output_low_data[21]$_DFF_P_      -            -1.2
  u_injector.u_output.skid_address[7]$_DFF_P_          -            -1.0
  u_stage.g_order[43].entry_word[8]$_DFF_P_            -            +1.5
  u_injector.u_rings.ring_base[6][25]$_SDFF_PP0_       -            +3.5
  u_lane3.u_parser.packet_stamp[9]$_DFF_P_             -            +4.9

The FIFO stamp words and the parser and buffer registers are the func
endpoints nearest zero; in shift the scan-input heads.

Worst setup path of each group
------------------------------

``make path-groups`` on the layout of commit 4a1696d (the two-round ECO; the
functional timing of the groups is the same design and schedule), SS::

  worst path of the design: 26.3 ps, scan_in[8] -> u_stage.g_order[43].entry_word[8]$_DFF_P_, launch clock - ps, capture clock - ps
  channel entry read to the compare-update: 98.9 ps, u_arbiter.u_table.u_macro -> u_arbiter.entry_late$_DFF_P_, launch clock 257.2 ps, capture clock 282.7 ps
  compare-update on the registered entry: 117.2 ps, u_arbiter.entry_shift[4]$_DFF_P_ -> u_arbiter.owed_any$_SDFF_PP0_, launch clock 334.4 ps, capture clock 267.8 ps
  filter way read through the bank mux to the hit register: 196.7 ps, u_filter.u_way1_bank1.u_macro -> u_filter.way_hit[1]$_SDFF_PP0_, launch clock 219.1 ps, capture clock 266.3 ps
  512-bit line gather to the stash registers: 664.8 ps, u_stage.u_high.u_macro -> u_injector.u_output.output_high_data[97]$_DFF_P_, launch clock 218.6 ps, capture clock 276.6 ps
  stash port: 72.4 ps, stash_ready -> u_injector.u_output.u_skid_high_gate.u_cell, launch clock 322.4 ps, capture clock 186.4 ps
  AXI4-Lite inputs: 569.0 ps, axil_wvalid -> u_cfg.write_data[5]$_DFFE_PP_, launch clock 431.0 ps, capture clock 342.8 ps
  AXI4-Lite outputs: 688.4 ps, u_cfg.axil_rdata[5]$_DFFE_PP_ -> axil_rdata[5], launch clock 405.0 ps, capture clock 365.7 ps

The line gather into the stash registers keeps 665 ps and the filter way read
197 ps, with the SRAMs clocked about 60 ps ahead of their capture registers as
planned. The tightest groups are the compare-update loop (117 ps) and the
channel entry read (99 ps). For more margin, the next things to try are an
earlier tap for the arbiter table (its plan is -60 ps against -100 for the
filter), and the stash-ready path into the skid buffer's clock gate, whose
capture clock is early.

Not run
-------

No run with ``--release`` was made, and the release was not rebuilt from a
clean clone: the session ended first. The layout of commit 4a1696d has only
the flow's own timing and the view checks.
