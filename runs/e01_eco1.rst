E01 and E02: ECO 1, loop status flags on F08's database
=======================================================

ECO 1 adds the loop status flags of LOOP_STATUS[27:24] to the signed-off layout of ``rdc`` as a
functional ECO. The start is F08's ``final.odb`` (build ``04199ee7afd3``), made again from a
clean clone of commit 0941e69 on a new machine: every database up to ``final.odb`` came out
equal byte for byte to F08's, and ``signoff run signoff/rdc.toml`` on it ended in SIGNOFF PASS
(28 checks) with the own checks passing. The patch ``eco/loop_status.patch`` applied to the copy
in ``build/eco/src`` gives the reference synthesis, and ``make eco1`` takes the stages of
``flow/eco1.mk`` from there. Stage thread counts are those of the base flow (8 for routing).

Cells and nets
--------------

``eco1_cells.py`` compares the patched synthesis with the base by register name. It finds the
four new registers and the four changed inputs ``s_rsp_rdata[24..27]/D``, copies the fan-in cone
of each from the patched netlist, and reuses a base net wherever the cone reaches a base
register or a net that the base already has. Each cone is proved against the patched netlist
before it is placed.

::

    new registers: eq_full_scale last_eq_full_scale last_timing_sat timing_sat
    changed inputs: s_rsp_rdata[24]/D s_rsp_rdata[25]/D s_rsp_rdata[26]/D s_rsp_rdata[27]/D
    target eq_full_scale/D: proved (21 cells of its own)
    target timing_sat/D: proved (17 cells of its own)
    cells added: 57, 4 registers and 53 gates (plan: 4 flag registers, 30 to 60 gates)
    base nets read by new cells: 114

The plan's estimate counted four read-data bits that the base synthesis was thought to drop as
constants. They are not constants (they carry coefficient and capture read data), so the read
path is four OR gates at their inputs and no new register. The 53 gates are 45 logic gates and
8 inverters. The new flops sit 0.7 to 1.1 um from the registers that they read, the timing
flags in the loops region and the equalizer flags in the east strip.

``eco1_clock_scan.py`` hangs each new flop on the nearest leaf of its tree and stitches it into
the nearest chain next to its closest link:

::

    timing_sat$_SDFFE_PP0P_: clock from clk_loops to leaf gate_loops_leaf_16_net (17 registers, nearest 0.6 um)
    eq_full_scale$_SDFFE_PP0P_: clock from clk_port to leaf port_leaf_east_1_net (11 registers, nearest 0.5 um)
    chain 4: 449 registers
    chain 5: 449 registers
    changed against the base: 175 nets, 64 cells; 0 base nets gone

Route
-----

The first attempt stopped on a pin of an untouched cell without access:

::

    [ERROR DRT-1231] Pin u_zone_counter.h_answer$_DFF_P_/SE does not have access point

The stage then counts that cell as changed and routes again in a fresh session. The second
attempt finished with no marker. It also moved 13 clock nets whose pins had not changed, the
trunk among them, in short segments at their pins. All 13 carry the double-spacing rule, so the
route now runs with the rule taken off the unchanged nets and puts it back afterwards. With
that, no clock net moves except the two leaves that gained a flop:

::

    nets new: 57
    base nets with changed pins, routed again: 118
    base nets with the same pins whose wiring changed: 470, 0 of them clock nets
    base nets rerouted in all: 588

The hold stages found no register pin under 5 ps of hold and added no buffer. Sign-off's timing
of E01's database, in ps:

.. list-table::
   :header-rows: 1

   * - view
     - F08 setup
     - E01 setup
     - F08 hold
     - E01 hold
   * - func SS
     - +8.6
     - +8.8
     - +23.8
     - +23.9
   * - func TT
     - +218.6
     - +218.4
     - +12.0
     - +12.0
   * - func FF
     - +267.6
     - +267.1
     - +5.9
     - +5.8
   * - shift SS
     - +4,482.1
     - +4,481.7
     - +15.9
     - +15.7
   * - shift FF
     - +4,593.7
     - +4,593.5
     - +5.6
     - +5.0

Sign-off of that database
-------------------------

``signoff run signoff/rdc_eco1.toml`` on E01's database failed:

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 57 of 37726 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  lvs          6 of 7 items passed
            fail opens: 57 of 37737 nets open: eq_full_scale_qn (... does not reach eco1_cell_24/A) ...
    FAIL  routing      4 of 5 items passed
    SIGNOFF FAIL rdc_eco1 (not signed off): 25 passed; failed: routing, lvs, parasitics, record

Every one of the 57 new nets had no wire at all. The incremental global router routes only the
nets that change while it runs. The new nets were made in the cells stage's session, so when
the route stage started they had no guides, and taking one pin off and back did not give them
any. The detailed router skips a net without guides and reports no marker for it, so the route
stage passed. The timing above is therefore optimistic on those nets, since the flow's own
extraction had no wire to read either. The other checks passed, among them ``frozen`` (start
F08's ``final.odb``, keeping placement, clock tree with the four flops excepted, pins, pin order
and outline), ``equiv`` against the patched synthesis, ``drc``, ``gatesim``, ``mutants``,
``slack`` and ``ir``, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - F08
     - E01
   * - cells added, removed, moved, resized
     - (start)
     - 57, 0, 0, 0
   * - nets rerouted
     - (start)
     - 626
   * - placed cells
     - 37,078
     - 37,135
   * - static IR drop
     - 2.451%
     - 2.451%
   * - sclk insertion, skew over the registers (trunk report)
     - 342.8 ps, 71.5 ps
     - 342.8 ps, 71.5 ps
   * - trunk latency, gate spread
     - 125.5 ps, 5.8 ps
     - 125.6 ps, 5.8 ps
   * - port registers from the mean arrival
     - 12.2 ps
     - 12.2 ps

The ``record`` check also failed, since ``runs/signoff.csv`` had no row for ``rdc_eco1``.

Fix
---

The route stage now makes each changed net again inside the incremental window, under its own
name and with its type, rule and mark, and moves its pins onto it, so that the global router
gives every one of them guides. It stops if a changed net is left without guides, and after the
detailed route it stops on any net of two pins or more without wires, since an unrouted net
leaves no marker. Run on E01's routed database, the last check stops with
``eco1_route: 57 nets without wires``.

E02
---

E02 is ``make eco1`` with that route stage, from the patched copy's synthesis on, on the same
clean rebuild of F08's database. The cells, clock leaves and chains came out as in E01. The
route needed one attempt:

::

    eco1_route: 175 changed nets, 64 changed cells
    eco1_route: 2693 cells within 1.0 um of 64 changed cells, 632 more nets lose their wires
    eco1_route: 0 router markers
    eco1_route: 0 nets without wires
    eco1_nets: base nets with changed pins, routed again: 118
    eco1_nets: base nets with the same pins whose wiring changed: 472, 0 of them clock nets

With the new nets extracted, the worst func path at SS is the read path that the ECO widened,
``capture_word[1]`` to ``s_rsp_rdata[25]`` at +2.8 ps; F08's worst, in the FIR's third stage,
stays at +8.6 ps. ``signoff run signoff/rdc_eco1.toml --record`` ended in
``SIGNOFF PASS rdc_eco1: 28 passed`` (``lock`` not applicable in the build's clone, which has no
lock folder beside it), and ``signoff run signoff/rdc_eco1.toml --release`` on the same build at
commit 5cb6993 ended in ``SIGNOFF PASS rdc_eco1: 29 passed``, the record compared with
``runs/signoff.csv``. ``make eco1-checks`` passed every own check on the ECO database: the
four-state reset run on the patched synthesis, SLVT share 0%, the shift simulation through all
eight chains (3,578 scan flops, 705 tclk cycles), idle power at 6.93% of full load (F08 6.92%),
wake at 1.992 to 2.043 cycles, and the trunk report. ``make eco1-handoff-check`` read the ECO's
views back with release 1.2's rules, and every row passed:

::

    corner quantity     rows most optimistic port                     count  most pessimistic port                     count
    SS     setup         206           0.000 afe_sample[0]                0             0.001 ahb_hwdata[1]                0
    SS     hold          196           0.000 afe_sample[0]                0             0.001 scan_in[6]                   0
    FF     hold          196           0.000 afe_sample[0]                0             0.001 scan_in[5]                   0
    FF     output_min    184           0.000 afe_pi_code[2]               0             0.001 scan_out[7]                  0
    result: pass

.. list-table::
   :header-rows: 1

   * - figure
     - F08
     - E02
   * - setup, func SS / TT / FF
     - +8.6 / +218.6 / +267.6 ps
     - +2.8 / +218.4 / +267.5 ps
   * - hold, func SS / TT / FF
     - +23.8 / +12.0 / +5.9 ps
     - +24.1 / +12.0 / +5.8 ps
   * - hold, shift SS / TT / FF
     - +15.9 / +10.3 / +5.6 ps
     - +15.8 / +9.7 / +5.3 ps
   * - cells added, removed, moved, resized (bounds)
     - (start)
     - 57, 0, 0, 0 (57, 0, 0, none)
   * - nets rerouted (bound)
     - (start)
     - 682 (807)
   * - placed cells, utilization
     - 37,078, 55.9%
     - 37,135, 55.9%
   * - sclk insertion, skew over the registers
     - 342.8 ps, 71.5 ps
     - 342.8 ps, 71.3 ps
   * - trunk latency, gate spread, port registers from the mean
     - 125.5 ps, 5.8 ps, 12.2 ps
     - 125.6 ps, 5.8 ps, 12.1 ps
   * - static IR drop (VDD)
     - 2.451%
     - 2.451%
   * - power (sign-off's workload)
     - 64.30 mW
     - 64.32 mW
   * - scan chains
     - 8 of 446 to 447 flops
     - chains 4 and 5 at 449, the rest as F08

Fillers do not count in sign-off's ``[frozen]`` figures: on a trial pair of databases a removed,
a resized and an added filler gave no change, while a removed and a moved logic cell gave
``cells_removed=1 cells_moved=1``. The cells stage removes the 302 fillers under the new cells
and one free site either side of them, and the fill stage places 114 in what is left.

Not run: the special-wiring hold of unchanged nets from the DEF, which the route did not need,
and a ``make signoff`` of both levels from one clean checkout (release 1.3).
