C06: own trees for the three widest regions, and insertion within budget
=======================================================================

F03 and F05 missed the 350 ps insertion budget of the specification (350.7 ps and 365.4 ps, SS
with OCV, routed and extracted). This study found where the time went on F05's routed database
(commit 3e99f37), rebuilt the local trees on F05's trunk database (``cts.trunk.odb``) with the
changed clock stage, and read each result with the trunk report at the clock stage (placement
parasitics) and, for one variant, after detailed routing and extraction.

Diagnosis
---------

On F05's routed design 51 of 3,348 sclk sinks arrived later than 350 ps (late, SS with OCV), and
608 later than 340 ps. All of the first 25 were in the coefficient tree: the SRAM clock pin of
``u_sram_c0`` (365.4 ps), then the write-data and SRAM-output registers near ``u_sram_c0`` and
``u_sram_c1`` (356 to 359 ps). Per tree, routed (midpoint of early and late):

.. list-table:: F05 routed, by endpoint
   :header-rows: 1

   * - endpoint
     - sinks
     - x span (um)
     - mean
     - latest (late)
   * - ``u_gate_coef``
     - 1,041
     - 45 to 186
     - 315.0 ps
     - 365.4 ps
   * - ``u_gate_fir``
     - 687
     - 19 to 190
     - 297.8 ps
     - 342.2 ps
   * - ``u_gate_loops``
     - 536
     - 13 to 187
     - 293.2 ps
     - 340.0 ps
   * - ``u_gate_adapt``
     - 541
     - 93 to 151
     - 306.6 ps
     - 335.3 ps
   * - ``u_gate_capture``
     - 185
     - 19 to 103
     - 297.0 ps
     - 336.8 ps
   * - ``u_buf_port``
     - 86
     - 4 to 192
     - 294.3 ps
     - 331.0 ps
   * - ``u_buf_ctrl``
     - 272
     - 100 to 162
     - 293.4 ps
     - 319.7 ps

The path to ``u_sram_c0`` ran through four buffer levels of the tree builder below the gate, with
long nets between them (65.6 um, 42.4 um and 78.3 um half perimeter), and an SRAM clock buffer
that takes about 50 ps to drive the SRAM's clock pin::

   u_gate_coef  ICGx4        in 126.8  out 160.9
   clkbuf_0     BUFx12       in 164.1  out 199.0   net  65.6 um
   clkbuf_1_0_0 BUFx12       in 213.0  out 253.4   net  42.4 um
   clkbuf_3_0_0 BUFx12       in 256.9  out 293.3   net  78.3 um
   sram_clock_buf_2 BUFx12   in 312.1  out 362.9   (u_sram_c0 clk 365.4)

Against the placement estimate, the trunk and the compact trees routed 25 to 42 ps faster, but
the long nets of the coefficient tree routed slower than estimated (14.0 ps on the 65.6 um net
against 5.0 ps, 17.7 ps on the 78.3 um net against 12.2 ps), so its mean fell only 5 ps from
the clock stage to the routed design. F05's 10 ps lower target for that tree changed nothing:
its natural mean (320.1 ps at the clock stage) was already below the common target (331.0 ps,
set by the loops tree), so it took no pad.

Fix
---

Below the three widest gates (coefficients, loops, FIR) the clock stage builds the tree itself in
three levels rather than the builder's four: registers are halved across the longer side of
their bounding box into leaves of up to 16 registers and 40 um half perimeter, leaves into
branches of up to 8 and 80 um, and a root buffer (BUFx16f) sits at the centre of its branches'
bounding box turned by 45 degrees, where the farthest branch is nearest. Every buffer sits at
the centroid of what it drives. These trees are padded branch by branch, so the far branches
take no pad and the near ones catch up with them. After the pads each SRAM clock buffer tries
every buffer-driving net of its tree and keeps the one that puts the SRAM pin nearest the
tree's register mean.

Attempts, in order
------------------

.. list-table:: Clock stage on F05's trunk database (trunk report, placement parasitics, SS with OCV)
   :header-rows: 1

   * - variant
     - common target
     - insertion (late)
     - register skew
     - all sinks
     - latest sink
   * - F05 as built (tree builder everywhere)
     - 331.0 ps
     - 390.9 ps
     - 79.1 ps
     - 79.1 ps
     - a FIR register
   * - own trees, root at the gate, clusters by count only
     - 310.3 ps
     - 369.8 ps
     - 60.6 ps
     - 60.6 ps
     - ``scan_lockup_6``
   * - own trees, clusters also by span
     - 310.3 ps
     - 367.5 ps
     - 51.6 ps
     - 56.4 ps
     - ``u_sram_c0`` clock pin
   * - and SRAM taps at the tree's mean
     - 310.3 ps
     - 369.1 ps
     - 56.2 ps
     - 56.2 ps
     - an ``u_sram_c0`` output register
   * - and root at the centre, pads by branch (committed)
     - 310.3 ps
     - 347.0 ps
     - 33.6 ps
     - 39.0 ps
     - an ``u_sram_c4`` output register

- Clusters by count only put a lock-up latch at (32.0, 90.7) into a leaf whose other registers
  lay at x = 107 to 116 um: an 84 um leaf, the latest sink. Leaves and branches are now also
  halved while they span more than 40 um or 80 um.
- With the root beside the gate, the far branches of each own tree came 25 to 30 ps after the
  near ones (coefficient branch 0 at x = 47 um: 266.1 ps at its input against 237.2 ps), and the
  pads above the root kept that spread. The root at the centre and pads by branch took the
  register skew from 56.2 ps to 33.6 ps.
- The variant with SRAM taps (fourth row) went through global route and detailed routing,
  without the repair on the routed design. Routed and extracted it read 331.9 ps of insertion, 49.1 ps of register skew and
  276.6 ps of mean arrival, against 369.1 ps, 56.2 ps and 302.9 ps at its clock stage; func
  setup at SS was -17.3 ps (TNS -154.9 ps) before the routed repair, against F05's -25.2 ps
  (TNS -156.3 ps) at the same point.
- The variant with clusters by span stopped in the incremental global route after repair with
  ``GRT-0229`` (vertical
  edge usage 65533 against a limit of 3400, the router's usage wrapping below zero). Global route
  now runs in full after repair instead of incrementally around it; F04's congestion at that
  point (``GRT-0116``) had already made the full route a part of the stage.

The committed clock stage, with every other stage, is judged on the full build from a clean
checkout in run F07.
