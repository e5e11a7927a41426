F01: first full pass to GDS and sign-off
========================================

The first run of every stage from synthesis to GDS, on commit 5e9b62d (the RTL with the
regional gates opening on the controller's next state), built from scratch in its own folder
with 8 threads: about 31 minutes to the routed database and 27 more for the repair on the
routed design, fill, extraction and the GDS. ``signoff run signoff/rdc.toml`` then ran every
check in both modes at SS, TT and FF in about 9 minutes. The run is named ``flow_c`` in the
logs. Its verdict was SIGNOFF FAIL, with 23 checks passed and six failed.

Stages
------

::

   floorplan: cells 33820 (4275.9 um2), macros 8 (5617.9 um2)
   floorplan: core 196.560 x 96.120 um, die 200.880 x 100.440 um
   trunk: latency 141.1 ps, spread 5.6 ps (SS, late with OCV)

   clock trees and repair (func, SS, placement parasitics)
   sclk         WNS       2.9 ps  TNS         0.0 ps   10604 endpoints
   hold WNS 14.8 ps  TNS 0.0 ps

   shift hold repair on the clock-tree database
   slow  setup WNS 4415.0 ps  hold WNS -145.4 ps
   fast  setup WNS 4533.8 ps  hold WNS -90.8 ps
   [INFO RSZ-0046] Found 742 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1804 hold buffers.
   slow  setup WNS 4415.0 ps  hold WNS 14.4 ps
   fast  setup WNS 4533.8 ps  hold WNS 9.9 ps

   global route and repair (func)
   slow  setup WNS -41.1 ps  hold WNS 14.1 ps      before repair
   fast  setup WNS 239.8 ps  hold WNS -8.0 ps
   slow  setup WNS -12.3 ps  hold WNS 10.2 ps      after repair, 187 cells added
   fast  setup WNS 247.7 ps  hold WNS 2.8 ps
   Total          2495645        461094           18.48%             0 /  0 /  0

   detailed route: 0 violations, 268,956 um, 370,344 vias, 17.7 minutes

   repair on the routed design (func, extracted)
   slow  setup WNS -8.3 ps  hold WNS 5.5 ps
   [INFO RSZ-0038] Inserted 24 buffers in 23 nets.
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 32 cells new, resized or moved
   detailed route again from the guides: 0 violations, 19.9 minutes

The shift repair is the largest step. In shift every register is clocked by tclk, and the hclk
and refclk trees arrive about 200 ps before the sclk tree, so every path from their registers
into sclk registers (the crossings of the functional mode) needs hold delay; the same repair
also takes the SRAM input and scan-path hold that global route would otherwise repair.

Sign-off
--------

::

   PASS  lock, design, bench, coverage (99.5% lines, 99.0% branches), mutants (90%, control 80%)
   PASS  gatesim (22 of 22), size, equiv, rtl, structure, crossings
   PASS  placement, macros, grid, routing (0 router violations), lvs, power, corners,
         parasitics, electrical, constrained, exceptions, goals
   FAIL  slack        hold/shift/SS: -0.015968 ns, scan_in[5] to
                      u_fir.phase_sum[3].stage3_level[0].rows[16]$_DFF_P_/SI; 2 of 11278 endpoints
                      output_hold/shift/FF: -0.00375 ns, irq$_SDFF_PP0_/QN to irq
   FAIL  clocks       slew/func/TT: 72.687 ps (at most 60), rg$_DFF_P_/CLK; 3 of 3564 pins over
   FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  drc          rule/M6.W.2: 17; rule/V1.S.3: 10; rule/V7.M7.EN.1: 3; stock blocks have none
   FAIL  ir           drop/VDD: 14.083 % (at most 2.5), 98.6 mV at clkbuf_4_2__f_clk_capture
                      drop/VSS: 12.218 % (at most 2.5), 85.5 mV
   ERROR record       runs/signoff.csv has no row for rdc

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func (SS / TT / FF)
     - +10.3 / +196.0 / +254.2 ps
   * - hold slack, func (SS / TT / FF)
     - +5.1 / +6.1 / +4.8 ps
   * - hold slack, shift (SS / TT / FF)
     - -16.0 / -8.6 / -6.9 ps
   * - placed cells, cell area, utilization
     - 37,062 cells, 4,862.3 um2, 55.9%
   * - wire length, vias
     - 268,574 um, 370,871
   * - power in the workload's load window (TT)
     - 63.9 mW, of which 47.9 mW in the SRAMs
   * - sclk trunk, insertion, skew, port registers (routed, extracted, SS with OCV)
     - 120.0 ps, 331.1 ps, 55.6 ps, 17.3 ps from the mean

The worst setup paths at SS, all met:

::

   slack     startpoint                 endpoint                                               deep bufs
      10.3   tap_digits[90]$_DFF_P_     u_fir.phase_sum[1].stage3_level[0].rows[158]$_DFF_P_/D   15    3
      10.8   tap_digits[69]$_DFF_P_     u_fir.phase_sum[0].stage3_level[0].rows[81]$_DFF_P_/D    16    5
      11.6   u_coef_store.sram_out[1][48]$_DFFE_PP_   u_slicer.feedback[0][8]$_DFFE_PP_/D      20    5

Diagnosis and fixes
-------------------

The static drop of 14% came from the power grid: the rails were M1 alone, fed only where the M7
risers stand every 40 um, so a rail ran 20 um of 18 nm metal to its nearest feed. The grid now
adds M2 rails and an M5 and M6 mesh every 5.4 um between the rails and the risers. On the same
placed design with the same estimated load, OpenROAD's static analysis fell from 258% to 10.1%
on VDD (the load there is about twice the workload's, so only the ratio counts). Of the DRC
markers, the M6 width and V7 enclosure markers all stand over coefficient SRAM c2, where the
SRAM grid stacked vias from its M5 stripes straight to the M8 straps and drew M6 pads wider
than 640 nm. The SRAMs' M4 supply pins now meet the mesh's own M5 stripes instead. The ten
V1 corner-spacing markers lie in the logic and were not diagnosed further in this run.

The shift misses are two scan-in paths and one output, which routing slowed by up to 26 ps
after the shift repair had left 10 ps; its margin is now 30 ps. The sdc failures asked for
budgets of the scan ports, which signoff/rdc.toml now gives in both modes. The record check
needs ``--record`` on the run whose figures are committed.

The clock-pin slew at TT (72.7 ps against 60 ps) is on one leaf of the port tree,
``clknet_3_2_0_clk_port``, whose seven sinks (``rg``, ``u_input.v0`` and the VGA code
register among them) lie along the north and west edges. It was not mended in this run.
