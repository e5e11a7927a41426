R01: first detailed route, stopped on the trunk's wire width
============================================================

The first detailed route (``make route``, 8 threads) of the G02 database. The router cleared
8,170 markers after its first pass to 39 by the eleventh iteration, and then stayed at 39
through the stubborn-tile passes, all of one kind:

::

   [INFO DRT-0199]   Number of violations = 50.
   [INFO DRT-0199]   Number of violations = 39.
   Viol/Layer          M4     M5
   Rect Only            3     36

The technology LEF gives M2 to M7 a width table (on M5: 0.024, 0.12, 0.216 um and so on) and
the rectangle-only rule. The trunk's routing rule asked for twice the minimum width (0.048 um
on M5, 0.064 um on M6 and M7), which is not in the table, so the wide trunk wires and their vias
could only join in shapes that are not rectangles. The other clock nets and the signal nets
use the minimum width. The run was stopped at the twelfth iteration, since the router could not
remove markers that the rule itself caused, and no report was written.

The trunk rule now keeps the layer's own width and doubles only the spacing. The trunk buffers'
nets were also renamed at the same time (a net had the same name as its buffer, which the
written netlist cannot hold, found by sign-off's netlist read on the clock-tree database).
Both changes rebuilt the trunk, the trees and the global route; the trunk's estimated latency
rose from 126.0 to 146.8 ps against the 150 ps budget with the narrower wires.

The same route of the rebuilt database (R02) reached 0 markers. Its first attempt ended at the
fill step (``DPL-0050 No fillers found for RVTN``), because only the L fillers were offered for
rows that also hold R cells, and the routed database had not been written yet. The route and
the fill are now separate stages that each save a database, and every threshold flavour's
fillers are offered.
