F07: own trees, calibrated routed repair, last hold misses
=========================================================

``make signoff`` on a clone of commit 245531c (own trees for the three widest clock regions, the
tclk repeaters of F06), carried on in the same clone as the routed repair changed: the clone was
stopped when each repair stage showed what the next commit fixes, moved to that commit, and
``make signoff`` again rebuilt only the stages whose inputs had changed (every stage keeps a
content stamp of its inputs, and a stage at a fixed thread count repeats exactly). A clone of
adb0ae7 started before it was stopped in placement when F06 showed how far the routed repair's
result moved.

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
     - stages rebuilt in this clone
   * - 245531c
     - starting point (routed repair margins 20 / 15 ps)
     - synthesis to detailed route, stopped as the repair started
   * - 15213d4
     - repair reroutes only changed nets; margins 25 / 5 ps
     - ``eco``; stopped in ``eco_shift`` once ``eco``'s timing was read
   * - 3e9e347
     - repair estimates changed nets at twice the platform's wire resistance; margins 10 / 5 ps
     - ``eco`` to sign-off
   * - b4e7964
     - last hold misses on extracted parasitics (``eco_hold_shift``, ``eco_hold``)
     - ``eco_hold_shift`` to sign-off

Clock stage (placement estimate, SS with OCV). The own trees and branch pads set the common
target at 310.3 ps (F05: 331.0 ps)::

   own tree u_gate_coef    1035 registers in 71 leaves below 9 branches, root at (124.5, 17.9)
   own tree u_gate_loops    536 registers in 37 leaves below 7 branches, root at (97.5, 73.0)
   own tree u_gate_fir      687 registers in 50 leaves below 7 branches, root at (102.2, 66.3)
   target mean 310.3 ps
   worst register clock-pin slew 36.9 ps at afe_pi_code[6]$_SDFF_PP0_/CLK (SS, placement parasitics)
   cells added: 333 by the tree builder, 8 SRAM clock buffers, 16 pads, 105 by repair

On the routed design before any repair, the trunk report read 330.6 ps of insertion (F05's
final design: 365.4 ps), 56.8 ps of register skew and 277.2 ps of mean register arrival.

The stages::

   cts_tclk   u_mux_hclk 300.7 -> 403.3 ps, u_mux_refclk 261.2 -> 406.7 ps (sclk 401.4 ps)
   cts_shift  1,178 hold buffers (F05: 1,552); shift hold +7.2 / +4.9 ps (SS / FF)
   grt        func setup -31.0 ps before repair, -40.0 ps after; full route after repair
   route      0 router markers; func setup -26.5 ps at SS (extracted)

The routed repair, in order:

- At 245531c the margins were 20 ps (setup) and 15 ps (hold). The same margins on F06's routed
  design had taken 1,039 hold buffers and left -55.3 ps of setup after the full reroute, so this
  clone was stopped before its repair ran.
- At 15213d4 the repair rerouted only the nets of changed cells and kept 25 ps of setup:
  repaired to +25.2 ps on its estimates (108 cells resized, 41 hold buffers), the routed and
  extracted result was -16.8 ps at SS.
- On the routed design, the platform's signal wire RC (32.3 ohm/um, 0.173 fF/um) estimated the
  worst FIR paths 40 to 50 ps faster than extraction (worst +9.3 ps against -26.5 ps); twice the
  resistance matched them (-27.1 ps). At 3e9e347 the repair estimates changed nets that way and
  keeps 10 ps: repaired to +10.3 ps, routed and extracted +10.6 ps at SS. ``eco_shift`` then took
  the shift hold misses (138 hold buffers), and left one shift hold path, ``hclk_rst_n`` into
  ``u_rst_hclk.meta``, at -7.8 ps at SS (-5.1 ps TT, -7.0 ps FF) after a repair that read
  +5.1 ps. Sign-off on that build failed on that path alone (``slack``), and on the emptied
  pending row for the tclk slew (``electrical``: nothing left to hold).
- At b4e7964 the last hold misses are fixed on extracted parasitics with a delay cell in front
  of the register pin: ``eco_hold_shift`` chose HB2xp67 for that pin (+8.7 ps estimated).

The repair stages' own timing, on their extracted results::

   eco             func SS setup +10.6 ps, hold +6.2 ps; shift hold -24.4 ps (SS)
   eco_shift       138 hold buffers; func SS setup +10.8 ps; shift hold -7.8 / -5.1 / -7.0 ps (SS / TT / FF)
   eco_hold_shift  1 delay cell (HB2xp67 before u_rst_hclk.meta); func SS setup +10.7 ps;
                   shift hold +19.9 / +12.0 / +5.1 ps; func hold +23.5 / +12.0 / +5.1 ps
   eco_hold        no register pin below 5 ps in func

Sign-off on the build (``make signoff``, pending rows of F05 still in place)::

   FAIL  electrical   13 of 14 items passed, 77 s
           fail pending/slew/*: nothing fails under the pending row rdc:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 78 s
   FAIL  ir           1 of 2 items passed, 470 s
           fail drop/VSS: 2.5406 % (at most 2.5), 17.8 mV at gate_coef_root (134.46, 17.82)
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: ir, electrical

VDD reads 2.4521% at ``u_sram_c2``. The coefficient tree's root buffer was meant for (124.5,
17.9), the centre of its branches, which lies inside ``u_sram_c3``; legalization put it at
(133.9, 17.8), in the 16 um channel between ``u_sram_c3`` and ``u_sram_c4``, where the SRAMs
already hold VSS near 2.45%, and its current (a BUFx16f driving nine branches across the row)
tips that spot over the limit. F06, with the tree builder's coefficient tree, read 2.459%.
Keeping an own tree's root out of the SRAM row is the fix; it has not been run.

With the F05 rows taken out, this one put in ``signoff/pending`` and the figures recorded from
this build (``runs/signoff.csv``), sign-off on the same build::

   OPEN  ir           1 of 2 items passed, 500 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN rdc (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks on the final design (``make final-checks``): four-state reset run, SLVT share (0%),
shift simulation of all eight chains, idle power 6.90% of load, wake 2.035 cycles at most
(coefficient region), and the trunk report::

   insertion, pin to any sink (late)                   330.7 ps   limit  350.0 ps   pass
   skew over the registers (midpoint)                   56.9 ps   limit   80.0 ps   pass
   skew over all sinks, SRAMs included (midpoint)       56.9 ps   limit   80.0 ps   pass
   port registers from the mean arrival                 16.2 ps   limit   47.1 ps   pass
   latest sink u_coef_store.sram_out[3][16]$_DFFE_PP_/CLK

A clean run of b4e7964 from the start, begun when this build reached its last commit, wrote
every stage's database identical byte for byte (SHA-256) to this build's, from ``cts.odb``
through ``eco``, ``eco_shift``, ``eco_hold_shift``, ``eco_hold`` and ``fill`` to ``final.odb``.
Its ``final.spef`` differs only in the ``*DATE`` line. The two GDS files have the same size and
the same 6,855,495 records; compared record by record, they differ in 130 records, all of them
the time stamps of the library header (BGNLIB, 1) and of the structures (BGNSTR, 129). Its
sign-off had not run when this record was written.

Other figures: 36,942 placed cells, 4,860 um2 of cells, 55.9% utilization, 64.3 mW, clock-pin
slew 30.6 ps at TT, 0 router markers, no deck marker beyond a stock block's in the windows drawn.
