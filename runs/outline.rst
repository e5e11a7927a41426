Outline at RTL freeze
=====================

The outline is sized by ``flow/scripts/floorplan.py`` from the synthesized netlist of the frozen
RTL (commit bcf1c15, FIR_TAPS 10), for 53% starting utilization of the core by the standard
cells, the eight SRAMs and the well taps, at an aspect of 2:1 with a 2.16 um margin. The
figures are read from ``build/flow/floorplan.odb`` and ``build/flow/place.odb`` of run C03.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, synthesized (plain flops)
     - 4,317.4 um2 (34,475 cells)
   * - SRAM macros, 8 x fakeram_256x64 (16.72 x 42.0 um)
     - 5,617.9 um2
   * - well taps, 2,608
     - 76.0 um2
   * - core, width x height
     - 196.56 x 96.12 um, 18,893.3 um2
   * - die, width x height
     - **200.88 x 100.44 um, 20,176.4 um2**
   * - starting utilization
     - 53.0%
   * - after the scan flops are swapped in (4,586.3 um2 of cells)
     - 54.4%
   * - placed, with port buffers and repair (4,676.8 um2 of cells)
     - 54.9%

``scripts/check_floorplan.py`` holds the placed design to the outline (2:1 within 2%) and to the
starting utilization within one point, in CI.
