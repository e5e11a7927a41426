V1 corner spacing in runs F01 and F02
=====================================

Sign-off's ``drc`` check runs the platform's KLayout deck on 47 of the die's 231 windows. In F01
it found ten V1.S.3 markers (corner-to-corner spacing of two V1 cuts that both lack a 5 nm M2
end-cap, 30 nm), and F02's draw found none, which proves nothing about the other windows. We
looked at what drew the markers in F01 and ran the deck's V1 rules on the whole F02 layout. The
deck that sign-off runs is the platform's deck with its tiling, deep-mode and thread lines taken
out, so the rules are the same text. The runs used KLayout 0.30.8 on the two GDS files that
sign-off had read (their hashes match its records), with the pin shapes of the metal and via
layers merged into the drawn layers as sign-off does.

::

   F01 sign-off   rule/V1.S.3: 10 of 'Min. corner-to-corner spacing between two V1 instances—
                  both without a 5 nm M2 end-cap : 30nm' at (117.90, 46.96) in rdc, (121.10, 53.71)
                  in rdc, (44.12, 48.31) in rdc and 7 more; stock blocks have none

   V1 rules alone, whole die       V1.S.3   V1.S.4   other V1 rules   time
   F01, flat, 1 thread                 28      781                0    75 s
   F01, 40 um tiles, 3 threads         28      781                0    54 s
   F02, 40 um tiles, 3 threads          0      754                0    1,227 s

   M1 to V9 sections, F02, whole die, 40 um tiles, 3 threads, 1,633 s
   59,847 markers in 12 rules: M1.S.2 (unnamed in the deck) 3,771, M1.S.6 269, M4.S.3 12,
   M4.S.4 4, M4.S.5 1,006, M5.S.5 162, V1.S.4 754, V2.M3.AUX.2 8,561, V4.M5.AUX.2 22,677,
   V5.M6.AUX.2 7,763, V6.M7.AUX.2 6,048, V7.M8.AUX.2 8,820; every rule is one that stock
   blocks break

The tiled run gives exactly the flat run's markers on F01, and its 28 V1.S.3 markers include
the ten that sign-off reported. Every one of them lies at the end of a power-grid via stack.
F01's grid had rails on M1 alone, so pdngen dropped a stack from each M7 riser to each M1 rail
it crossed, 1,826 in all. At V1 each stack is seven 18 nm cuts at a 78 nm pitch under an M2
pad that stops 2 to 5 nm past the end cuts, which the deck does not count as an end-cap. The
other cut of each pair sits on the first M2 track beside the rail, 27 nm away in y: 23 are
router vias and 5 are the cell's own V1 in SDFHx1 scan flops. Because 78 nm is not a multiple
of the 36 nm M1 pitch, the end cuts land 1 to 13 nm off those vias in x, which gives corner
distances of 27.02 to 29.97 nm against the 30 nm of V1.S.3.

The cause is gone in F02. Its grid has M2 rails over the M1 rails, joined by V1 arrays along
their whole length at a 36 nm pitch, and the mesh reaches the rails through V2 to V4, so no
stack lands on M1 any more. The M2 rail runs on past every cut (at least 9 nm past the last one
of an array), so each grid cut has its end-cap and a neighbour falls under V1.S.4 (27 nm) or
V1.S.2 (23 nm) instead of V1.S.3. The 27 nm gap to the first track meets them exactly. On the
whole F02 die no V1 marker of any rule involves a grid cut. The 754 V1.S.4 markers are router
vias against SDFHx1's own V1 (640), router vias against each other (112) and router vias
against DLLx1's V1 (2), the same classes as F01's 781 and among the rules that stock blocks
break (289 of them fall in F02's draw). No change to the grid or the router is needed for V1.

.. list-table:: V1 markers on the whole die
   :header-rows: 1

   * - figure
     - F01
     - F02
   * - V1 cuts of the grid
     - 12,782 in 1,826 riser stacks
     - 1,310,340 in 997 rail arrays
   * - V1.S.3 markers (in sign-off's draw)
     - 28 (10)
     - 0 (0)
   * - V1.S.3 pairs
     - stack end cut with router via (23) or SDFHx1 V1 (5)
     - none
   * - V1.S.4 markers, stock (in sign-off's draw)
     - 781 (314)
     - 754 (289)

The margin is thin. The first track sits exactly 27 nm from a rail cut, and where a router via
stands 9 nm off a rail cut in x the corner distance is 28.46 nm, which passes only because the
rail cut has its end-cap. A grid that again lands a via stack on M1, or an M2 rail pad that ends
5 nm or less past its last cut, would bring V1.S.3 back.

Not finished or not run. The whole deck (deep mode, 3 threads) was stopped after 31.6 minutes
and 7.7 GB in the latch-up rule ACTIVE.LUP.1, which grows every device's active region by 30 um
over the whole die, about a third of the way through the deck. A flat single-thread run of the
V1 rules on F02 was stopped unfinished after 92 minutes, once the tiled run had matched flat
results on F01. In place of the whole deck, its metal and via sections (M1 to V9) ran on the
whole F02 die in 27 minutes and found no rule beyond those that stock blocks break, but the
front-end rules, V0 and the latch-up rule were not run outside sign-off's windows. The windows
that sign-off draws were not drawn again with another seed, and F01's layout was read from a
copy taken at the start of this study, because its build folder has since been reused.
