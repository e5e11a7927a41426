F02: make signoff from a clean checkout
=======================================

``make signoff`` on a fresh clone of commit 88a6126, with an empty build folder: the flow from
synthesis to GDS, the timing views of each mode and corner, ``signoff run signoff/rdc.toml``
(both modes, SS, TT and FF) and the project's own checks, in 76.6 minutes on 8 threads. Two
changes since F01 came from its findings: the power grid (M1 and M2 rails on an M5 and M6 mesh
every 5.4 um) and a 30 ps margin for the shift hold repair. The sign-off verdict was SIGNOFF FAIL
with 25 checks passed and three failed: ``slack`` and ``clocks`` by a few picoseconds, and
``record``, because runs/signoff.csv did not exist yet. A second sign-off run on the same build
with ``--record`` wrote that file, which is committed with this record; it failed only
``slack`` and ``clocks`` again. With that file and ``signoff/pending`` committed (commit
bf1f73b), a third run on the same build ended in SIGNOFF OPEN: 26 checks passed, ``record``
among them, and ``slack`` and ``clocks`` open. Every own check passed.

Stages
------

::

   trunk: latency 141.1 ps, spread 5.6 ps (SS, late with OCV)
   clock trees and repair: sclk WNS 2.9 ps, hold WNS 14.8 ps (SS, placement parasitics)

   shift hold repair (margin 30 ps)
   slow  setup WNS 4415.0 ps  hold WNS -145.4 ps
   fast  setup WNS 4533.8 ps  hold WNS -90.8 ps
   [INFO RSZ-0032] Inserted 6631 hold buffers.
   slow  setup WNS 4415.0 ps  hold WNS 48.8 ps
   fast  setup WNS 4533.8 ps  hold WNS 25.7 ps

   global route and repair (func)
   slow  setup WNS -65.8 ps  hold WNS 20.4 ps      before repair
   slow  setup WNS -12.0 ps  hold WNS 25.8 ps      after repair, 127 cells added
   fast  setup WNS 248.8 ps  hold WNS 10.1 ps
   Total          2384295        472684           19.82%             0 /  0 /  0

   detailed route: 0 violations, 274,710 um, 399,831 vias, 21.0 minutes
   repair on the routed design: -12.8 ps before; 20 buffers, 8 resized, 1 hold buffer
   detailed route again from the guides: 0 violations, 15.9 minutes

Sign-off
--------

::

   FAIL  slack        setup/func/SS: -0.001118 ns, u_coef_store.sram_out[1][48]$_DFFE_PP_/QN to
                      u_slicer.feedback[0][8]$_DFFE_PP_/D; 2 of 7717 endpoints miss, by 0.001194 ns in all
                      hold/shift/SS: -0.007322 ns, scan_in[1] to coef_wdata[29]$_DFFE_PP_/SI; 2 of 11278
                      hold/shift/TT: -0.001999 ns, scan_in[7] to u_coef_store.sram_wdata[4][44]$_DFFE_PP_/SI
                      hold/shift/FF: -0.002048 ns, scan_in[7] to u_coef_store.sram_wdata[4][44]$_DFFE_PP_/SI
   FAIL  clocks       slew/func/TT: 66.816 ps (at most 60), u_capture.sram_wdata[0][1]$_DFFE_PP_/CLK;
                      14 of 3564 pins over
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed (47 of 231 windows; 16,235 markers in 14 rules that
                      stock blocks break too)
   PASS  every other check: design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, lvs, power, corners,
         parasitics, electrical, sdc, constrained, exceptions, goals

   RESET SIM PASS
   SLVT PASS share 0.000%, limit 25%
   scan sim: PASS (3556 scan flops, 8 lock-up latches, 701 cycles of tclk at 10 ns)
   idle_mw 1.144  load_mw 16.699  idle_ratio_pct 6.85  IDLE POWER PASS
   wake fir 2.013, loops 2.011, adapt 2.003, capture 2.013, coef 2.037 cycles  WAKE PASS

   sclk budgets, SS with OCV (routed, extracted)
   trunk latency, pin to endpoint (late)         121.8 ps   limit  150.0 ps   pass
   endpoint arrival spread (late)                  5.3 ps   limit   20.0 ps   pass
   insertion, pin to any sink (late)             344.0 ps   limit  350.0 ps   pass
   skew over the registers (midpoint)             64.1 ps   limit   80.0 ps   pass
   port registers from the mean arrival           16.4 ps   limit   47.1 ps   pass

.. list-table:: Against F01
   :header-rows: 1

   * - figure
     - F01
     - F02
   * - static drop, worst rail
     - 14.08% (98.6 mV)
     - 2.46% (17.2 mV)
   * - DRC markers beyond a stock block's
     - 30 (M6.W.2, V1.S.3, V7.M7.EN.1)
     - 0
   * - setup, func SS
     - +10.3 ps
     - -1.1 ps
   * - hold, func FF
     - +4.8 ps
     - +9.4 ps
   * - hold, shift SS / FF
     - -16.0 / -6.9 ps
     - -7.3 / -2.0 ps
   * - clock-pin slew at TT
     - 72.7 ps (3 pins)
     - 66.8 ps (14 pins)
   * - placed cells, cell area, utilization
     - 37,062, 4,862 um2, 55.9%
     - 41,824, 5,211 um2, 57.7%
   * - power in the load window (TT), of which SRAMs
     - 63.9 mW, 47.9 mW
     - 64.6 mW, 47.9 mW

The mesh brought the drop under its limit with 0.04 points to spare and removed the M6 width
and V7 enclosure markers over the SRAMs. The deck runs on a draw of 47 of the die's 231 windows,
and in this run's draw the V1 corner-spacing markers of F01 did not appear; windows outside the
draw were not checked.
The 30 ps shift margin was a blunt fix: it took 6,631 hold buffers where 10 ps had taken 1,804,
and the two scan-in paths that needed it still miss by 7.3 ps after routing, because their port
buffers drive long wires to the first flop of each chain. A margin of its own on those few
ports, or a hold repair in shift on the routed design, is the better fix. The func setup miss
of 1.1 ps is on an SRAM read path (typical-only SRAM view, so an estimate) after the repair on
the routed design, whose own reroute is not timed again inside the stage. The slew misses sit
on two leaf nets, the capture SRAMs' write-data registers (16 sinks) and a port-tree net whose
sinks run from the west edge to the middle of the north half. The misses stand in
``signoff/pending``.

``make handoff`` on the same build then wrote the hand-off views (GDS, abstract LEF, slow and
fast Liberty models, netlist, SPEF, the constraints of both modes and the trunk report) in 1.4
minutes; they were not read back by any tool here. The routed picture ``route.png`` is from
this run.
