Runs
====

Every run that decided something has a record here. Timing is at the slow corner (SS) with 5%
derates and 3% setup uncertainty unless a corner is named. Before the clock tree it uses ideal
clocks and placement parasitics, after the tree placement parasitics, at global route that
stage's own, and after detailed routing parasitics extracted from the layout. Hold is the worst
hold slack at the same corner, and at FF where that corner was run. Overflow comes with global
routing and the DRC count with detailed routing (the router's own markers) or with the kit's
deck in a sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - sclk WNS
     - sclk TNS
     - hold
     - overflow
     - DRC
     - area
     - static IR drop
   * - :doc:`p00_place_taps8_first`
     - RTL before the slicer and gain-loop split, FIR_TAPS 8
     - placement
     - -78.7 ps
     - -5,665 ps
     - not recorded
     - not run
     - not run
     - not recorded
     - not run
   * - :doc:`p01_place_taps8`
     - commit 4d92c38, FIR_TAPS 8
     - placement
     - +52.0 ps
     - 0
     - +49 ps
     - not run
     - not run
     - 3,686.8 um2 cells and 5,617.9 um2 SRAM synthesized; die 196.0 x 98.0 um
     - not run
   * - :doc:`p02_place_taps10`
     - commit 0a1b1a6, FIR_TAPS 10
     - placement
     - +1.9 ps
     - 0
     - +8.5 ps
     - not run
     - not run
     - 10,243 um2 placed (cells, taps and SRAM); die 199.8 x 99.9 um
     - not run
   * - :doc:`p03_place_taps10`
     - commit 635310e, FIR_TAPS 10
     - placement
     - +39.8 ps
     - 0
     - +22.2 ps
     - not run
     - not run
     - 10,297 um2 placed (cells, taps and SRAM); die 199.8 x 99.9 um
     - not run
   * - :doc:`p04_place_taps10`
     - commit 73c711f, FIR_TAPS 10
     - placement
     - -42.8 ps
     - -193.9 ps
     - +22.2 ps
     - not run
     - not run
     - 10,290 um2 placed (cells, taps and SRAM); die 199.8 x 99.9 um
     - not run
   * - :doc:`c01_cts_first`
     - commit 635310e, scan-stitched
     - clock tree and repair
     - -169.6 ps
     - -115.9 ns
     - +14.1 ps
     - not run
     - not run
     - 513 cells added
     - not run
   * - :doc:`c02_cts_second`
     - commit 928bb47, ``scan_en`` at zero input delay, placed again
     - clock tree and repair
     - -6.1 ps
     - -44.9 ps
     - +15.0 ps
     - not run
     - not run
     - 502 cells added
     - not run
   * - :doc:`g01_grt_first`
     - the C02 database
     - global route
     - -135.2 ps
     - -11,247 ps
     - -6.8 ps
     - 0
     - not run
     - as C02
     - not run
   * - :doc:`c03_cts_third`
     - commit bcf1c15, restructured FIR stage 3, buffered scan ports
     - clock tree and repair
     - -0.4 ps
     - -0.4 ps
     - +14.6 ps
     - not run
     - not run
     - 34,475 cells synthesized, 9,821 um2 with SRAMs
     - not run
   * - :doc:`g02_grt_repair`
     - the C03 database, clocks on M5 to M7, repair at SS and FF
     - global route and repair
     - -15.4 ps
     - -58.7 ps
     - -2.4 ps (FF)
     - 0
     - not run
     - 1,364 cells added by repair
     - not run
   * - :doc:`r01_route_first`
     - the C03 flow rebuilt with renamed trunk nets
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 39 router markers (rectangle rule, trunk wires)
     - 
     - not run
   * - :doc:`f01_full_first`
     - commit 5e9b62d, gates opening on the next state, shift hold repair, ECO stage
     - GDS and full sign-off (FAIL)
     - +10.3 ps (SS), +254.2 ps (FF)
     - 0
     - +4.8 ps func (FF), -16.0 ps shift (SS)
     - 0
     - 0 router markers; 30 deck markers
     - 37,062 placed cells, 4,862 um2, 55.9%
     - 14.08% VDD, 12.22% VSS
   * - :doc:`f02_full_release`
     - commit 88a6126, mesh power grid, 30 ps shift hold margin; ``make signoff`` from a clean clone
     - GDS and full sign-off (FAIL: slack, clocks)
     - -1.1 ps (SS), +258.7 ps (FF)
     - -1.2 ps
     - +9.4 ps func (FF), -7.3 ps shift (SS)
     - 0
     - 0 router markers; 0 deck markers beyond a stock block's
     - 41,824 placed cells, 5,211 um2, 57.7%
     - 2.46%
   * - :doc:`c04_shift_hold_classes`
     - F02's clock-tree database (commit 88a6126), shift hold sorted by cause; tclk balance
     - clock tree, shift hold repair
     - not timed in func
     - not timed in func
     - -145.4 ps shift (SS) before, +5.0 ps shift (FF) after repair
     - not run
     - not run
     - 1,117 shift hold buffers (6,631 in F02)
     - not run
   * - :doc:`c05_port_tree`
     - F02's trunk database (commit 88a6126), port tree by edge, leaf buffers moved
     - clock tree
     - +3.2 ps
     - 0
     - +15.3 ps func (SS)
     - not run
     - not run
     - clock-pin slew 43.6 ps at SS (76.2 ps in F02)
     - not run
   * - :doc:`drc_v1_study`
     - F01 and F02 layouts, the kit's V1 rules on the whole die
     - DRC study
     - not timed
     - not timed
     - not timed
     - not run
     - V1.S.3: 28 in F01, 0 in F02 (whole die)
     - not recorded
     - not run
   * - :doc:`f03_full_closure`
     - commit 6148561, tclk balance, port tree by edge, slicer load in two steps; ``make signoff``
       from a clean clone
     - GDS and full sign-off (FAIL: pending rows to remove, record); trunk report missed
       insertion by 0.7 ps
     - +1.3 ps (SS), +267.9 ps (FF)
     - 0
     - +5.6 ps func (FF), +0.6 ps shift (FF)
     - 0
     - 0 router markers; 0 deck markers beyond a stock block's
     - 37,242 placed cells, 4,882 um2, 56.0%
     - 2.458%
   * - :doc:`f04_grt_congestion`
     - commit cfecca5, coefficient tree 10 ps below the common target; ``make signoff`` from a
       clean clone
     - global route, stopped (GRT-0116 after repair)
     - -43.5 ps before repair
     - not recorded
     - -10.2 ps func (FF) before repair
     - congested after the incremental pass
     - not run
     - 369 cells added by repair
     - not run
   * - :doc:`f05_full_release`
     - commit 3e99f37, full route after the repair at global route; ``make signoff`` from a clean
       clone; release 1.0
     - GDS and full sign-off (OPEN: electrical slew on 2 tclk pins); trunk report missed
       insertion (365.4 ps)
     - +4.3 ps (SS), +263.8 ps (FF)
     - 0
     - +5.0 ps func (FF), +2.9 ps shift (FF)
     - 0
     - 0 router markers; 0 deck markers beyond a stock block's
     - 37,519 placed cells, 4,902 um2, 56.1%
     - 2.459%
   * - :doc:`f06_tclk_repeaters`
     - commit e60c9fb, tclk repeaters in the balance step; ``make signoff`` from a clean clone
     - GDS and full sign-off (FAIL: func setup at SS and hold at FF, each left by a repair
       stage's reroute); slew on the tclk run met; trunk report met (insertion 344.8 ps)
     - -4.5 ps (SS), +274.2 ps (FF)
     - -10.3 ps
     - -8.9 ps func and shift (FF)
     - 0
     - 0 router markers; 0 deck markers beyond a stock block's
     - 37,258 placed cells, 4,883 um2, 56.0%
     - 2.459%
   * - :doc:`c06_own_trees`
     - F05's trunk database with own trees for the coefficient, loops and FIR regions (four
       variants); one variant routed without the routed repair
     - clock stage; detailed routing for one variant
     - -17.3 ps (routed, before repair)
     - -154.9 ps
     - +22.8 ps (SS)
     - 0 after the full route
     - not run
     - not recorded
     - not run
   * - :doc:`f07_full_closure`
     - commits 245531c to b4e7964: own trees, calibrated routed repair, last hold misses;
       ``make signoff`` in one clone, rebuilding the stages each commit changed
     - GDS and full sign-off (OPEN: static drop on VSS 2.541%); trunk report met (insertion
       330.7 ps)
     - +10.7 ps (SS), +269.6 ps (FF)
     - 0
     - +5.1 ps func and shift (FF)
     - 0
     - 0 router markers; 0 deck markers beyond a stock block's
     - 36,942 placed cells, 4,860 um2, 55.9%
     - 2.541% (VSS), 2.452% (VDD)
   * - :doc:`f08_full_signoff`
     - commits 041933d and ac4f447: own-tree roots 10 um from every macro, routed repair that
       reroutes the nets beside its cells; one clone moved at ``eco``, and a clean clone of ac4f447
     - GDS and full sign-off, SIGNOFF PASS; trunk report met (insertion 342.8 ps)
     - +8.6 ps (SS), +267.6 ps (FF)
     - 0
     - +5.6 ps shift, +5.9 ps func (FF)
     - 0
     - 0 router markers; 0 deck markers beyond a stock block's
     - 37,078 placed cells, 4,869 um2, 55.9%
     - 2.451% (VDD), 2.247% (VSS)
   * - :doc:`h01_handoff_models`
     - F08's build; hand-off scripts of release 1.2 (late and early models, stricter read-back)
     - hand-off views and their read-back, all rows passing; no database changed
     - as F08
     - as F08
     - as F08
     - as F08
     - as F08
     - as F08
     - as F08
   * - :doc:`e01_eco1`
     - ECO 1 on F08's ``final.odb``, first route stage
     - ECO to GDS; sign-off failed on 57 new nets left without wires
     - +8.8 ps (new nets not extracted)
     - 0
     - +5.0 ps (FF, shift)
     - not run
     - 0 router markers; 57 opens
     - 57 cells added, 0 moved or removed; 37,135 placed
     - 2.451% (VDD)
   * - :doc:`e01_eco1` (E02)
     - ECO 1 on F08's ``final.odb``, changed nets made again for the global router
     - ECO to GDS, SIGNOFF PASS at ``rdc_eco1``, own checks and hand-off read-back passing
     - +2.8 ps
     - 0
     - +5.3 ps (FF, shift)
     - not run
     - 0
     - 57 cells added, 0 moved or removed, 682 nets rerouted; 37,135 placed
     - 2.451% (VDD)
   * - :doc:`r13_release`
     - release 1.3: ``make signoff`` from a clean clone of commit 3ae12f7
     - both levels to GDS, SIGNOFF PASS at ``rdc`` and ``rdc_eco1`` (also with ``--release``), own
       checks and the ECO's hand-off read-back passing; both databases equal to F08's and E02's
     - +8.6 ps (``rdc``), +2.8 ps (``rdc_eco1``)
     - 0
     - +5.6 ps and +5.3 ps (FF, shift)
     - not run
     - 0
     - as F08 and E02
     - 2.451% (VDD)
   * - :doc:`r14_release`
     - release 1.4: ``make signoff`` from a clean clone of commit 15a13b7
     - three levels to GDS, SIGNOFF PASS at ``rdc``, ``rdc_eco1`` and ``rdc_spare`` (also with
       ``--release``), own checks and the ECO levels' hand-off read-back passing; the databases
       equal to F08's and Z02's
     - +8.6 ps (``rdc``), +5.5 ps (``rdc_eco1``), +5.4 ps (``rdc_spare``)
     - 0
     - +5.0 ps (FF, shift, ``rdc_spare``)
     - not run
     - 0
     - as F08 and Z02
     - 2.451% (VDD)
   * - :doc:`z01_zone_start`
     - ECO 1 with the zone start mend on a rebuilt F08 base; skew and idle power at the targets'
       conditions
     - ECO to GDS; sign-off of ``rdc_eco1`` failed (equiv, rtl, gatesim on two missed read-data
       inputs, electrical on one new inverter's slew); base signed off again (29 checks)
     - +3.8 ps
     - 0
     - +5.2 ps (FF, shift)
     - not run
     - 0 router markers
     - 129 cells added, 0 moved or removed
     - ``ir`` passed (figure not read)
   * - :doc:`z02_rewiring`
     - ECO 1 with the zone start mend, rewired, and the spare level on it, on Z01's base
     - SIGNOFF PASS at ``rdc_eco1`` (30 checks) and ``rdc_spare`` (30 checks); the third Z01
       build failed ``goals`` (233 cells)
     - +5.5 ps (``rdc_eco1``), +5.4 ps (``rdc_spare``)
     - 0
     - +5.0 ps (FF, shift, ``rdc_spare``)
     - not run
     - 0 router markers
     - 75 cells added to the base, 390 more on the spares; 0 moved or removed
     - 2.451% (VDD)

Bench runs are sign-off's own (``signoff run signoff/rdc.toml --only lock,design,bench,mutants``)
and are summarized in the README. ``outline.rst`` gives the outline at RTL freeze, and
``signoff.csv`` holds the main figures of the latest full run as sign-off recorded them.
