F08: own-tree roots out of the SRAM row, routed repair beside its cells; SIGNOFF PASS
=====================================================================================

``make signoff`` on a clone of commit 041933d (F07's flow with the own trees' roots kept out of
the SRAM row), carried on in the same clone at ac4f447 once the first routed repair had shown
what that commit fixes: the clone rebuilt only the stages whose inputs had changed, from ``eco``
on. A second clone of ac4f447, started from nothing while the first went on, is the clean run
(below).

.. list-table::
   :header-rows: 1

   * - commit
     - what it changed
     - stages rebuilt in the first clone
   * - 041933d
     - an own tree's root keeps 10 um from every macro (``CTS_OWN_ROOT_KEEPOUT``)
     - synthesis to ``eco``, stopped in ``eco_shift`` once ``eco``'s route was read
   * - ac4f447
     - the routed repair also reroutes the nets of the cells beside its changed cells, and stops
       on a pin left without access or on router markers (``eco_route.tcl``)
     - ``eco`` to sign-off
   * - 3909e16, then the record
     - pending list emptied; figures recorded from this build (``runs/signoff.csv``)
     - none (sign-off only)

The miss it closes
------------------

F07's sign-off failed ``ir`` alone: VSS 2.5406% against 2.5% at ``gate_coef_root``, the
coefficient tree's root buffer (a BUFx16f driving nine branches). The clock stage places a root
at the centre of its branches (turned by 45 degrees), which for that tree is (124.5, 17.9) um,
inside ``u_sram_c3``; legalization moved it into the 16 um channel between ``u_sram_c3`` and
``u_sram_c4``. F07's VSS voltage file (sign-off's ``ir/VSS.voltage.csv``), binned by 10 um,
reads 1.6 to 1.9% in the SRAM row's channels without that cell and 1.0 to 1.3% in the band 10 to
20 um above the row, so the root's current alone took that spot over the limit.

Fix: a root point within ``CTS_OWN_ROOT_KEEPOUT`` (10 um) of any macro goes to the nearest point
on the edge of a keep-out box that lies in the core and in no other keep-out; keep-outs of
neighbouring SRAMs overlap across the 16 um channels, so a channel is no way out. Tried on F07's
trunk database before the run: (124.5, 17.9) went to (124.5, 54.2), 10 um above the row; the
loops and FIR roots, (97.5, 73.0) and (102.2, 66.3), stayed. In the run::

   own tree u_gate_coef    1035 registers in 71 leaves below 9 branches, root at (124.5, 54.2), moved from (124.5, 17.9) out of the macros' keep-out
   own tree u_gate_loops    536 registers in 37 leaves below 7 branches, root at (97.5, 73.0)
   own tree u_gate_fir      687 registers in 50 leaves below 7 branches, root at (102.2, 66.3)
   target mean 310.3 ps
   cells added: 333 by the tree builder, 8 SRAM clock buffers, 15 pads, 94 by repair

Result at sign-off: VSS 2.2473% (15.7 mV) at ``u_sram_c0`` (57.8, 22.9), VDD 2.451% (17.2 mV)
at ``u_sram_c2`` (107.6, 23.3), unchanged from F07's 2.452%; the VDD figure is the SRAMs' own
and leaves 0.05 points of the limit.

What it cost: the coefficient tree is the latest tree, and its root now feeds its branches from
36 um further north. Insertion rose from 330.7 ps (F07) to 342.8 ps of the 350 ps budget, and
skew over all sinks from 56.9 ps to 71.5 ps of 80 ps; the latest sink is
``u_coef_store.sram_out[0][28]`` (342.8 ps), the earliest register 247.8 ps. The shift repair
at the clock stage took 1,353 hold buffers (F07: 1,178); the cause of the difference was not
analysed.

The first routed repair (041933d)
---------------------------------

The repair itself went as in F07 (repair_design inserted 25 buffers and resized 8 cells,
repair_timing resized 27 and inserted 6 hold buffers: 65 cells new, resized or moved), but its detailed route stopped on a pin without an access point, on a cell the
repair had not touched::

   [ERROR DRT-1231] Pin u_coef_store.sram_wdata\[4\]\[42\]$_DFFE_PP_/SE does not have access point
   eco: detailed route of the changed nets stopped (DRT-1231); every net is routed again
   eco: 37432 nets routed again
   [INFO DRT-0199]   Number of violations = 8057.
   ...
   [INFO DRT-0199]   Number of violations = 516.     (iterations 4 to 64)

The fallback, every net routed again from the guides in the same session, stalled at 516
markers (140 shorts and 99 end-of-line keep-outs on M2, 72 shorts on M6, spacing on M1 to M3,
around the supply rails and the west end of the trunk) and the stage did not stop on them. The
clone was stopped in ``eco_shift``.

Fix (ac4f447): the repair's route also takes the nets of every cell within ``ECO_ROUTE_HALO``
(1 um) of a changed cell in its row and the rows above and below (clock nets keep their wires);
on a stop it widens the halo three times, clock nets included, and tries once more; a second stop
or any marker left after the route ends the stage with an error. The full reroute is gone. The
same holds for the last-hold stages. In this run no stop occurred::

   eco             65 changed cells, 551 cells beside them, 864 nets rerouted;
                   markers 2,889 / 152 / 104 / 0 in four iterations
   eco_shift       90 hold buffers, 93 changed cells, 351 beside them, 405 nets;
                   markers 651 / 57 / 44 / 4 / 4 / 0
   eco_hold_shift  no register pin below 5 ps of hold in shift
   eco_hold        no register pin below 5 ps of hold in func

Whether the wider reroute prevents DRT-1231 in general is not shown: one run is one case.

Stages and timing
-----------------

SS with OCV unless named; after routing on extracted parasitics::

   grt             func setup -35.2 ps before repair, -20.3 ps after (F07: -31.0, -40.0 ps); 0 overflow
   route           0 router markers; func setup -12.0 ps at SS before the repair (F07: -26.5 ps)
   eco             func setup +8.4 / +218.2 / +267.3 ps, hold +9.0 / +11.1 / +5.8 ps (SS / TT / FF);
                   shift hold -24.0 / -16.4 / -17.5 ps
   eco_shift       func setup +8.6 ps, hold +23.8 / +12.0 / +5.9 ps;
                   shift hold +15.9 / +10.3 / +5.6 ps, shift setup +4,482.1 ps

Sign-off
--------

On the build at ac4f447, with F07's pending row still listed (``make signoff``)::

   PASS  record       20 of 20 items passed, 0 s
   FAIL  ir           2 of 3 items passed, 472 s
           fail pending/drop/VSS: nothing fails under the pending row rdc:ir:drop/VSS: remove the row
   SIGNOFF FAIL rdc (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``ir`` row then asked to be removed, and F07's recorded figures still held within their
tolerances. With the pending list emptied (3909e16), ``signoff run signoff/rdc.toml --record``
on the same build wrote this build's figures to ``runs/signoff.csv``::

   SIGNOFF PASS rdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and with that file committed (8544f9d), ``signoff run signoff/rdc.toml`` on the same build::

   PASS  slack        36 of 36 items passed, 128 s
   PASS  routing      5 of 5 items passed, 457 s
   PASS  drc          3 of 3 items passed, 532 s
   PASS  ir           2 of 2 items passed, 547 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks on the final design (``make final-checks``): four-state reset run (48 of 594 reset
flops unknown, as before; every output known), SLVT share 0% (8,594 LVT, 28,484 RVT), shift
simulation of all eight chains, idle power 6.92% of load (1.135 of 16.408 mW, SRAMs left out),
wake 2.043 cycles at most (coefficient region; the others 1.992 to 2.008), and the trunk
report::

   trunk latency, pin to endpoint (late)               125.5 ps   limit  150.0 ps   pass
   endpoint arrival spread (late)                        5.8 ps   limit   20.0 ps   pass
   insertion, pin to any sink (late)                   342.8 ps   limit  350.0 ps   pass
   skew over the registers (midpoint)                   71.5 ps   limit   80.0 ps   pass
   skew over all sinks, SRAMs included (midpoint)       71.5 ps   limit   80.0 ps   pass
   port registers from the mean arrival                 12.2 ps   limit   47.1 ps   pass

Other figures: 37,078 placed cells, 4,869 um2 of cells, 55.9% utilization, 64.3 mW, clock-pin
slew 29.7 ps at TT, sclk port registers within 34.9 ps of the mean arrival at sign-off (SS), 0 router markers, no deck marker beyond a stock block's in the windows drawn.

Release run and hand-off views
------------------------------

On the same build, ``signoff run signoff/rdc.toml --release``::

   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` wrote the views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC of both
modes, trunk report), and ``make handoff-check`` read them back::

   layout   pass
   lib_slow pass
   lib_fast pass
   ports    FAIL SS setup, SS hold, SS output_max, SS output_min, FF setup, FF hold, FF output_max, FF output_min
   trunk    pass
   headers  pass

   corner quantity     rows    worst  port                      over  without derates
   SS     setup         103    -36.8  ahb_haddr[2]               103            -13.9
   SS     hold           98    -25.7  scan_in[7]                  98              9.9
   SS     output_max     92     16.1  det_sample[18]              92             15.4
   SS     output_min     92     34.4  det_sample[3]               92             36.2
   FF     setup         103    -18.7  ahb_haddr[0]               102             -3.0
   FF     hold           98    -14.9  scan_in[7]                  97              2.8
   FF     output_max     92      7.1  det_sample[2]               84              6.8
   FF     output_min     92     17.7  ahb_hreadyout               92             18.6

The port-timing differences are of the same kind and size as F05's (inputs up to 38.9 ps
optimistic at SS, outputs' earliest change up to 35.3 ps): the model writer sets the derates
aside and gives each output one clock-to-output time. They stay a listed miss.

The clean run
-------------

A clone of ac4f447, started from an empty build folder while the first clone was in its
repair stages, wrote every file identical byte for byte (SHA-256) to the first clone's, from
``synth.v`` through ``place``, ``scan``, the clock stages, ``grt``, ``route``, the four repair
stages and ``fill`` to ``final.odb``, which sign-off reads. Its ``final.spef`` differs only in the
``*DATE`` line. The two GDS files have the same 6,868,382 records and differ in 127 of them, all
time stamps of the library header (BGNLIB, 1) and of the structures (BGNSTR, 126).
Its ``make signoff`` ran sign-off with the ``ir`` pending row still listed and failed on that
row alone, as the first clone's did; its own checks all passed, with the same figures. At
2d3edc4 (pending list empty, figures recorded), ``signoff run signoff/rdc.toml`` on the clean
build::

   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At the release commit, 766e03c (records and notes only since 2d3edc4),
``signoff run signoff/rdc.toml --release`` on the clean build::

   SIGNOFF PASS rdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
