ECO patches
===========

The frozen design's sources (``design.json``, ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``doc/``) stay as they were signed off, so that ``make`` rebuilds the frozen database. A
functional change after sign-off is a patch here. make copies the frozen sources to a folder of
the ECO's own and applies the patches there, and the ECO's stages and its sign-off
configuration work on that copy.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - written against
     - copy (make target)
     - level
   * - ``loop_status.patch``
     - ECO 1, the loop status flags in LOOP_STATUS[27:24], with the bench, model, cases and
       documents that go with them
     - the frozen sources
     - ``build/eco/src`` (``eco-src``)
     - ``rdc_eco1``
   * - ``zone_start.patch``
     - the zone start mend: a ZONE_CTRL start answered OKAY sets BUSY and clears DONE whatever
       REFCLK_READY shows at its data phase, with the bench case that sweeps a start across a
       refclk reset and the specification's account of the changed cones and the ECO's bounds
     - ECO 1's copy
     - ``build/eco/src`` (``eco-src``), after ``loop_status.patch``
     - ``rdc_eco1``
   * - ``gain_status.patch``
     - ECO 2, the gain loop flags in LOOP_STATUS[29:28], with the bench, model, cases and
       documents that go with them
     - ECO 1's copy
     - ``build/eco2/src`` (``eco2-src``)
     - ``rdc_eco2``

ECO 1's copy
------------

``make eco-src`` copies the frozen sources to ``build/eco/src`` and applies
``loop_status.patch``, then ``zone_start.patch``. The patch names that folder in the copy's design description and in the
bench's case folder, so the copy runs from the project's root like the frozen design. ECO 1's
stages (``flow/eco1.mk``) synthesize it and work on the base's routed database.

ECO 2's copy
------------

ECO 2 must leave ECO 1 alone: a further patch on ``build/eco/src`` would change ECO 1's
synthesis and so rebuild ``rdc_eco1`` with the gain flags in it. ``make eco2-src``
(``flow/eco2_src.mk``) therefore makes a copy of its own in ``build/eco2/src``. It copies the
frozen sources as ``eco-src`` does, applies ``loop_status.patch`` and ``zone_start.patch`` with
``build/eco/src`` replaced by ``build/eco2/src`` in the patch text, and then applies
``gain_status.patch``. Since
``gain_status.patch`` is written against that ECO 1 copy, it holds no hunk of ECO 1. It leaves
the design description as ECO 1 has it, because the bench already has its twelve runs, so the
gain flags' case is played by the ``loop_flags`` run after its own case. ``eco2-mutants``,
``eco2-probes``, ``eco2-synth`` (the base's synthesis script, into ``build/eco2/flow/synth.v``)
and ``eco2-early`` work on this copy, and CI runs them after ECO 1's targets.

Compared with ECO 1's synthesis before the zone start mend, by the random signatures that ECO
1's cell stage uses, ECO 2's keeps every register of ECO 1 under its name, adds ``gain_sat`` and ``last_gain_sat``, and
changes no register input but ``s_rsp_rdata[29:28]``. The names matter, so the flags are
written in the timing loop: with ``valid9`` passed to the gain loop through a port, its register
took the gain loop's name and every cone behind it compared as changed. The new cones take 31
gates, 5 of them inverters of nets that ECO 1 already has, so the change is 33 cells against the
plan's two flops and about 40 gates. The two netlists differ by a few hundred cells in all,
because ABC maps the whole design afresh.

Writing a patch
---------------

Patches are written by ``scripts/eco_patch.sh``. ``loop_status.patch`` came from an edited
checkout::

   scripts/eco_patch.sh EDITED_CHECKOUT eco/loop_status.patch

which also moves the copy's design description and the bench's case folder to
``build/eco/src``. A later patch is written from an edited copy, against the frozen sources
with the earlier patches applied in its folder as make applies them. For ECO 2::

   make eco2-src
   # edit build/eco2/src, then regenerate its cases
   python3 build/eco2/src/model/gen_cases.py
   scripts/eco_patch.sh build/eco2/src eco/gain_status.patch build/eco2/src \
       eco/loop_status.patch eco/zone_start.patch

and ``zone_start.patch`` came from ECO 1's copy in the same way::

   scripts/eco_patch.sh build/eco/src eco/zone_start.patch build/eco/src eco/loop_status.patch

The script leaves Python caches and the backups and rejects that a ``patch`` run leaves
(``*.orig``, ``*.rej``) out of the patch, and names on its error output each one left out.
The only new files in the patches are case files: ``loop_status.patch`` adds the
``loop_flags`` case and a ``status.hex`` to seven other cases, ``gain_status.patch`` adds the
``gain_flags`` case, and ``zone_start.patch`` adds none. Written again by the script from clean
copies (for ``loop_status.patch``, the frozen sources with it applied and the copy's two paths
set back), ``loop_status.patch`` and ``zone_start.patch`` come out byte for byte.

Note that ``make eco2-src`` builds the copy again whenever a patch or a frozen source changes,
so edits must be in the patch before that. The case files in a patch come from the copy's
``model/gen_cases.py``, and ``make eco-mutants`` and ``make eco2-mutants`` check that they still
agree with it.

Probe benches
-------------

``make eco-probes`` and ``make eco2-probes`` run each copy's probe bench on its RTL. Besides the
base's probes, it compares the flag registers (four in ECO 1's copy, six in ECO 2's) with the
cases' ``status.hex`` at every sclk edge of a playback, which the sign-off bench can only sample
through LOOP_STATUS reads.

Both probe benches also hold the design to the rule that keeps a flag's set away from its
clear: at no sclk edge does the set load strobe (``set_load``) come with a valid update of I
(``valid9``) or with a flag's set condition (``valid10``, ``det_valid``). ECO 2's copy adds
``slicer_valid``, the update of G, and ``valid9`` is also GAIN_SAT's set condition. A flag whose
set beats the clear on one edge passes every other check, because the sector sequence never lets
the two meet, so this check is what that surviving mutant rests on. It was added to
``loop_status.patch`` after release 1.3, in the probe bench and its script only, so the copy's
RTL, design description and cases are as signed off, and ``make eco1-synth`` gives release 1.3's
netlist byte for byte. To see it fail once, a scratch copy of the probe bench forced
``set_load`` high in mid-sector, after ``valid10`` had risen. Every run that plays a case then
failed, for example::

   BENCH FAIL [961.886 ns, sclk cycle 1022] set load at sclk edge 1023 meets a valid update: valid9 1, valid10 1, det_valid 1

The same force on ECO 2's copy, after ``valid9`` had risen, gave::

   BENCH FAIL [961.886 ns, sclk cycle 1022] set load at sclk edge 1023 meets a valid update: slicer_valid 1, valid9 1, valid10 1, det_valid 1

Mutants of ECO 2's logic
------------------------

Sign-off's draw on ``rdc_eco2`` holds one mutant in the new logic (``last_gain_sat``
inverted, caught by the ``loop_flags`` run), so each change below was made by hand in a copy of
ECO 2's RTL and run on the sign-off bench and on the probe bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off bench
     - probe bench
   * - no qualifier (a loaded bound sets the flag), or ``slicer_valid`` in place of ``valid9``
     - caught
     - caught
   * - one bound dropped, or bit 0 or bit 15 left out of either bound's test
     - caught
     - caught
   * - copy dropped or stuck at 0, clear dropped, flag not sticky
     - caught
     - caught
   * - reset dropped on either register
     - caught
     - caught
   * - read bits swapped, shifted by one, read condition dropped, OR dropped
     - caught
     - caught
   * - set beats the set load's clear
     - survives
     - survives

The last one cannot show at the ports, for the reason given under probe benches. The read
condition (``loop_flags_read``) is shared with ECO 1, and its mutants are ECO 1's.
