Z02: ECO 1 with the zone start mend, rewired and signed off
============================================================

Run Z02 finished the third ECO 1 build of run Z01 (the stages of commit feb070e on F08's base
database, ``final.odb`` 04199ee7afd3) and signed it off. Sign-off failed on ECO 1's cell bound,
and two changes to the cell stage followed. The last build (stages of commit cffe477) ran on a
copy of the same build folder, so the base and ECO 1's synthesis were not built again. Every
stage ran at its pinned thread count. Commit 15a13b7 then wrote this build's figures into the
specification's text in the zone start patch, and changed nothing else.

The cell bound
--------------

The third build passed 29 checks, and its own checks passed too (idle power 8.60% at SS, wake
2.043 cycles at worst, the shift simulation over all eight chains, the four-state reset run and
the SLVT share). It failed ``goals``:

::

   FAIL  goals        5 of 6 items passed, 0 s
           fail cells_added: 233 (at most 230)
   SIGNOFF FAIL rdc_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The bound of 230 had been set from the second build, 219 cells copied by the cell stage and 11
delay cells from the hold stages. The third build's hold stages added 14, in the shift mode.
The route stage strips the wires of every net beside a changed cell, and the 24 count flops were
changed cells, so their neighbours' scan links were routed again. That is the likely cause of
the spread between builds; the pins were not traced one by one.

Most of the 219 cells were not needed. The mend changes the count's load enable only, but the
cell stage copied each changed register input's cone separately, and each count bit's cone took
six cells of its own (144 in all). By the counter's RTL the count bits change in no reachable
state (``h_running`` is never 1 while ``h_busy`` is 0), but with the registers as free inputs
they do, as they do for sign-off's equivalence check.

Rewiring points
---------------

Commit e65dd35 lets the cell stage move the loads of one base net to a net of the new function
where that mends a group of changed inputs. The signatures show which nets qualify: each bit is
one pattern, so two passes over a net's fan-out, with the net held at 0 and at 1, give for every
pattern whether the net is seen at each sink and which value the patched design needs there. A
net's loads are tried all together, then without those that reach a sink that no function can
serve. Buffers move whole where every load under them moves, so the base's buffer tree carries
the new enable. Every register input that the moved loads reach is proved by Yosys's SAT solver
against the patched synthesis, and a rewiring with any sink not proved is dropped.

::

   rewiring 9 loads of _09215_ to _11533_, 4 cells against 152 for its 25 inputs: u_ahb_slave.zone_count[0]/D ...
   rewiring 2 loads of _09209_ to _11530_, 0 cells against 12 for its 2 inputs: ahb_hrdata[1]/D u_ahb_slave.zone_done/D
   rewiring _11523_: not proved, dropped
   rewiring proved for 2 load sets, 27 sinks

The dropped one matched the flags' read-data inputs only on the patterns where the net is seen
at them, and the proof refused it.

With that alone the stage added 143 cells, 80 of them a copy of ``ahb_hrdata[0]``'s whole read
cone. That input changes only for a word read of ZONE_CTRL in the cycle after a start while
REFCLK_READY is 0, which no random pattern meets, so the stage takes it by name, and a plan
that reuses base nets cannot be told apart from a wrong one there. Commit cffe477 adds the
counterexample of each named input's proof to the patterns, with 255 patterns around it in
which each source flips with a probability of 1/16. ``ahb_hrdata[0]`` then takes 12 cells.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - third build (feb070e)
     - rewiring (e65dd35)
     - with counterexamples (cffe477)
   * - cells added (stage, hold)
     - 233 (219, 14)
     - 143 (143, 0)
     - 75 (75, 0)
   * - nets new; base nets with changed pins; moved with the same pins (clock nets)
     - 219; 272; 957 (0)
     - 143; 182; 917 (0)
     - 75; 153; 660 (0)
   * - route attempts
     - not recorded
     - 2 (DRT-1231 at ``u_zone_counter.h_answer``)
     - 1
   * - func setup SS / TT / FF
     - +5.4 / +218.3 / +267.5 ps
     - +4.4 / +218.4 / +267.6 ps
     - +5.5 / +218.2 / +267.3 ps
   * - func hold SS / TT / FF
     - +24.0 / +12.0 / +5.9 ps
     - +24.0 / +12.0 / +5.9 ps
     - +23.8 / +12.0 / +5.8 ps
   * - shift hold SS / TT / FF
     - +16.8 / +9.8 / +4.8 ps
     - +16.4 / +9.4 / +5.0 ps
     - +15.0 / +9.2 / +5.2 ps
   * - insertion; skew setup, hold; trunk latency; port registers
     - 342.8; 76.1, 77.5; 125.6; 12.2 ps
     - 342.8; 76.1, 77.6; 125.6; 12.2 ps
     - 342.8; 76.1, 77.5; 125.6; 12.2 ps
   * - sign-off
     - 29 passed, ``goals`` failed (233 cells)
     - not run
     - SIGNOFF PASS, 30 checks

The timing rows are the ECO stages' own reports, which for the last build equal sign-off's
``slack`` figures. Sign-off of the last build, ``signoff run signoff/rdc_eco1.toml`` with the
configuration and patches of commit cffe477, passed every check:

::

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rdc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``goals`` counted 75 cells added (at most 230) and 927 nets rerouted (at most 2,002), and
``equiv`` and ``gatesim`` passed, the zone run on the final netlist among them. The own checks
(``make eco1-checks``) passed: the four-state reset run, the SLVT share (0%), the shift
simulation over all eight chains, idle power 8.60% of full load at SS (1.148 of 13.350 mW) and
wake at most 2.043 cycles (the coefficient region). ``make eco1-handoff-check`` passed every
read-back, with no model optimistic and at most 0.001 ps pessimistic. The picture
``runs/eco1_route.png`` is ``make eco1-picture`` of this build.

The spare level
---------------

``make spare`` then put the 26 islands on this ECO 1 (the stage of commit cffe477). The first route
left one router marker and the next three left 22, 6 and 3 markers at spares, and each time the
stage moved the spares at a marker and routed again; the fifth attempt left none. 390 cells
were added, none moved or removed, and only the 26 tie nets were routed. No tie wire comes
within 0.05 um of the 39 nets on read paths into ``s_rsp_rdata`` that are within 30 ps of
failing at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rdc_spare`` (Z02)
   * - func setup SS / TT / FF; hold SS / TT / FF
     - +5.4 / +218.4 / +267.5; +23.8 / +12.0 / +5.8 ps
   * - shift setup SS; hold SS / TT / FF
     - +4,481.6; +15.0 / +9.6 / +5.0 ps
   * - insertion; skew setup, hold; trunk latency; port registers
     - 342.8; 76.1, 77.5; 125.7; 12.1 ps
   * - cells added, moved, removed; nets rerouted
     - 390, 0, 0; 26
   * - farthest register from an island (in an SRAM channel)
     - 21.6 um (52.3 um)

``signoff run signoff/rdc_spare.toml`` passed every check (SIGNOFF PASS, 30 checks), and
``make spare-handoff-check`` passed every read-back, at most 0.001 ps pessimistic. The own checks (``make spare-checks``) passed: the four-state
reset run, the SLVT share (0%), the shift simulation with the spare list, idle power 8.62% of
full load at SS (1.151 of 13.355 mW, the spares' leakage in it) and wake at most 2.043 cycles.
The picture ``runs/spare_route.png`` is ``make spare-picture`` of this build.

Not run or not done
-------------------

- The build with the rewiring alone (e65dd35) was not signed off, since the counterexamples
  replaced it before its sign-off lane had finished.
- The cell stage still finds changed register inputs by random signatures and needs
  ``ahb_hrdata[1:0]`` named. A proof over every register input would not need the names.
- In the last build the proof refused two of the four rewirings that the signatures proposed,
  one for the flags' read-data inputs and one for ``ahb_hrdata[0]``. The stage drops them, and
  those inputs take copies of the changed parts of their cones.
