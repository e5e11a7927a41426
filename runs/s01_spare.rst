S01: spare cells on ECO 1's layout
==================================

Run S01 built level ``rdc_spare`` for the first time: ``make spare`` on a rebuilt build of
release 1.3, then ``signoff run signoff/rdc_spare.toml`` and ``make spare-checks``. The build was
R13's, copied, and ``make gds final-report eco1`` first rebuilt every stage after routing of the
base (a fresh checkout's script dates started the repairs again, which the commit of this run
stops). The base ``final.odb`` came out at 04199ee7afd3 and ECO 1's at 66037b1c3ee2, both equal
to R13's byte for byte, so the new level stands on release 1.3's database. Figures are from the
stage of commit 9899f06 with the sign-off configuration of the commit that adds this record.

Result
------

The stage placed 26 islands, 364 spares and 26 ties, 390 cells, in the free sites of ECO 1's
layout, routed the 26 tie nets with every other net held, and changed the wiring of no base net.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rdc_eco1`` (R13)
     - ``rdc_spare`` (S01)
   * - cells added, moved, removed
     - 57, 0, 0 (on ``rdc``)
     - 390, 0, 0
   * - nets new; base nets whose wiring changed
     - 57; 682 (on ``rdc``)
     - 26; 0
   * - func setup SS / TT / FF
     - +2.8 / +218.4 / +267.5 ps
     - +2.8 / +218.4 / +267.5 ps
   * - func hold SS / TT / FF
     - +24.1 / +12.0 / +5.8 ps
     - +24.1 / +12.0 / +5.8 ps
   * - shift hold SS / TT / FF
     - +15.8 / +9.7 / +5.3 ps
     - +15.7 / +9.7 / +5.2 ps
   * - insertion, register skew, trunk latency, port registers
     - 342.8, 71.3, 125.6, 12.1 ps
     - 342.8, 71.4, 125.7, 12.2 ps
   * - sclk sinks
     - 3,352 (8 SRAMs)
     - 3,352 (8 SRAMs)
   * - worst register from an island (outside the SRAM channels; inside)
     -
     - 22.9 um; 53.1 um
   * - tie wires within 0.05 um of a read path within 30 ps of failing
     -
     - 0 (44 nets)

Spares by class: 52 SDFHx1_L; 26 each of NAND2x1, NOR2x1, AND2x2 (27 with the read island's
second), OR2x2 (27), INVx1, AOI21x1, OAI21x1, BUFx2, NAND4xp75 and NOR4xp75, in R and L as the
specification's island kinds give them; 25 AO22x1_R; 13 XOR2x2_R and 12 XNOR2x2_R. The read
island, ``spare_25``, stands at (110.9, 83.7) um beside bits 28 and 29 of ``s_rsp_rdata``.

The layout picture, ``make spare-picture``, is ``runs/spare_route.png``.

What failed on the way
----------------------

The first route held every other net as special wiring and left no router marker. Its first
sign-off run failed three checks:

- ``frozen``: the 52 spare flops counted as added sinks of the clock tree and as added logic.
  Their clock pins are tied low and they add no function, so the configuration excepts them with
  that reason.
- ``routing`` and ``lvs``: 88 markers and 32 shorts. 70 markers sat on spare flops placed under
  M2 wires of other nets, against the flop's own M2 pins and obstructions. The router takes the
  held wires and the cell's shapes as fixed both and reports nothing between them. The other 18
  were spacing, corner and end-of-line markers between tie wires and held wires, which the router
  does not fully apply to special wiring.

Fixes in the stage: a flop takes only a site where no M2 shape of another net comes within
0.02 um of its own, which moves some flops up to about 20 um from their island's centre. After
the splice, the router's rule check runs around every island on the ordinary database. A marker
at a spare bars its site and, as an obstruction on its layer, its box in the next attempt. Two
other cures were tried and dropped. Held wires grown by 0.02 um gave the router 438 conflicts of
its own with pins and vias. Nets beside the islands left as ordinary nets (19,259 of them, since
the flops widen an island) gave 406 markers against the held wiring that did not fall below 278.

The check around the islands also reports markers between base nets alone, 174 of them on the
first attempt, where the database of ECO 1 passed sign-off. Only markers with a spare or a tie
net among their sources count. With that, the attempts went from 19 markers to 3, 3 and 0, and
the fourth attempt's database was kept.

The read-path check first found 9 tie wire segments within 0.05 um of the nets of read paths
within 30 ps of failing, on ``spare_06``, ``spare_16`` and the read island (the last beside the
read register's clock leaf). Those nets' wires, listed from ECO 1's timing, now widen by 0.05 um
into obstructions for the tie route, and the check on the result found none.

Sign-off passed 30 checks, the last run with the level's row in the record. The shift simulation
takes the spare list and passes: 3,630 scan flops matched with the chains and the list by name.
Idle power (6.93% of full load, leakage of the spares in it) and wake (1.992 to 2.043 cycles) first
failed on 400 drivers without parasitics, 36 of them ECO 1's and 364 the spares' open outputs;
the two checks now take the spare list and count those outputs apart. The four-state reset run cannot take the layout's netlist, since it finds the
reset flops by the synthesized cells' names, so the spare level runs it on ECO 1's synthesis.

``make signoff`` then ran on the same build with every stage up to date, so that only its sign-off
lanes worked: ``rdc`` (29 checks) and its own checks beside ``make eco1``, then ``rdc_eco1``
(30) and its own checks beside ``make spare``, then ``rdc_spare`` (30) and its own checks. All
passed, with no "overriding recipe" warning, in 42 min 26 s at 4 cores a sign-off run.

Not run or not checked
----------------------

- The E6 trial of ECO 2 ran on the database of the first route, not on this run's. Its figures
  are in the README.
- ``make spare-handoff-check`` passed every row on this build (no model optimistic, at most
  0.001 ps pessimistic), but ``signoff run --release`` was not run.
- The spares' own inputs other than a flop's clock and scan enable are not checked by the shift
  simulation; the stage ties all of them, and sign-off's ``structure`` judged the netlist.
