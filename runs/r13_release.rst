R13: release 1.3 from a clean checkout
======================================

Release 1.3 is the ECO 1 database, signed off at both levels by one ``make signoff`` from a clean
clone of commit 3ae12f7 with an empty build folder. The run used the flow's fixed thread counts
(8 for routing and sign-off) and took 2 hours 48 minutes, from 16:57 to the end of the ECO's own
checks at 19:45.

.. list-table::
   :header-rows: 1

   * - part of ``make signoff``
     - ended
     - result
   * - base flow to GDS and timing views
     - 18:34
     - ``final.odb`` build ``04199ee7afd3``, equal byte for byte to F08's
   * - ``signoff run signoff/rdc.toml``
     - 18:45
     - SIGNOFF PASS at ``rdc`` (29 checks, the lock compared)
   * - ``final-checks``
     - 18:58
     - four-state reset, SLVT share (0%), shift simulation, idle power (6.92%), wake (at most
       2.043 cycles), trunk report: all pass
   * - ``eco1`` to GDS
     - 19:18
     - ``final.odb`` build ``66037b1c3ee2``, equal byte for byte to E02's
   * - ``signoff run signoff/rdc_eco1.toml``
     - 19:31
     - SIGNOFF PASS at ``rdc_eco1`` (30 checks, the lock compared)
   * - ``eco1-checks``
     - 19:45
     - four-state reset, SLVT share (0%), shift simulation (3,578 scan flops, chains 4 and 5 at
       449), idle power (6.93%), wake (at most 2.043 cycles), trunk report (insertion 342.8 ps,
       skew 71.3 ps): all pass

Both databases repeat the earlier runs exactly, so every figure of F08 and E02 holds for this
build. The ECO's GDS differs from E02's only in its date records (the library's and 126 cells'
BGNLIB and BGNSTR), which the writer stamps with the time of the run.

ECO figures
-----------

From sign-off's ``frozen`` and ``goals`` checks at ``rdc_eco1``:

::

    cells_added      57 (at most 57)
    cells_removed     0 (at most 0)
    cells_moved       0 (at most 0)
    nets_rerouted   682 (at most 807)
    placement, clock_tree, pins, pin_order, outline: 0 changes
    clock_tree: frozen.except allows 4 changes

.. list-table::
   :header-rows: 1

   * - view
     - setup (ps)
     - hold (ps)
   * - func SS
     - +2.8
     - +24.1
   * - func TT
     - +218.4
     - +12.0
   * - func FF
     - +267.5
     - +5.8
   * - shift SS
     - +4,481.8
     - +15.8
   * - shift TT
     - +4,555.3
     - +9.7
   * - shift FF
     - +4,593.5
     - +5.3

Insertion 342.8 ps, skew 71.3 ps, static drop 2.451% (VDD), 37,135 placed cells, as in E02.

Hand-off and release checks
---------------------------

``make eco1-handoff-check`` on this build wrote the ECO's views to ``build/eco/handoff`` and read
them back in 5 minutes 40 seconds. Every row passed:

::

    corner quantity     rows most optimistic port     count  most pessimistic port    count
    SS     setup         206           0.000 ...          0             0.001 ...         0
    SS     hold          196           0.000 ...          0             0.001 ...         0
    FF     hold          196           0.000 ...          0             0.001 ...         0
    FF     output_min    184           0.000 ...          0             0.001 ...         0
    layout pass, lib_slow pass, lib_fast pass, ports pass, trunk pass, headers pass

``signoff run --release`` on this build, in the clone at the release commit:

::

    signoff run signoff/rdc.toml --release        SIGNOFF PASS rdc: 29 passed (9 min 21 s, 8 threads)
    signoff run signoff/rdc_eco1.toml --release   SIGNOFF PASS rdc_eco1: 30 passed (11 min 57 s, 6 threads)

Both runs compared the lock and the record (``runs/signoff.csv``), which the run left
unchanged. The clone was then moved to a later commit, which adds the flag probe and the ECO's
picture, and ``make gds final-report eco1`` found every stage of both levels up to date: the
patched copy was made again, and its synthesis stamp, which covers the copy's design
description and RTL, did not change.

The ECO's picture (``eco1_route.png``) was drawn from this build by ``make eco1-picture`` of
the later commit. Not run here: the base level's ``make handoff-check``. Release 1.2's views come
from the same ``final.odb`` and passed in H01.
