Z01: the zone start mend in ECO 1, and skew and idle power at the targets' conditions
=====================================================================================

Run Z01 rebuilt the base from a fresh checkout of commit 95b14c8 (``make signoff``; the base
``final.odb`` came out at 04199ee7afd3, F08's byte for byte), then moved the clone forward and
built ECO 1 again with the zone start mend in its copy, three times: with the stages of commits
51a20e9 and 39e67b4, whose sign-off runs failed, and with those of commit feb070e, which was
still in its hold stage when the run had to stop. The base's sign-off lane ran on commit
1235ae1. Every stage ran at its pinned thread count.

The fault
---------

The slave answers a ZONE_CTRL write in its address phase, from REFCLK_READY, and completes it
with OKAY. The zone counter took the start one hclk edge later through
``h_start & !h_busy & h_refclk_ready``, and did nothing if the synchronized refclk clear flag
reached hclk at the edge in between. BUSY was not set and DONE was not cleared, and the
read-back term ``zone_taken`` also needed REFCLK_READY, so the read right after the write
returned BUSY 0, DONE 1. Firmware then took the previous count as the new result with no
error.

``eco/zone_start.patch`` takes REFCLK_READY out of the start condition and out of
``zone_taken``. A start answered OKAY sets BUSY and clears DONE, and the abandon clears BUSY at
the next edge with DONE 0 and no ZONE_DONE. Every other place in the RTL where a decision and
its action fall on different edges was read, and none of them reads a flag again in between.

The bench's zone run now sweeps a start, back to back with BRIDGE_STATUS and ZONE_CTRL reads,
from 0 to 64 ns after ``refclk_rst_n`` falls, the fall moving 1 ns along the refclk period each
time. On ECO 1's RTL before the mend it failed at four offsets, one for each refclk phase:

::

   BENCH FAIL [35424.000 ns, sclk cycle 37638] zone start 39 ns after the refclk reset fell
   (BRIDGE_STATUS 00000006, write at 48.5 ns got OKAY), ZONE_CTRL right after the OKAY start OKAY
   00000002 (BUSY 1, DONE 0 expected), ZONE_CTRL during the reset OKAY 00000002 (00000000
   expected), ZONE_CTRL after the release OKAY 00000002 (00000000 expected)
   ... the same at 49, 50 and 60 ns
   zone: start against a refclk reset at 65 offsets: 13 ERROR, 52 accepted

With the mend all 12 runs pass (2,727 checks in the zone run), and the mutant group draws 27
of 30 and 17 of 20 control mutants, as before, with no survivor in the two changed units. CI
passed on commit 03f7201 in 13 min.

Skew and idle power at the targets' conditions
----------------------------------------------

The trunk report now takes skew over launch and capture register pairs with the sign-off
derates: late launch against early capture for setup, early against late for hold, with the
common path removed and without clock uncertainty. The idle-power check reads the kit's SS
libraries (0.63 V, 100 C) and fails if a library states other conditions. Both were run on the
base database of this run, which is F08's.

.. list-table::
   :header-rows: 1

   * - figure
     - before (F08)
     - Z01
     - limit
   * - sclk skew, setup
     - 71.5 ps (spread of early and late midpoints)
     - 76.3 ps, ``u_coef_store.sram_out[1][14]`` to ``s_rsp_rdata[14]``, common point
       ``sclk_trunk_hub``
     - 80 ps
   * - sclk skew, hold
     -
     - 77.7 ps, ``sector_set[8]`` to ``u_coef_store.sram_wdata[0][31]``
     - 80 ps
   * - clock gate enables (not judged)
     -
     - 190.8 ps setup, 164.2 ps hold
     -
   * - standard-cell idle power
     - 6.92% at TT (1.135 of 16.408 mW)
     - 8.59% at SS (1.145 of 13.336 mW)
     - 15%

Leakage is about a fifth of the idle window at SS. Most of it is the trunk and the two ungated
branches, which keep switching, and full load falls at 0.63 V, so the ratio moves by less than
the leakage does. OpenSTA's ``report_clock_skew`` includes the clock gates' enable checks and
gives 190.8 ps for setup. The gates stand at the top of the tree by design and their enables are
timed by their own checks, which pass, so the target's figure is taken between registers. The
base's sign-off (29 checks) and its own checks passed on this build with both new measures.

ECO 1 with the mend, first build
--------------------------------

The cell stage found four new registers and 32 changed register inputs besides the flags' (the
zone count's 24 bits, ``zone_busy``, ``zone_done`` and ``h_running``) and added 116 cells. The
24 base gates that drove the count bits keep their places with their outputs open. Three stages
stopped on the way, and each got a fix:

- The route stage stopped on 27 changed nets without guides. They were those base gates' output
  nets, left with the driver alone; the check now skips nets with fewer than two pins, as the
  wire check does.
- The shift hold stage found 13 pins below its 5 ps margin (down to -5.3 ps at FF, 12 of them
  count bits) and stopped in legalization (DPL-0036), since the base's fillers left no site. The
  route stage now takes the fillers out and the fill stage puts them back.
- Its route then left ``u_zone_counter.h_answer``'s scan enable without an access point
  (DRT-1231), also with padding around the delay cells. The ECO's hold stages now wrap the
  base's hold script: a delay cell gets one free site either side, and a pin without access ends
  the attempt, so that the next one, in a fresh session, strips that cell's and its neighbours'
  nets too. The second attempt routed with no marker.

Timing of the result, at every corner: func setup +3.8 / +218.4 / +267.5 ps and hold
+23.7 / +12.0 / +5.5 ps (SS / TT / FF), shift setup +4,481.9 ps and hold +19.6 / +11.6 / +5.2 ps.
Trunk report: insertion 343.0 ps, skew 76.0 ps (setup) and 77.4 ps (hold), trunk latency
125.7 ps, port registers 12.1 ps. 129 nets are new, 208 base nets with changed pins were routed
again, and 763 with the same pins changed their wiring, 13 of them clock nets.

Sign-off of ``rdc_eco1`` on this layout failed, and the level is not signed off:

- ``equiv`` and ``rtl``: the next states of ``ahb_hrdata[0]`` and ``ahb_hrdata[1]`` differ. The
  mend changes the read-back of ZONE_CTRL into the slave's read-data register, but the cell
  stage's random signatures did not tell those two inputs apart. The read-back differs only for
  a word access to ZONE_CTRL in the cycle after a start while REFCLK_READY is 0, and 16,384
  biased bits never met it. The stage proves each changed input it finds, but an input that it
  does not find is never proved.
- ``gatesim``: the zone run fails on the final netlist at 39 ns, as on the unmended RTL, which is
  that missing read-back.
- ``electrical``: 27 pins over the 0.32 ns slew limit at SS (0.362 ns). They are the loads of one
  new INVx1, ``eco1_cell_59``, which drives 26 new gates, because the cone copy leaves out the
  patched synthesis' buffers.
- 13 clock nets with unchanged pins moved, the trunk among them. ECO 1's route stage takes the
  non-default rule off unchanged nets while it routes, because the router moved 13 such nets on
  its first route, but the base's hold script, which the hold stages wrap, keeps every rule in
  place, and that is the likely cause here. It was not confirmed. ``frozen`` passed, and the
  trunk report's figures moved by at most 0.3 ps.

The other checks that ran passed (lock, size, structure, design, frozen, parasitics, corners,
slack, lvs, placement, grid, crossings, macros, power, routing, bench, coverage, ir). The lane
was stopped before drc, mutants and the own checks, since the database had failed.

ECO 1 with the mend, second build
---------------------------------

Three changes went into the stages (commit 39e67b4):

- The cell stage takes ``ahb_hrdata[0]/D`` and ``ahb_hrdata[1]/D`` by name
  (``ECO1_CHANGED_INPUTS``), proves that each differs from the base's, and then plans and proves
  them like the others. The plan that reused a base net was not proved, and the strict plan
  copied both cones, 103 cells.
- A new inverter that drives more than 8 pins becomes an INVx3: ``eco1_cell_162`` drives 26.
- The hold stages take the non-default rule off every net that keeps its wires while the router
  runs, as the route stage does.

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - second build
   * - cells added (cones, hold)
     - 129 (116, 13)
     - 230 (219, 11)
   * - nets new; base nets routed again; moved with the same pins (clock nets)
     - 129; 208; 763 (13)
     - 230; 272; 1,003 (0)
   * - func setup SS / TT / FF
     - +3.8 / +218.4 / +267.5 ps
     - +5.6 / +218.3 / +267.4 ps
   * - func hold SS / TT / FF
     - +23.7 / +12.0 / +5.5 ps
     - +24.3 / +12.0 / +5.8 ps
   * - shift hold SS / TT / FF
     - +19.6 / +11.6 / +5.2 ps
     - +17.1 / +9.6 / +4.8 ps
   * - insertion; skew setup, hold; trunk latency; port registers
     - 343.0; 76.0, 77.4; 125.7; 12.1 ps
     - 342.8; 76.2, 77.5; 125.6; 12.3 ps
   * - hold stage route attempts
     - 2 (DRT-1231 at ``u_zone_counter.h_answer``)
     - 1

Sign-off of this build, with the bounds of commit 6430152, passed every check that ran but one:
``equiv``, ``rtl`` and ``gatesim`` now pass, the zone run among them on the final netlist, and
so do ``electrical``'s slew items, ``frozen``, ``routing``, ``slack`` and ``bench``. It failed
``electrical``'s ``port_buffers``: the copied read-back cones of ``ahb_hrdata[1:0]`` read 20
``ahb_haddr`` ports on the port nets themselves, with no port buffer between. The run was stopped
before ``drc``, ``mutants``, ``goals`` and the own checks.

Commit feb070e makes a new pin join an input port behind its port buffer. Its build reached the
hold stage with 219 cells added and 1,229 base nets rerouted by the route stage (957 moved with
the same pins, none of them clock nets). Its timing, sign-off and own checks were not run.

Not run or not done
-------------------

- ``rdc_eco1`` with the mend is not signed off here. Run Z02 (``runs/z02_rewiring.rst``)
  finished the third build, signed it off and took it further.
- The cell stage finds changed inputs by random signatures and proves only those it finds, or
  that the settings name. A proof over every register input would not need the names.
- The spare level was not rebuilt on this ECO 1, and ``rdc_spare``'s figures are S01's, on the
  ECO 1 without the mend.
- ``rdc_spare`` was not measured with the new skew and idle checks.
