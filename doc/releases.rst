Releases
========

A release is a commit of this repository and the build that a named run made from it. Git tags
are not kept in the repository, so each release is named by its commit. Only SIGNOFF PASS from
the ``signoff`` command counts as signed off. The runs are recorded in ``runs/``, and the notes
below give what each release changed and how it was checked.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - level
     - run
     - signed off
   * - 1.4
     - cdd4c55 (build of 15a13b7)
     - ``rdc``, ``rdc_eco1``, ``rdc_spare``
     - R14
     - yes, at all three levels and with ``--release``
   * - 1.3
     - 3ae12f7
     - ``rdc``, ``rdc_eco1``
     - R13
     - yes, at both levels and with ``--release``
   * - 1.2
     - 8a2feae
     - ``rdc``
     - F08's build, H01
     - yes, with ``--release``
   * - 1.1
     - 766e03c (flow of ac4f447)
     - ``rdc``
     - F08
     - yes, also with ``--release``
   * - 1.0
     - 2338a83 (flow of 3e99f37)
     - ``rdc``
     - F05
     - no, SIGNOFF OPEN

Release 1.4
-----------

Release 1.4 is commit cdd4c55: F08's layout with ECO 1 and the zone start mend at level
``rdc_eco1``, and the 26 spare islands on it at level ``rdc_spare``. The mend is
``eco/zone_start.patch`` on ECO 1's copy. A ZONE_CTRL start that the slave answers OKAY now sets
BUSY and clears DONE whatever REFCLK_READY shows at its data phase, and a refclk reset that
arrives in between abandons it with DONE 0, where before the mend the read right after it
returned BUSY 0, DONE 1 and firmware took the previous count. The bench's zone run sweeps a start
across a refclk reset at 65 offsets.

ECO 1's cell stage now moves the loads of one base net to a net of the new function where that
mends a group of changed register inputs, and adds the counterexamples of the named inputs'
proof to its patterns, so the ECO adds 75 cells (the flags' 58 and the mend's 17) and no hold
cell. The trunk report takes skew over register pairs with the sign-off derates, and the idle
power check reads the SS libraries, the targets' conditions: skew is 76.1 ps (setup) and
77.5 ps (hold) on both ECO levels, and idle power 8.60% (``rdc_eco1``) and 8.62%
(``rdc_spare``). Run Z02 (``runs/z02_rewiring.rst``) made the layouts, and run R14
(``runs/r14_release.rst``) made them again from a clean clone of commit 15a13b7 in 2 hours 36
minutes, byte for byte, with SIGNOFF PASS and passing own checks at every level. The release
commit differs from 15a13b7 only in documents and a comment, and ``signoff run --release``
passed at all three levels on that build.

Release 1.3
-----------

Release 1.3 is commit 3ae12f7: F08's layout with ECO 1, the loop status flags, at level
``rdc_eco1``. LOOP_STATUS[27:24] tell firmware whether the timing loop hit a bound (TIMING_SAT)
or the equalizer output reached full scale (EQ_FULL_SCALE) in the running sector, with copies of
both for the sector before. The patched copy's interface describes them in its section "Loop
status flags".

The ECO is a functional change on F08's signed-off database. ``rtl/`` and ``tb/`` stay frozen,
and ``eco/loop_status.patch`` holds the RTL, model, cases, bench and document changes, which
``make eco-src`` applies to a copy in ``build/eco/src``. ``make eco1`` takes F08's ``final.odb``
through the stages of ``flow/eco1.mk``: the patched copy's synthesis, the cells of the difference
copied from it and placed beside their loads, the new flops on their nearest tree leaves and scan
chains, the route of the changed nets, extraction, hold check and timing of both modes at SS, TT
and FF, fill, GDS and the trunk report. ``signoff/rdc_eco1.toml`` signs the ECO off with the
locked limits, the base's modes and exceptions, a ``[frozen]`` table on F08's ``final.odb`` and
the bounds on cells added and nets rerouted that the patched copy's specification derives.

Run R13 (``runs/r13_release.rst``) made the release with one ``make signoff`` from a clean clone
of that commit and an empty build folder in 2 hours 48 minutes. Both levels ended in SIGNOFF
PASS (``rdc`` 29 checks, ``rdc_eco1`` 30 checks) with the own checks passing on both databases,
and ``signoff run --release`` on that build at the release commit ended in SIGNOFF PASS at both
levels. The ECO's hand-off views (``make eco1-handoff``, in ``build/eco/handoff/``) are those of
release 1.2 made from the ECO's database, and ``make eco1-handoff-check`` passed every row. The
ECO added 57 cells (4 scan flops, 45 gates, 8 inverters), moved or removed none, and rerouted 682
nets. Its ``final.odb`` (build ``66037b1c3ee2``) equals E02's byte for byte, and the base's
(build ``04199ee7afd3``) equals F08's. The base level's ``make handoff-check`` was not run on
this build. Release 1.2's views come from the same ``final.odb`` and passed in H01.

The ECO's figures were first made by run E02 (``runs/e01_eco1.rst``), ``make eco1`` with the
stages of commit 8fccafd on a clean rebuild of F08's database, signed off with the configuration
and patch of commit 5cb6993 (SIGNOFF PASS, 28 checks with ``--record`` and 29 with
``--release``). The worst func path at SS, +2.8 ps, is now the read path that the ECO widened,
and F08's worst stays at +8.6 ps. The README's targets table gives the ECO's figures beside
F08's.

The first ECO run, E01, reached GDS with no router marker, but its 57 new nets had no wires. The
incremental global router had given them no guides, and an unrouted net leaves no marker.
Sign-off failed it on routing, LVS and parasitics. The route stage now makes each changed net
again inside the incremental window and stops on any net without wires.

Later commits add the flag probe (``make eco-probes``) and the ECO's picture
(``make eco1-picture``, drawn from R13's build), and the locked limits of levels ``rdc_spare``
and ``rdc_eco2``. They change the patched copy's probe bench, the picture script, the test
command and the documents, not the RTL, the flow's stages or the sign-off configuration of
``rdc`` and ``rdc_eco1``.

Release 1.2
-----------

Release 1.2 is commit 8a2feae: the F08 build of release 1.1 with new timing models, made by
``make handoff`` and read back by ``make handoff-check``, as run H01
(``runs/h01_handoff_models.rst``) records. Every row of the read-back passes: layout, both
corners' late and early models, port timing, trunk report and headers. On that build at the
release commit, ``signoff run signoff/rdc.toml --release`` ends in SIGNOFF PASS (28 checks). The build is a copy of the clean clone's F08 flow folder (``final.odb`` build
``04199ee7afd3``) under a fresh clone of 8a2feae. No database changed.

The views are ``rdc_slow_late.lib``, ``rdc_slow_early.lib``, ``rdc_fast_late.lib`` and
``rdc_fast_early.lib`` in place of release 1.1's two models. The LEF, netlist, constraints and
trunk report equal release 1.1's byte for byte, and the SPEF and GDS differ only in the time
stamps that their writers put in. :doc:`integration` says how to read the models.

OpenSTA's model writer ignores the derates (its output is the same byte for byte with none, 5%
or 50%) and keeps one clock-to-output arc per output, from the latest path. That left release
1.1's models optimistic by up to 36.8 ps on input setup and 34.4 ps on the earliest output change
at SS. Each corner now has a late and an early model whose every arc is moved, per data edge,
onto the flat design's own port timing under OCV. The read-back allows no optimism beyond the
tables' rounding and at most 8 ps of pessimism, and it fails on release 1.1's models, on a model
with one arc 1 ps optimistic, and on tables written with the ports' drivers. Release 1.2's late
and early models at SS and FF match the flat design at every port and edge, none optimistic and
at most 0.001 ps pessimistic.

Release 1.1
-----------

Release 1.1 is commit 766e03c, whose flow is that of commit ac4f447 and whose figures come from
run F08 (``runs/f08_full_signoff.rst``). It is signed off. On the F08 build,
``signoff run signoff/rdc.toml`` ends in SIGNOFF PASS at ``rdc`` (28 checks passed), and so does
``signoff run --release``, whose bars allow no open item, both on the working clone and on the
clean clone (the latter also at 766e03c itself).

F08 is ``make signoff`` on a clone of commit 041933d that moved to ac4f447 when the first routed
repair had shown what that commit fixes, rebuilding from that stage on. Every stage keeps a
content stamp of its inputs and repeats exactly at its fixed thread count. A second clone of
ac4f447 built from nothing is the clean run. It wrote every database identical byte for byte to
the first clone's, up to ``final.odb``, and sign-off on it ends in SIGNOFF PASS too.

Its hand-off views were made by ``make handoff`` on the working clone's build and read back by
``make handoff-check`` as it then stood. Layout, both Liberty models, trunk report and headers
passed, and the models' port timing failed its 4 ps tolerance. Those models are optimistic (run
H01) and are replaced by release 1.2's.

What closed between releases 1.0 and 1.1:

- Static drop (F08). F07's worst VSS spot, 2.541%, was the coefficient tree's root buffer, placed
  by legalization in the channel between two SRAMs. An own tree's root now keeps 10 um from every
  macro, the coefficient root sits 10 um above the SRAM row, and VSS reads 2.247%. VDD, 2.451% at
  an SRAM, is the SRAMs' own and leaves little of the limit for the SoC's grid. The cost is that
  insertion rose from 330.7 to 342.8 ps of 350 ps and skew from 56.9 to 71.5 ps of 80 ps, since
  the coefficient tree, the latest, now feeds its branches from further away.
- The routed repair's detailed route (F08). In F08's first attempt it stopped on a pin left
  without access beside its cells, and its fallback (every net routed again) stalled at 516
  markers without stopping the stage. It now also reroutes the nets of the cells beside its
  changed cells, and stops on a second pin-access stop or on any marker left.
- Timing in both modes at SS, TT and FF (F07, held in F08). The shift hold misses of F02 came
  from the trees' tclk latencies, not the chains (``runs/c04_shift_hold_classes.rst``). Delay
  cells on the tclk input of the hclk and refclk scan clock muxes match them, and the clock
  stage's shift repair keeps 5 ps (1,353 hold buffers in F08, 1,178 in F07, 6,631 in F02). The
  slicer's load in two steps (D16, commit 50894d7) took F02's setup miss on the SRAM row's load
  path. The repair on the routed design reroutes only the nets it changes and those of the cells
  beside them, and estimates them at twice the platform's signal wire resistance, which matched
  extraction on F07's routed design. F06 had repaired to +5.3 ps and routed to -10.3 ps, and F07
  repaired to +10.3 ps and routed to +10.6 ps. The last hold misses are taken on extracted
  parasitics by a stage of their own (one shift path in F07, none in F08). Every repair stage
  times its own result in both modes at every corner, and in F08 the routed repair reached
  +8.4 ps at SS against its 10 ps margin.
- Slew on the tclk run to the hclk and refclk muxes, 364.5 ps at SS in F05. Repeaters split it
  (``runs/f06_tclk_repeaters.rst``), and the do-not-touch mark that F05's record blamed was not
  the cause.
- Insertion and skew. The coefficient, loops and FIR regions get three-level trees of their own,
  padded branch by branch, and each SRAM clock is tapped at its tree's mean
  (``runs/c06_own_trees.rst``). Insertion was 330.7 ps in F07 (F05: 365.4 ps) and 342.8 ps in F08
  with the root moved. Clock-pin slew at TT is 29.7 ps (F05: 53.9 ps).
- Routing, DRC, LVS, antennas, the power grid's connectivity, power, equivalence, crossings,
  gate-level bench runs, every sdc, constrained and exceptions check, the record of figures
  (``runs/signoff.csv``), and the project's own checks (idle power, wake, SLVT share, four-state
  reset run, shift simulation, trunk report). The V1 corner spacing seen in F01 is absent from
  the whole die in F02 (``runs/drc_v1_study.rst``).
- The bench follows the specification on a read-gate dip during a set load and checks the
  SCLK_READY latency that the interface states. A probe bench (``make probes``, in CI) watches
  the regional clocks and SRAM enables inside the design.

Release 1.0
-----------

Release 1.0 is commit 2338a83, whose flow is that of commit 3e99f37 and whose figures come from
run F05 (``runs/f05_full_release.rst``). It is not signed off. Sign-off on the F05 build ended
in SIGNOFF OPEN with two misses, the tclk run's slew (364.5 ps at SS against Liberty's 320 ps)
and the insertion budget (365.4 ps against 350 ps), both closed since. ``signoff run --release``
was therefore not run.
