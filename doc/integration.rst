Integration notes
=================

The SoC carries two copies of ``rdc``, one per actuator. Each copy is a hard macro of
200.88 x 100.44 um (the frozen outline, taken from run C03) that sits with its west edge against
its actuator's analog front end, its east edge towards the detector, and its north edge towards
the formatter and the SoC fabric. Each copy runs on the sclk of its own front end, and the two
copies share hclk, refclk and tclk. Apart from those clocks, the test controls and the AHB-Lite
fabric, the copies have no signal in common.

A build hands off the GDS, an abstract (LEF), a late and an early Liberty model for each of SS
and FF, the netlist with its parasitics (SPEF), the constraints of both modes and the trunk
report. The abstract blocks every layer that the block uses over its whole outline, so the SoC
routes nothing across it. The Liberty models leave out the input drivers and output loads, which
the SoC supplies.

Pins
----

Each edge takes its ports in name order, spread evenly over a span of the edge. The abstract
gives the position of every pin. The counts follow the ports of ``rdc`` as the interface lists
them, 207 signal pins in all.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west
     - M4
     - ``sclk``, ``afe_sample[23:0]``, ``afe_pi_code[7:0]``, ``afe_vga_code[7:0]``
     - 41
   * - east
     - M4
     - ``det_sample[31:0]``, ``det_valid``
     - 33
   * - north
     - M5
     - AHB-Lite inputs (63 pins, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` among
       them although the slave does not decode them), AHB-Lite outputs (34 pins),
       ``fmt_read_gate``, ``fmt_servo_gate``, ``fmt_head_zone[8:0]``, ``hclk``, ``refclk``,
       ``sclk_rst_n``, ``hclk_rst_n``, ``refclk_rst_n``, ``irq``
     - 114
   * - south
     - M5
     - ``tclk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 19
   * - top
     - M9
     - ``VDD`` and ``VSS``, the supply straps over the whole die
     - 2

``sclk`` enters at the middle of the west edge, 50.22 um above the south-west corner. The
capture SRAMs fill the north-west corner, so the ``afe_*`` pins lie almost all below ``sclk``,
from ``afe_pi_code[0]`` near the corner upwards, and only the last two ``afe_vga_code`` pins sit
above it. The north pins start east of the capture SRAMs, with the AHB-Lite pins to the west and
the formatter, clock, interrupt and reset pins to the east. The south pins lie west of the
coefficient SRAM row.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - pin
   * - ``sclk``
     - divided from the phase interpolator of the copy's own front end
     - 1.0625 GHz (941.18 ps) in the outermost zone, slower inward
     - middle of the west edge, M4
   * - ``hclk``
     - SoC fabric clock, asynchronous to sclk
     - 250 MHz
     - north edge, M5
   * - ``refclk``
     - crystal reference, asynchronous to both
     - 50 MHz
     - north edge, M5
   * - ``tclk``
     - scan shift clock from the tester, used only with ``scan_mode`` = 1
     - 100 MHz
     - south edge, M5

sclk, hclk and refclk each pass a scan clock mux right after their pins, and tclk reaches only
those muxes. From its mux, sclk runs on a trunk of large buffers on M6 and M7 to seven endpoints
near the centre of the block: the five regional clock gates and two ungated buffers, one for the
port registers and one for the sector controller. A local tree below each endpoint reaches the
registers and SRAMs. hclk and refclk have small trees of their own in the north band.

The port budgets count from the mean arrival of each clock at the block's registers, so for the
SoC that mean, not the pin, is the block's clock edge. For sclk it lies about a trunk and a tree
after the pin. A front end that launched its samples on sclk as it leaves the pin would
therefore change them before the block had taken them. The SoC must balance sclk so that the
front end's and the detector's registers see their edge together with the block's mean register
arrival, or take any difference out of the port budgets below. Every sclk port register sits on
the ungated port branch, close to that mean. The hand-off trunk report gives the mean register
arrival at SS, and the Liberty models carry the block's clock latency in their arcs, so SoC
timing with the models sees it directly.

.. list-table:: sclk trunk and trees, routed and extracted, SS with OCV
   :header-rows: 1

   * - figure
     - budget
     - measured
     - run
   * - trunk latency, pin to each endpoint (late)
     - 150 ps
     - 125.5 ps
     - F08
   * - spread of the endpoint arrivals (late)
     - 20 ps
     - 5.8 ps
     - F08
   * - insertion, pin to any sink (late)
     - 350 ps
     - 342.8 ps at ``u_coef_store.sram_out[0][28]``, a register of the coefficient tree
     - F08
   * - setup skew over launch and capture register pairs (late launch, early capture, common
       path removed), SRAMs included
     - 80 ps
     - 76.3 ps, ``u_coef_store.sram_out[1][14]`` to ``s_rsp_rdata[14]``
     - Z01
   * - hold skew over the same pairs (early launch, late capture, common path removed)
     - 80 ps
     - 77.7 ps, ``sector_set[8]`` to ``u_coef_store.sram_wdata[0][31]``
     - Z01
   * - port registers from the mean register arrival
     - 47.1 ps (5% of the period)
     - 12.2 ps, over 84 port registers
     - F08

Skew is taken between registers, with the sign-off derates and without clock uncertainty.
The clock gates' enable checks are left out of it, since the gates stand at the top of the
tree by design and their enables are timed by their own checks: with them, OpenSTA's
``report_clock_skew`` gives 190.8 ps for setup. The trunk report covers sclk only. The latency of hclk, refclk and tclk inside the block is in
the Liberty models and the parasitics.

hclk, refclk and sclk are asynchronous to each other. Every path between them inside the block
passes a two-flop synchronizer or is held stable behind a synchronized toggle, and the block's
own constraints bound each one, so the SoC needs no exception for them. Each port belongs to
exactly one clock (see "Port budgets"). If sclk stops, a bridged AHB access ends in ERROR after
64 hclk cycles, and every further bridged access gets ERROR until sclk runs again and answers
the request that timed out.

Top rate and phase steps
~~~~~~~~~~~~~~~~~~~~~~~~

sclk is signed off at its top rate, 941.18 ps, and this covers every slower zone. A setup path
runs from one rising edge to the next, so a longer period only adds to its slack. A hold path
starts and ends on the same edge, so its slack does not depend on the period at all. The block
uses only the rising edge of sclk in functional mode and has no multicycle path. The crossings
are bounded by fixed times and the port budgets are fixed times after the clock edge, so a
slower sclk also leaves more room outside the block.

The phase of sclk moves with the timing loop. ``afe_pi_code`` can change at any edge during a
sector, and by more than one code step. The front end's divider turns each phase step of the
interpolator into one sclk cycle that is longer or shorter than its neighbours by that step. A
longer cycle is covered in the same way as a slower zone, but a shorter one is not. The SoC must
therefore make sure that no sclk cycle at the block's pin, from rising edge to rising edge, is
ever shorter than 941.18 ps, whether it comes from a phase step, a zone change or the divider
starting. In the outermost zone this means that the nominal period less the largest phase
advance that the front end applies within one cycle must not fall below 941.18 ps. Sign-off
also took sclk as high and low for 470.59 ps each, so a step must not shorten either phase below
that.

Port budgets
------------

Every sclk data port meets a register right at the port. An input delay is the latest time
after the reference edge at which the input settles at the pin. An output delay is the time
that the outside needs before the next reference edge, so the block has its output at the pin
by the period less that delay. For example, each ``afe_pi_code`` bit is at its pin by 611.18 ps
after the mean sclk arrival, and the front end's wire and setup must fit in the remaining
330 ps. Every minimum delay is 0 ps, so an input may change at the reference edge and an output
holds until it.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``afe_sample``
     - sclk
     - 330 ps
     - 
   * - ``afe_pi_code``, ``afe_vga_code``
     - sclk
     - 
     - 330 ps
   * - ``det_sample``, ``det_valid``
     - sclk
     - 
     - 420 ps
   * - ``fmt_read_gate``, ``fmt_servo_gate``, ``fmt_head_zone``
     - sclk
     - 470 ps
     - 
   * - AHB-Lite inputs
     - hclk
     - 2.0 ns
     - 
   * - AHB-Lite outputs, ``irq``
     - hclk
     - 
     - 2.0 ns
   * - ``scan_in``, ``scan_out`` (no function in this mode)
     - sclk
     - 470 ps
     - 470 ps
   * - ``sclk_rst_n``, ``hclk_rst_n``, ``refclk_rst_n``
     - none at the pin
     - asynchronous, each bounded inside to one period of its clock
     - 

The budgets hold with every input driven by ``BUFx2_ASAP7_75t_R``, every clock by
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. A weaker driver or a heavier load comes
out of the SoC's side of the budget. ``scan_mode``, ``scan_en`` and ``tclk`` are held at 0 in
functional use and have no budget in this mode.

Resets
------

Each reset pin meets a two-flop synchronizer clocked by its own domain, and every flop behind it
has a synchronous reset or none. A reset therefore acts only while its clock runs, and the logic
follows the pin two edges of that clock late. Each reset returns its own domain to the reset
state and leaves the other two running, and any of the three may be asserted alone at any time.
Each copy's ``sclk_rst_n`` is counted in cycles of that copy's sclk.

.. list-table::
   :header-rows: 1

   * - reset
     - least width
     - during the reset
     - after it ends
   * - ``sclk_rst_n``
     - 4 cycles of the sclk in use
     - ``det_valid`` and ``det_sample`` are 0, ``afe_pi_code`` is 0x00 and ``afe_vga_code``
       0x80. Every regional clock runs. Bridged AHB accesses get ERROR, and the hclk registers
       answer normally. A running zone measurement is abandoned.
     - No sector starts until the read gate has been sampled 0 and then 1. Bridged accesses get
       ERROR until BRIDGE_STATUS.SCLK_READY is 1. The SRAMs keep their contents, the capture
       banks are free and the staging register is empty.
   * - ``hclk_rst_n``
     - 2 hclk cycles
     - Every AHB access gets ERROR and ``irq`` is 0. From the second cycle of the synchronized
       reset ``ahb_hresp`` is held at 1, so the fabric must not read it outside a data phase.
       Sectors run on.
     - An access whose address phase falls on one of the first three hclk edges gets ERROR.
       From the fourth edge the hclk registers answer, and bridged accesses do once
       SCLK_READY is 1.
   * - ``refclk_rst_n``
     - 4 refclk cycles
     - A running zone measurement is abandoned, and every ZONE_CTRL write gets ERROR.
     - ZONE_CTRL writes get ERROR until BRIDGE_STATUS.REFCLK_READY is 1.

At power-up the SoC holds all three resets low with all three clocks running. The interface
(section "Resets") gives the exact timing of SCLK_READY and of the crossing's clear handshake.

Firmware
--------

Each copy decodes ``ahb_haddr[15:0]``, so it needs its own ``ahb_hsel`` and a 64 KiB window in
the SoC's map. Both copies return the same ID, and firmware tells them apart by address. Each
copy has its own ``irq``.

The SRAMs come up with unknown contents, so firmware must write the coefficient set of every
head and zone in use before the first sector that uses it. A set is written as six 32-bit
writes, and the write of word 2 high commits it. ERROR on that write means that nothing was
written, for example because an sclk reset emptied the staging register, and the set must then
be written again in full. A bridged access that a reset interrupts gets ERROR although its write
may have taken effect, and repeating it is harmless. The interface (sections "AHB-Lite slave"
and "Where requests meet") has the rest.

Test
----

.. list-table::
   :header-rows: 1

   * - pins
     - functional use
     - scan
   * - ``scan_mode``
     - 0
     - 1, which selects tclk on all three clock muxes
   * - ``scan_en``
     - 0
     - 1 to shift, which also opens every regional clock gate, and 0 to capture
   * - ``tclk``
     - held low
     - 100 MHz
   * - ``sclk``, ``hclk``, ``refclk``
     - running
     - held low

The flow stitches eight chains after placement, from ``scan_in[i]`` through chain i to
``scan_out[i]``, with a buffer beside each scan pin. A chain takes a lock-up latch where it
passes from one clock tree to the next. The latch is clocked by the tree that the chain leaves
and adds neither a cycle nor an inversion. The flops shift through their inverting output, so
a chain with an odd number of flops gives its data inverted at ``scan_out``. The chain order is
written by the flow's scan stage but is not among the hand-off views. The two copies give the
SoC sixteen chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - figure
     - value
     - run
   * - scan flops
     - 3,574
     - F08
   * - chain lengths
     - two chains of 446 flops (true at ``scan_out``) and six of 447 (inverted)
     - F08
   * - lock-up latches
     - 8
     - F08
   * - shift simulation of the final netlist, all eight chains
     - passes, 703 tclk cycles at 10 ns
     - F08

In shift mode every data port is timed against tclk, counted from the mean tclk arrival at the
block's registers, with minimum delays of 0 ps. The shift constraints leave ``scan_en`` free, so
capture paths are timed against tclk as well.

.. list-table:: Shift mode
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``scan_in``, ``scan_en``
     - 3.0 ns
     - 
   * - ``scan_out``
     - 
     - 3.0 ns
   * - ``afe_*``, ``det_*``, ``fmt_*``, AHB-Lite, ``irq`` and the three resets
     - 3.0 ns
     - 3.0 ns

Power
-----

Power is measured on the routed netlist with extracted parasitics, with the activity of the
sign-off bench's workload run. Sign-off reports the whole block at TT, and for each SRAM it adds
the 3 mW that the specification takes for an active SRAM to the power of the SRAM's
typical-only model. The standard cells' load and idle windows are measured at SS, 0.63 V and
100 C, the corner of the idle target. The idle window has the read gate low and the loops
holding, so only the trunk, the two ungated branches and the hclk and refclk logic switch, and
leakage is about a fifth of it.

.. list-table:: Power of one copy
   :header-rows: 1

   * - condition
     - power
     - run
   * - workload, load window, whole block (TT)
     - 64.3 mW
     - F08
   * - of which the eight SRAMs (estimate, TT)
     - 47.9 mW
     - F08
   * - standard cells, load window (SS)
     - 13.336 mW
     - Z01
   * - standard cells, idle window (SS)
     - 1.145 mW (8.59% of the load window)
     - Z01

The SRAMs' share at idle was not measured.

The block's grid has rails on M1 and M2, a mesh of M5 and M6 stripes every 5.4 um, M7 risers,
and M8 and M9 straps over the whole die. The M9 straps are the ``VDD`` and ``VSS`` pins.
Sign-off feeds every M9 pin shape, so the block's figure holds only if the SoC's grid reaches
every M9 strap.

.. list-table:: Static IR drop at workload power
   :header-rows: 1

   * - figure
     - value
     - run
   * - the specification's limit per rail
     - 2.5%
     - 
   * - block, worst rail, fed at every M9 pin
     - 2.451% (17.2 mV), VDD at ``u_sram_c2``; VSS 2.247%
     - F08
   * - left of the limit for the SoC's grid up to the M9 pins
     - 0.05 points
     - F08

The SoC's drop to the M9 pins adds to the block's own, so the requirements share the limit
between the two levels. The block leaves almost none of it to the SoC's grid, far too little
for any SoC grid, so the split between the levels must be agreed before the SoC grid is closed.

Sign-off state
--------------

The block is signed off. Run F08, ``make signoff`` from a clean checkout of the release's flow,
meets setup and hold in both modes at every corner, and with its figures recorded, sign-off on
that build ends in SIGNOFF PASS at ``rdc`` (28 checks); ``signoff run --release`` on the same
build passes too (SIGNOFF PASS, 28 checks).

.. list-table:: Timing at sign-off, extracted parasitics, 5% derates
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - run
   * - setup, functional
     - +8.6 ps
     - +218.6 ps
     - +267.6 ps
     - F08
   * - hold, functional
     - +23.8 ps
     - +12.0 ps
     - +5.9 ps
     - F08
   * - setup, shift (worst)
     - +4,482.1 ps
     - 
     - 
     - F08
   * - hold, shift
     - +15.9 ps
     - +10.3 ps
     - +5.6 ps
     - F08
   * - clock-pin slew (limit 60 ps)
     - 
     - 29.7 ps
     - 
     - F08

.. list-table:: Items for the integrator
   :header-rows: 1

   * - item
     - state
     - run
   * - sclk insertion
     - 342.8 ps of the 350 ps budget; the SoC balances sclk against this figure
     - F08
   * - Liberty models against the flat design
     - no port optimistic at SS or FF; at most 0.001 ps pessimistic (see below)
     - F08
   * - static IR drop
     - 2.451% of the 2.5% limit, 0.05 points left for the SoC's grid
     - F08

Timing models
~~~~~~~~~~~~~

Each corner has two models: ``rdc_slow_late.lib`` and ``rdc_slow_early.lib`` for SS,
``rdc_fast_late.lib`` and ``rdc_fast_early.lib`` for FF. They carry the flat routed design's own
port timing under its 5% derates. The late model gives the setup requirement of every input
and the latest change of every output from the late analysis, and the early model gives the
hold requirement and the earliest output change from the early one. Both hold the same setup
and hold figures, so only the clock-to-output arcs differ between them. Read them as the
maximum and minimum library of their corner and keep the block out of the SoC's own derates,
because the figures already contain the block's. In OpenSTA:

.. code-block:: tcl

   read_liberty -max rdc_slow_late.lib
   read_liberty -min rdc_slow_early.lib
   # the SoC's netlist and constraints, then
   set_timing_derate -early -cell_delay 1.0 [get_cells u_rdc_0]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_rdc_0]

Other timers take the early model as the minimum library of the late one. A timer that also
derates the block only adds pessimism (5% of a clock-to-output time is about 25 ps at SS). A
timer that reads the late model alone gets the right setup and hold requirements but takes each
output's earliest change from its latest, which is optimistic for the SoC's hold on ``rdc``'s
outputs.

The models are made in two steps. OpenSTA's model writer, one corner in a session, gives the
tables' shape, as a function of output load for each clock-to-output arc. It sets the derates
aside and keeps one clock-to-output arc per output, from the latest path, so its figures were
optimistic by up to 36.8 ps on input setup and 34.4 ps on the earliest output change at SS in
release 1.1. ``scripts/handoff_model.py`` then moves every arc, for each data edge, onto the
flat design's figure, timed with the same drivers, loads and constraints in a one-instance
wrapper, and rounds each value to 0.001 ps on the safe side. ``make handoff-check`` times the
models and the flat netlist with its SPEF again and fails on any port where a model is
optimistic beyond that rounding, or pessimistic by more than the 8 ps hold uncertainty. With
the drivers of ``rdc_func.sdc`` (``BUFx4_ASAP7_75t_R`` on each clock and ``BUFx2_ASAP7_75t_R``
on each other input) and 5 fF loads, run F08's models match the flat design within 0.001 ps at
every port, corner and edge. Away from those drivers and loads, the tables keep the writer's
slope, which the read-back does not judge.

The clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` are the writer's, without
derates: they give the insertion delay for the SoC's clock tree balancing and take no part in
timing the block's ports. The read-back does not judge them.

The SRAMs have a typical-only timing view, which sign-off derates by 10% instead of 5%. Paths
through the SRAMs are therefore estimates, and so are the SRAM power and the IR drop.
