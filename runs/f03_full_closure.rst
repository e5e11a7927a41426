F03: first full pass of the closure flow
=========================================

``make signoff`` on a clean clone of commit 6148561 (113 minutes on 8 threads, with other runs
beside it for part of the time). Against F02 it has the slicer's target load in two steps (D16),
the frozen outline as an input, the port tree built by edge with leaf buffers moved onto their
registers (C05), the tclk balance of the hclk and refclk trees and a 5 ps shift repair margin
(C04), and the repair on the routed design in func and then in shift, each timing its own
rerouted result in both modes at SS, TT and FF.

Every sign-off check on the layout passed. The run ends in SIGNOFF FAIL for three reasons that
are not layout misses: the ``slack`` and ``clocks`` checks asked for their three pending rows to
be removed, since nothing failed under them any more, and ``record`` found the cell area and
wire length below F02's recorded figures. Of the project's own checks, only the trunk report
failed, on insertion::

   FAIL  slack        36 of 38 items passed, 80 s
           fail pending/setup/func/SS: nothing fails under the pending row rdc:slack:setup/func/SS: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row rdc:slack:hold/shift/*: remove the row
   FAIL  clocks       13 of 14 items passed, 202 s
           fail pending/slew/*/TT: nothing fails under the pending row rdc:clocks:slew/*/TT: remove the row
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 4881.9, recorded as 5210.9 (within 104)
           fail wire_length_um: 2.6498e+05, recorded as 2.7452e+05 (within 5.49e+03)

   insertion, pin to any sink (late)             350.7 ps   limit  350.0 ps   MISS
   latest sink u_coef_store.u_sram_c3.u_ram/clk

The stages as they ran::

   cts_tclk   u_mux_hclk 300.7 -> 467.3 ps, u_mux_refclk 261.2 -> 462.5 ps (sclk 461.9 ps), 5 delay cells
   cts_shift  shift hold -24.9 / -29.2 ps (SS / FF) -> +18.9 / +4.8 ps, 1,469 hold buffers
   grt        func setup -9.1 ps at SS after repair, hold +4.4 ps at FF, 371 cells added
   route      0 router markers; func setup -16.2 ps at SS on extracted parasitics
   eco        33 cells; after its reroute func SS +0.2 ps, shift hold TT -3.2 ps, FF -8.3 ps
   eco_shift  17 hold buffers (20 cells); after its reroute func SS +1.3 ps, shift FF +0.6 ps

Cause of the insertion miss. The trees are padded at the clock stage to the latest tree's mean
register arrival on placement parasitics, and there the loops tree was the latest (331.0 ps)
and the coefficient tree was padded by 10.2 ps to meet it. Routed and extracted, the trees
came out otherwise::

   tree              sinks   mean    latest late
   u_gate_coef        1047   307.4   350.7   (SRAM clock pins, then the write-data registers at 346.2)
   u_gate_adapt        541   304.2   331.8
   u_gate_fir          687   294.3   326.0
   u_gate_loops        536   289.2   332.0
   u_buf_ctrl          272   289.7   314.4

The coefficient tree, which spans the SRAM row along the south edge, gains on the routed wires
against the estimate more than the compact trees do, so the pad that matched its mean at the
clock stage pushed its tail past the budget. The fix in the clock stage: a tree is padded toward
the target mean only as far as its latest sink stays before the latest sink of the target's own
tree, so a wide tree whose tail is already the latest keeps its lower mean. The full run with it
is F04 (stopped at global route) and then F05.

.. list-table:: Against F02
   :header-rows: 1

   * - figure
     - F02
     - F03
   * - func setup (SS / TT / FF)
     - -1.1 / +191.8 / +258.7 ps
     - +1.3 / +216.7 / +267.9 ps
   * - func hold (SS / TT / FF)
     - +13.7 / +12.9 / +9.4 ps
     - +25.1 / +14.2 / +5.6 ps
   * - shift hold (SS / TT / FF)
     - -7.3 / -2.0 / -2.0 ps
     - +11.7 / +8.1 / +0.6 ps
   * - clock-pin slew at TT (sign-off)
     - 66.8 ps (miss)
     - 51.4 ps
   * - sign-off clock_skew_ns / port_skew_ns
     - 0.201 / 0.157
     - 0.096 / 0.043
   * - shift hold buffers at the clock stage
     - 6,631
     - 1,469
   * - placed cells (sign-off)
     - 41,824
     - 37,242
   * - cell area
     - 5,210.9 um2
     - 4,881.9 um2
   * - power (sign-off workload, TT)
     - 64.6 mW
     - 64.3 mW
   * - static IR drop
     - 2.46%
     - 2.458% (17.2 mV)
   * - trunk latency, spread
     - 121.8 ps, 5.3 ps
     - 124.4 ps, 5.8 ps
   * - insertion, register skew
     - 344.0 ps, 64.1 ps
     - 350.7 ps (miss), 66.2 ps
   * - port registers from the mean
     - 16.4 ps
     - 14.6 ps
   * - idle power ratio
     - 6.85%
     - 6.94%
   * - wake (worst region)
     - 2.037 cycles
     - 2.034 cycles
   * - SLVT share
     - 0%
     - 0%
   * - shift simulation of the final netlist
     - pass
     - pass (8 chains of 446 to 447 flops)

The two skew figures that sign-off reports fell by more than half. F02's record had noted that
they sat close to the lead of the hclk and refclk trees over the sclk tree under tclk; with the
trees balanced in shift they follow it down, which supports that reading. The cut of 5,163 hold
buffers gave back 4,582 placed cells and 329 um2 of cell area, but hardly any power or drop: the
SRAMs' 47.9 mW and their 3 mW each in the drop analysis dominate both figures.

Not run in this pass: the hand-off views and their read-back, and the layout picture, which
were run on F05.
