F04: the coefficient tree's lower target, stopped at global route
==================================================================

``make signoff`` on a clean clone of commit cfecca5, which pads the coefficient tree to 10 ps
below the common target (F03 had missed insertion by 0.7 ps on its SRAM clock pins) and sets the
grid's M8 and M9 resistance in the right units. It stopped after 27 minutes, in the global route
stage::

   slow  setup WNS -43.5 ps  hold WNS 10.2 ps
   fast  setup WNS 252.5 ps  hold WNS -10.2 ps
   [INFO RSZ-0038] Inserted 50 buffers in 19 nets.
   [INFO RSZ-0040] Inserted 24 buffers.
   [INFO RSZ-0032] Inserted 295 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first global route of the stage had ended with no overflow, as in F03. The repair added 369
cells, against 371 in F03, and the incremental route that follows it, which only routes the nets
that the repair touched, could not find room for them after legalization had moved cells by up to
16 um; unlike the stage's first route it was not allowed to end congested. The lower target of
the coefficient tree itself shows in the FF hold misses before repair: the SRAM output registers
on that tree now clock about 10 ps earlier against the set registers that they load.

Fix. The incremental pass may now end congested, and a full global route with the stage's
congestion iterations follows it, which stops the flow if any overflow is left. The run with it
is F05.
