The project's own checks, seen to fail
======================================

Each check that the project writes was run once on a bad input and failed, as below. The
commands are run from the repository root.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_floorplan.py``
     - a copy of the placed database with ``det_valid`` moved to the west edge
     - ``MISS  pin sides and layers   det_valid west M4, not east M4``, then ``1 misses``, exit 1
   * - ``scripts/check_floorplan.py``
     - P1 moved onto P0 and 24 nm off the tracks
     - the overlap, ``138 pins off the M4 tracks`` and a 10 um channel, exit 1
   * - flow, constraint that matches nothing
     - ``get_ports fmt_gate*`` in the func constraints
     - ``get_ports fmt_gate* matches nothing``, make exit 2
   * - flow, unconstrained endpoint
     - the ``fmt_*`` input delays removed
     - ``11 unconstrained endpoints ... check_setup found unconstrained or unclocked paths``, exit 2
   * - flow, unconnected supply pin
     - a database with one VDD pin disconnected
     - ``1 supply pins unconnected``, exit 1
   * - ``model/gen_cases.py --check``
     - an edited ``wb.hex``
     - the differing file, exit 1
   * - ``tb/wake_tb.sv`` (``make wake``)
     - a copy of ``rdc_clocking.sv`` with an extra register stage on the enables
     - a worst wake of 3.979 cycles, exit 1

These runs were made on build folders outside the repository, and the bad inputs were not kept.

Later checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/reset_sim.sh`` (``make reset-sim``)
     - a copy of the synthesized netlist with the reset of ``det_valid`` removed
     - ``RESET FAIL 3.765 ns [power-up] det_valid is unknown``, ``RESET SIM FAIL 8536 failures``,
       exit 1
   * - ``scripts/slvt_share.py`` (``make slvt``)
     - a copy of the placed database with 9,000 RVT cells swapped to SLVT
     - ``SLVT FAIL share 26.476%, limit 25%``, exit 1
   * - ``scripts/scan_shift_sim.py`` (``make scan-sim``)
     - a copy of the stitched netlist with one SI pin of chain 5 moved two flops back
     - ``5    441  inverted   FAIL shifts like 440 flops``, ``scan sim: FAIL 1 chains do not
       shift as listed``, exit 1
   * - ``scripts/idle_power.sh`` (``make idle-power``)
     - a development netlist written from the clock-tree database, with the coef gate's enable
       tied to 1
     - ``coef gated clock 1600 rising edges (clk_coef)`` in the idle window, ``idle_ratio_pct
       22.03``, ``IDLE POWER FAIL idle is 22.03% of load, limit 15%``, exit 1
   * - ``scripts/idle_power.sh``
     - a SPEF path that does not exist
     - ``IDLE POWER FAIL no parasitics at build/power/missing.spef``, exit 1
   * - ``scripts/wake_netlist.sh`` (``make wake-netlist``)
     - the same development netlist with the coef gate's enable tied to 0
     - ``BENCH FAIL coef clock did not wake within 8 sclk cycles`` for each of the four read-gate
       offsets, ``WAKE FAIL the wake run did not pass on the netlist (exit 1)``, exit 1
   * - ``scripts/wake_netlist.sh``
     - a netlist passed as the SPEF
     - ``WAKE FAIL build/power/dev.v is not a SPEF file``, exit 1

The idle-power run with the enable tied to 1 was made before a last change to the script's
verdict code; the changed code was then run end to end on two good development netlists, but
not again on the bad one.
