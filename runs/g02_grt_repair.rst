G02: global route with clocks on M5 to M7 and repair at two corners
===================================================================

Global route of the C03 database (``make grt``, 8 threads, about 5 minutes). Three changes since
G01, each from what G01 showed. Clock nets are now routed on M5 to M7 only, where the trees were
estimated (in G01 they dropped to M2 and M3, and the trial on M5 to M7 halved the setup miss).
The stage now loads the fast corner beside the slow one, so hold is judged and repaired at FF.
And it repairs on the global-route parasitics, inside ``global_route -start_incremental`` and
``-end_incremental``, so that added and resized cells are legalized and their nets routed
again: ``repair_design``, then ``repair_timing -setup``, then ``repair_timing -hold`` with a
10 ps margin.

::

   func mode, propagated clocks, global-route parasitics, before repair
   sclk         WNS     -61.9 ps  TNS     -1888.8 ps   10604 endpoints
   path delay   WNS     -46.6 ps  TNS     -2807.6 ps     393 endpoints
   slow  setup WNS -61.9 ps  hold WNS 15.1 ps
   fast  setup WNS 218.8 ps  hold WNS -23.3 ps

   [INFO RSZ-0040] Inserted 36 buffers.
   [INFO RSZ-0051] Resized 90 instances: 14 up, 0 up match, 0 down, 76 VT
   [INFO RSZ-0046] Found 685 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1307 hold buffers.

   func mode, propagated clocks, global-route parasitics, after repair
   sclk         WNS     -15.4 ps  TNS       -58.7 ps   10604 endpoints
   path delay   WNS       7.1 ps  TNS         0.0 ps     393 endpoints
   slow  setup WNS -15.4 ps  hold WNS 27.8 ps
   fast  setup WNS 267.0 ps  hold WNS -2.4 ps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              446820        150617           33.71%             0 /  0 /  0
   M3              502054        138662           27.62%             0 /  0 /  0
   M4              391614         67482           17.23%             0 /  0 /  0
   M5              428843         29829            6.96%             0 /  0 /  0
   M6              367051         72251           19.68%             0 /  0 /  0
   M7              359241          4290            1.19%             0 /  0 /  0
   Total          2495623        463131           18.56%             0 /  0 /  0

The worst sclk paths after repair run from ``u_sector_ctrl.writeback_strobe`` to the write
data registers of the coefficient SRAMs (-15.4 ps, 10 cells and 5 buffers deep). The strobe
selects the write-back image for 384 register bits of six SRAM input registers, so most of the
path is its buffer tree. The next ones, within 5 ps of closing, are FIR stage-2 rows and the
baseline loop's state update. The fast corner was repaired to -2.4 ps of hold (3.7 ps in all),
which leaves a few endpoints for the routed database.

.. list-table:: Against G01
   :header-rows: 1

   * - figure
     - G01 (C02 database)
     - G02 before repair
     - G02 after repair
   * - overflow
     - 0
     - 0
     - 0
   * - sclk WNS (SS)
     - -135.2 ps
     - -61.9 ps
     - -15.4 ps
   * - path delay WNS (SS)
     - -153.0 ps
     - -46.6 ps
     - +7.1 ps
   * - hold WNS
     - -6.8 ps (SS only)
     - -23.3 ps (FF)
     - -2.4 ps (FF), +27.8 ps (SS)
   * - wire length
     - 322,657 um
     - 
     - 324,518 um

The setup miss was small enough, with no overflow, to start detailed routing (R01).
