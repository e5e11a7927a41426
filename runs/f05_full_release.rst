F05: full pass for release 1.0
================================

``make signoff`` on a clean clone of commit 3e99f37 (107 minutes on 8 threads), the flow of
release 1.0. Against F03 it pads the coefficient tree to 10 ps below the common target, marks the
tclk delay cells do-not-touch, keeps 5 ps of setup in hand in the repair on the routed design,
ends the repair at global route with a full route, and sets the grid's M8 and M9 resistance in
the right units.

Timing closed in both modes at every corner, and every sign-off check on the layout passed but
one. Sign-off then ran again on the same build with the run's figures recorded
(``runs/signoff.csv``) and the two misses below in ``signoff/pending``, and ended in SIGNOFF
OPEN::

   FAIL  electrical   7 of 13 items passed, 74 s
           fail slew/func/SS: 2 pins over; worst tclk_delay_refclk_04439/A 0.3645 ns (at most 0.32), tclk_delay_hclk_04437/A 0.3636 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst tclk_delay_refclk_04439/A 0.3344 ns (at most 0.32), tclk_delay_hclk_04437/A 0.3335 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst tclk_delay_refclk_04439/A 0.3206 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 74 s
   PASS  clocks       13 of 13 items passed, 160 s
   SIGNOFF FAIL rdc (not signed off): 26 passed; failed: electrical, record

   insertion, pin to any sink (late)                   365.4 ps   limit  350.0 ps   MISS
   skew over all sinks, SRAMs included (midpoint)       80.0 ps   limit   80.0 ps   pass
   latest sink u_coef_store.u_sram_c0.u_ram/clk

With ``runs/signoff.csv`` recorded from this build and the two misses in ``signoff/pending``
(commit 9aa810f), sign-off on the same build::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN rdc (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The stages as they ran::

   cts_tclk   u_mux_hclk 300.7 -> 467.3 ps, u_mux_refclk 261.2 -> 462.5 ps (sclk 458.7 ps)
   cts_shift  1,552 hold buffers; shift hold +18.9 / +4.8 ps (SS / FF)
   grt        func setup -43.5 ps before repair, -19.6 ps after; 0 overflow after the full route
   route      0 router markers; func setup -25.2 ps at SS
   eco        61 cells; after its reroute func SS +0.8 ps, shift hold -36.8 / -38.9 ps (SS / FF)
   eco_shift  216 cells (144 endpoints); after its reroute func SS +4.3 ps, shift FF +2.9 ps

Slew. The first delay cell in front of each of the hclk and refclk scan clock muxes stands at
the far end of the tclk net from its port buffer at the south edge. The cells are marked
do-not-touch once the balance has placed them, so that no repair resizes or removes them, and
the repairs then leave the net that feeds them as it is: 364.5 ps of slew at SS on their inputs
against Liberty's 320 ps. In F03, without the mark, the same net was repaired and passed. The
net only carries tclk in scan mode. The fix is to buffer that net in the balance step itself, or
to mark the cells only after the last repair; neither has been run.

Correction (run F06): the mark was not the cause. F03's routed database has the same net,
unbuffered, with the same three loads; it met the limit there by chance of routing. Run F06
splits the run with repeaters in the balance step.

The same net explains the shift hold misses after the func repair: at FF the hclk tree's tclk
arrival came out 46 ps later than in F03 (the mux's tclk input at 248.6 ps against 202.2 ps),
so sclk registers feeding hclk synchronizers missed hold by up to 38.9 ps until the shift repair
took them.

Insertion. Neither attempt kept the coefficient tree's SRAM clock pins inside the 350 ps budget:
padded to the common target in F03 they reached 350.7 ps, and with a target 10 ps lower here
365.4 ps, the tree coming out of routing later than in F03 by more than the offset. The offset
rested on one run's estimate-to-routed gap and did not hold. What sets the figure is the
coefficient tree's own spread along the 150 um SRAM row (251.6 to 350.7 ps in F03); a tree for
that row built in two halves, as the port tree is built by edge, is the next attempt.

.. list-table:: F03 and F05
   :header-rows: 1

   * - figure
     - F03
     - F05
   * - func setup (SS / TT / FF)
     - +1.3 / +216.7 / +267.9 ps
     - +4.3 / +211.4 / +263.8 ps
   * - func hold (SS / TT / FF)
     - +25.1 / +14.2 / +5.6 ps
     - +28.6 / +15.3 / +5.0 ps
   * - shift hold (SS / TT / FF)
     - +11.7 / +8.1 / +0.6 ps
     - +18.6 / +15.3 / +2.9 ps
   * - clock-pin slew at TT (sign-off)
     - 51.4 ps
     - 53.9 ps
   * - electrical slew
     - met
     - 364.5 ps on 2 pins (miss)
   * - sign-off clock_skew_ns / port_skew_ns
     - 0.096 / 0.043
     - 0.136 / 0.046
   * - trunk latency, spread
     - 124.4 ps, 5.8 ps
     - 127.2 ps, 5.8 ps
   * - insertion
     - 350.7 ps (miss)
     - 365.4 ps (miss)
   * - skew over the registers, over all sinks
     - 66.2 ps, not reported
     - 73.0 ps, 80.0 ps
   * - port registers from the mean
     - 14.6 ps
     - 14.2 ps
   * - placed cells, cell area
     - 37,242, 4,881.9 um2
     - 37,519, 4,901.7 um2
   * - power (sign-off workload, TT)
     - 64.3 mW
     - 64.3 mW
   * - static IR drop
     - 2.458%
     - 2.459% (17.2 mV)
   * - idle power ratio
     - 6.94%
     - 6.91%
   * - wake (worst region)
     - 2.034 cycles
     - 2.044 cycles
   * - four-state reset, SLVT share, shift simulation
     - pass, 0%, pass
     - pass, 0%, pass

Hand-off. ``make handoff`` on this build wrote every view with a header naming its generator and
build; the trunk report was written by hand from its own rule, since the rule deletes a report
that misses a budget, and it states the miss. ``make handoff-check`` read them back: the LEF and
GDS agree (size, 209 pins on their layers), both Liberty models read and link in OpenSTA with
every timed port finite, the trunk report has every item, and every view names its build. The
models' port timing against the flat routed netlist fails its 4 ps tolerance, for reasons of the
model writer: it leaves the derates out (input setup up to 38.9 ps and hold up to 24.5 ps
optimistic at SS, 20.3 and 14.7 ps at FF; without derates 10.4 ps setup and 6.9 ps hold at
SS), and gives one clock-to-output per output from the latest path (the earliest output change
35.3 ps later than the flat design at SS, 17.8 ps at FF, which is optimistic for the SoC's
hold). The integration notes carry these as margins.

Not run on this build: ``signoff run --release``, whose bars allow no open item.
