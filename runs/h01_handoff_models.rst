H01: timing models that are never optimistic
=============================================

Release 1.1's Liberty models were OpenSTA's model writer's output as it stands, and the
read-back found them optimistic against the flat routed design by up to 36.8 ps on input setup,
25.7 ps on input hold and 34.4 ps on the earliest output change at SS. This run finds what the
writer leaves out, replaces the models by a late and an early model per corner whose arcs carry
the flat design's own port timing, and tightens the read-back so that it allows no optimism.
No database changes: everything here is made from run F08's ``final.odb`` (build
``04199ee7afd3``), copied from the clean clone of ac4f447.

What the writer leaves out
--------------------------

The writer was run three times in one session on F08's database at SS, with the constraints'
derates (0.95 early, 1.05 late), with none, and with 0.5 and 2.0. The three files are the same
byte for byte::

   9b76e0a35aba53f5984cefd07ab63c74  derates_0p5_2p0.lib
   9b76e0a35aba53f5984cefd07ab63c74  with_derates.lib
   9b76e0a35aba53f5984cefd07ab63c74  without_derates.lib

So every figure in the model is taken without derates. That makes the setup requirement low by
the late derate on the data path and the early derate on the capture clock, about 5% of each
(the 36.8 ps at SS), and the hold requirement low the other way (25.7 ps).

Each output has one ``rising_edge`` arc, and it is the latest path. For ``det_sample[3]`` the
model has a single ``cell_rise`` and ``cell_fall`` table (487.58 ps at 5.76 fF, rising), while
the flat design's latest and earliest changes at SS with OCV come through different paths and
derates::

   report_checks -to det_sample[3] -path_delay max   499.1 data arrival time (fall)
   report_checks -to det_sample[3] -path_delay min   424.8 data arrival time (rise)

A single arc cannot carry both, and taken from the latest path it places the earliest change
late, which is optimistic for the SoC's hold.

Fix
---

``flow/scripts/handoff.tcl`` still runs the writer, one corner in a session and without the
ports' drivers, but only for the tables' shape (``rdc_<corner>_writer.lib``, in
``build/handoff_model``). ``scripts/handoff_timing.tcl`` then times both the writer's model and
the flat netlist with its SPEF in the read-back's set-up: ``rdc_func.sdc`` with its drivers and
loads on both sides, port delays and clock uncertainty at 0 ps, OCV on the flat design and no
derate on the model's instance. It writes, for every port, clock and data edge, the setup and
hold requirement or the latest and earliest change. ``scripts/handoff_model.py`` moves each
table by the difference and writes two models per corner, rounding every value to 0.001 ps on
the safe side:

- ``rdc_<corner>_late.lib``: setup from the late analysis, hold from the early one, each output's
  arc at its latest change;
- ``rdc_<corner>_early.lib``: the same setup and hold, each output's arc at its earliest change.

They are read as the maximum and minimum library (``read_liberty -max`` and ``-min``), with the
instance kept out of the SoC's derates. The generator stops on a flat figure that has no arc,
an arc without a figure, a timing type or table that it does not know, or an unparsed line. It
moved 586 tables per model (103 setup and 98 hold arcs with a rise and a fall table, 92
clock-to-output arcs with a rise and a fall table). The clock pins' clock tree path arcs are
left as the writer gives them.

The read-back now reads each corner's pair, times every port for each data edge, and fails on
any row where a model is optimistic by more than 0.002 ps (the tables' 0.001 ps step and its
own printed 0.001 ps), or pessimistic by more than the 8 ps hold uncertainty. It reports the
most optimistic and most pessimistic row per quantity and the count beyond each bound.

Read-back before and after
--------------------------

Before: release 1.1's models under the new read-back (each file as both libraries). After: the
new models of the same build. Figures in ps, positive where the model is on the unsafe side.

.. list-table::
   :header-rows: 1

   * - corner
     - quantity
     - rows
     - release 1.1, most optimistic
     - rows optimistic
     - release 1.2, most optimistic
     - release 1.2, most pessimistic
   * - SS
     - setup
     - 206
     - 38.849 (``ahb_haddr[2]``)
     - 206
     - 0.000
     - 0.001
   * - SS
     - hold
     - 196
     - 25.665 (``scan_in[7]``)
     - 196
     - 0.000
     - 0.001
   * - SS
     - latest output change
     - 184
     - 24.599 (``afe_vga_code[1]``)
     - 184
     - 0.000
     - 0.001
   * - SS
     - earliest output change
     - 184
     - 64.501 (``afe_pi_code[1]``)
     - 184
     - 0.000
     - 0.001
   * - FF
     - setup
     - 206
     - 18.716 (``ahb_haddr[0]``)
     - 206
     - 0.000
     - 0.001
   * - FF
     - hold
     - 196
     - 14.877 (``scan_in[7]``)
     - 196
     - 0.000
     - 0.001
   * - FF
     - latest output change
     - 184
     - 14.838 (``afe_vga_code[1]``)
     - 184
     - 0.000
     - 0.001
   * - FF
     - earliest output change
     - 184
     - 33.523 (``afe_vga_code[1]``)
     - 184
     - 0.000
     - 0.001

Release 1.1's latest output change shows as optimistic here and not in its own read-back
because the new read-back gives the model's instance no derate. Release 1.1 expected the SoC to
derate the model, which put its outputs 14 ps late, but nothing could derate its setup and hold
arcs or bring in the early paths.

The new read-back's summary on release 1.2's models::

   layout   pass
   lib_slow pass
   lib_fast pass
   ports    pass
   trunk    pass
   headers  pass

Seen to fail
------------

- Release 1.1's models: ``ports FAIL SS setup optimistic, SS hold optimistic, SS output_max
  optimistic, SS output_min optimistic, FF setup optimistic, ...`` (all eight quantities).
- Release 1.2's models with one arc made 1 ps optimistic (``afe_sample[0]``'s hold at FF, rise,
  121.436 to 120.436 ps in ``rdc_fast_early.lib``): ``FF hold 196 1.000 afe_sample[0] 1``,
  ``ports FAIL FF hold optimistic``.
- The writer's tables written with the ports' drivers in the constraints (the fault of a model
  that counts the SoC's clock driver into its arcs): optimistic in every quantity at both
  corners, up to 75.956 ps on the earliest output change at SS, and pessimistic beyond 8 ps on
  setup and the latest output change.

Release 1.2
-----------

At commit 8a2feae, in a fresh clone whose flow folder is a copy of the clean clone's F08 build
(``final.odb`` build ``04199ee7afd3``), ``make handoff`` wrote the views, each model byte for
byte as in the runs above, and ``make handoff-check`` passed every row. Then::

   signoff run signoff/rdc.toml --release -j 6 --out build/signoff/release
   PASS  slack        36 of 36 items passed, 191 s
   PASS  drc          3 of 3 items passed, 929 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The views of release 1.2 (sha256, first 16 digits)::

   2050ba379d73e85c  rdc_fast_early.lib
   5365b5203fb6868a  rdc_fast_late.lib
   eafca64c29732998  rdc_slow_early.lib
   72a225a0230afaef  rdc_slow_late.lib
   948f92c1b009094b  rdc.gds
   e7307438f23a6e84  rdc.lef
   ed09e1e50bb59684  rdc.v
   078eb805ae44d676  rdc.spef
   1763cbe1b9eaae61  rdc_func.sdc
   09915f7dc25f2807  rdc_shift.sdc
   feef050e951f08d9  trunk_report.txt

Not checked
-----------

The read-back judges the models at the constraints' drivers and 5 fF loads only. Away from them
the tables keep the writer's slope against load, which nothing here compares with the flat
design. The clock tree path arcs are the writer's figures without derates and are not compared.
