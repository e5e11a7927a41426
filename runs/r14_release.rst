R14: release 1.4 from a clean checkout
======================================

Release 1.4 is the three levels with the zone start mend, signed off by one ``make signoff``
from a clean clone of commit 15a13b7 with an empty build folder. The run used the flow's fixed
thread counts (8 for the stages, 4 for each sign-off lane) and took 2 hours 36 minutes, from
01:18 to the end of the spare level's own checks at 03:55.

.. list-table::
   :header-rows: 1

   * - part of ``make signoff``
     - ended
     - result
   * - base flow to GDS and timing views
     - 02:34
     - ``final.odb`` build ``04199ee7afd3``, equal byte for byte to F08's
   * - ``signoff-rdc``
     - 02:58
     - SIGNOFF PASS at ``rdc`` (29 checks); own checks pass, idle power 8.59% at SS
   * - ``eco1`` to GDS
     - 02:52
     - ``final.odb`` build ``b7e286fe96b9``, equal byte for byte to Z02's
   * - ``signoff-rdc_eco1``
     - 03:16
     - SIGNOFF PASS at ``rdc_eco1`` (30 checks); own checks pass, idle power 8.60% at SS
   * - ``spare`` to GDS
     - 03:24
     - ``final.odb`` build ``426962c7dc06``, equal byte for byte to Z02's
   * - ``signoff-rdc_spare``
     - 03:55
     - SIGNOFF PASS at ``rdc_spare`` (30 checks); own checks pass, idle power 8.62% at SS

The three databases repeat Z01's and Z02's exactly, so every figure of those runs holds for this
build. ``make signoff`` ended with status 0.

Hand-off and release checks
---------------------------

The clone was then moved to commit cdd4c55, which changes only the README, the run records and a
comment in ``flow/eco1.mk``, and ``signoff run --release`` ran on this build at each level:

::

    signoff run signoff/rdc.toml --release        SIGNOFF PASS rdc: 29 passed (16 min 32 s, 4 threads)
    signoff run signoff/rdc_eco1.toml --release   SIGNOFF PASS rdc_eco1: 30 passed (16 min 50 s, 4 threads)
    signoff run signoff/rdc_spare.toml --release  SIGNOFF PASS rdc_spare: 30 passed (18 min 27 s, 4 threads)

The runs left the checkout unchanged, the record (``runs/signoff.csv``) among it.
``make eco1-handoff-check`` and ``make spare-handoff-check`` then wrote both ECO levels' views
and read them back. Every row passed at both levels, with no model optimistic and at most
0.001 ps pessimistic:

::

    layout pass, lib_slow pass, lib_fast pass, ports pass, trunk pass, headers pass

Not run here: the base level's ``make handoff-check``. The base's views come from the same
``final.odb`` as release 1.2's, which passed in H01.
