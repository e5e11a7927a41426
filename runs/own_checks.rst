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
     - the routed base netlist with the coef gate's enable tied to 1 (run Z01)
     - ``idle_ratio_pct 23.90``, ``IDLE POWER FAIL target missed: idle is 23.90% of full load at
       SS 0.63 V 100 C, limit 15%``, exit 1
   * - ``scripts/idle_power.sh``
     - a copy of the platform with the SS sequential library replaced by the TT one (run Z01)
     - the library named as characterized at 0.7 V and 25 C, not at SS 0.63 V 100 C, exit 1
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
   * - ``flow/scripts/trunk_report.py`` (``make trunk-report``), skew
     - the routed base database with ``CTS_MAX_SKEW=70`` (run Z01)
     - both skew lines ``MISS``, ``result: MISS setup skew over register pairs 76.3 ps over
       70.0 ps; hold skew ... 77.7 ps over 70.0 ps``, exit 1
   * - ``scripts/handoff_trunk.py``, skew lines
     - a trunk report with the hold line's common-path figure altered; a report in the former
       midpoint format (run Z01)
     - ``FAIL hold skew``; ``FAIL setup skew, hold skew, skew over all sinks``
   * - ``scripts/check_floorplan.py``, frozen outline
     - the placed database checked against ``DIE_WIDTH=201.0``
     - ``MISS  frozen outline         die 200.88 x 100.44 um at (0, 0), frozen 201.00 x 100.44 um``
   * - grid stage, M8 and M9 resistance (``flow/scripts/pdn.tcl``)
     - the old values set with no Liberty read
     - ``M8 holds 3.38e-10 ohm/sq, not the 0.34 to 0.36 derived``, exit 1
   * - ``make handoff-check``, layout
     - a LEF with ``scan_out[0]`` renamed; a LEF with SIZE 200.904 and one pin rectangle past
       its GDS shape
     - the pin without a GDS label, the extra label and the netlist mismatch; the size and the
       rectangle, exit 1
   * - ``make handoff-check``, Liberty models
     - a model with the arcs of ``fmt_servo_gate`` removed; a truncated model
     - ``no arcs, not documented``; the read and link failure, exit 1
   * - ``make handoff-check``, port timing
     - the arc-removed model; the flat design against itself with one value moved by 541 ps
     - the missing setup and hold rows; the 541 ps difference, exit 1
   * - ``make handoff-check``, port timing, late and early models (run H01)
     - release 1.1's models; release 1.2's models with ``afe_sample[0]``'s hold at FF 1 ps
       lower; the writer's tables written with the ports' drivers
     - ``ports FAIL SS setup optimistic, SS hold optimistic, ...`` in all eight quantities;
       ``FF hold 196 1.000 afe_sample[0] 1`` and ``ports FAIL FF hold optimistic``; optimistic
       rows in every quantity and pessimistic ones beyond 8 ps; make exits 2 each time
   * - ``scripts/handoff_model.py`` (run H01)
     - F08's flat port timing with a line cut short; the same with a figure for an arc that the
       writer's model lacks (``det_valid`` against hclk)
     - ``unparsed line: afe_sample[0] setup sclk check rise``; ``flat port timing that the
       writer's model has no arc for: det_valid output_max hclk rise``, exit 1
   * - ``make handoff-check``, trunk report and headers
     - a report cut after ``u_buf_port``; views of an earlier build checked against another
       database
     - the missing endpoint, latency, spread and insertion; the build mismatch, exit 1
   * - ``tb/run_probes.sh`` (``make probes``)
     - RTL copies with the fir or adapt gate held open, the capture gate opening for coefficient
       accesses, a capture SRAM enable held on, and a coefficient write enable held on
     - ``fir/adapt clock ran at sclk edge 238 with the controller idle``, ``capture clock ran``,
       ``SRAM P1: ce 1 we 0 ... no capture write or read due``, ``write enable ... no write due``
   * - ``make unit-cells``
     - a unit that is not an instance (``u_equalizer``); an instance left out of the list; a flat
       report with one cell line removed
     - ``unit u_equalizer is not an instance of rdc``, ``rdc instance u_zone_counter ... is not in
       the unit list``, ``rdc lists 34005 of its 34067 cells``, exit 2
   * - ``flow/scripts/picture.py`` (``make picture``)
     - two instance names misspelled (``u_sram_p2``, ``u_buf_ctl``)
     - ``picture: no instance u_capture.u_sram_p2, u_clocking.u_buf_ctl``, exit 1
   * - ``flow/scripts/eco_route.tcl`` (the routed repair's route)
     - on F08's routed database, with ``detailed_route`` replaced by a stand-in that writes a
       marker file with one short, then by one that stops with DRT-1231 each time (an empty
       marker file passed)
     - ``test: 1 router markers left``; ``detailed route stopped (DRT-1231)``, the halo widened
       to 3.0 um, then ``detailed route stopped twice``, a Tcl error each time
   * - ``flow/scripts/eco1_route.tcl``, nets without wires (the ECO's route)
     - run E01's routed ECO database, whose 57 new nets the router had left without wires
       (the check's lines run alone on it)
     - ``eco1_route: 57 nets without wires: eq_full_scale_qn last_eq_full_scale_qn ...``, a Tcl
       error; on run E02's route it printed ``0 nets without wires``
   * - the patched copy's ``model/gen_cases.py --check`` (``make eco-mutants``)
     - a copy of ``build/eco/src`` with one line of ``loop_flags/status.hex`` edited
     - ``out of date: .../tests/cases/loop_flags/status.hex``, exit 1
   * - ``scripts/scan_shift_sim.py --spares`` (``make scan-spare-probe``)
     - copies of release 1.3's ECO 1 final database with one spare island (two SDFHx1, four
       gates and a TIELOx1, every input on the tie): in one copy an unused spare's CLK moved to
       ``clknet_4_0__leaf_clk_capture``, in others its SE moved to a TIEHIx1 or its QN to the
       island's inverter; the other spare listed as used and left off the chains; the list
       missing, with a line lacking its master, and naming a cell that is not in the database;
       the good island run without ``--spares``
     - ``unused spare spare_0_flop_0 has CLK on clknet_4_0__leaf_clk_capture, driven by
       clkbuf_4_0__f_clk_capture/Y (BUFx12_ASAP7_75t_L), not by a tie-low cell alone``, the
       same for SE and ``spare_0_tie_high/H``, ``drives spare_0_flop_0_qn from QN, loaded by
       spare_0_invx1/A``, ``1 used spares are on no chain``, the three list faults, and ``the
       chains hold 3578 flops, the netlist 3580``, exit 1 each time. With the CLK rule taken
       out, the clock case passed the simulation, so the rule alone finds it.

The idle-power run with the enable tied to 1 was made before a last change to the script's
verdict code; the changed code was then run end to end on two good development netlists, but
not again on the bad one.
