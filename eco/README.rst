ECO patches
===========

The frozen design's sources (``design.json``, ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``doc/``) stay as they were signed off, so that ``make`` rebuilds the frozen database. A
functional change after sign-off is a patch here. ``make eco-src`` copies the frozen sources to
``build/eco/src`` and applies the patch there, and the ECO's stages (``flow/eco1.mk``) and its
sign-off configuration work on that copy.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - level
   * - ``loop_status.patch``
     - ECO 1, the loop status flags in LOOP_STATUS[27:24], with the bench, model, cases and
       documents that go with them
     - ``rdc_eco1``

A patch is written from an edited checkout by ``scripts/eco_patch.sh``, which also moves the
copy's design description and the bench's case folder to ``build/eco/src``. The case files in
the patch come from the copy's ``model/gen_cases.py``, and ``make eco-mutants`` checks that they
still agree with it.

``make eco-probes`` runs the copy's probe bench on the copy's RTL. Besides the base's probes, it
compares the four flag registers with the cases' ``status.hex`` at every sclk edge of a playback,
which the sign-off bench can only sample through LOOP_STATUS reads.

The probe bench also holds the design to the rule that keeps a flag's set away from its clear:
at no sclk edge does the set load strobe (``set_load``) come with a valid update of I
(``valid9``) or with a flag's set condition (``valid10``, ``det_valid``). A flag whose set beats
the clear on one edge passes every other check, because the sector sequence never lets the two
meet, so this check is what that surviving mutant rests on. It was added to
``loop_status.patch`` after release 1.3, in the probe bench and its script only, so the copy's
RTL, design description and cases are as signed off, and ``make eco1-synth`` gives release 1.3's
netlist byte for byte. To see it fail once, a scratch copy of the probe bench forced
``set_load`` high for one cycle in mid-sector, after ``valid10`` had risen. Every run that plays
a case then failed, for example::

   BENCH FAIL [961.886 ns, sclk cycle 1022] set load at sclk edge 1023 meets a valid update: valid9 1, valid10 1, det_valid 1
