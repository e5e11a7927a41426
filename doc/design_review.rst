Design review
=============

The plan was reviewed before design work by readers who had no part in it, working concrete
cases through the requirements and the plan. A second reading of the plan later added D11 to
D15. D16 and D17 came from the closure runs, and their fixes were given to a reader who had no
part in them. E1 to E5 came from a reading, by readers new to it, of the plan for the hand-off
models' fix (release 1.2) and for the loop status flags, which were added to the signed-off
layout as an ECO. E6 to E13 came from a reading of the plan for the spare cells (release 1.4) and
the metal-only ECO that uses them (release 1.5). Each finding below held for the design as it stood, and the specification now
carries its fix. Bench runs are named as in ``design.json`` (``test=NAME``); the other checks
are sign-off checks or the project's own scripts, and the runs that produced their figures are
in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - All flops reset synchronously, and with the read gate low every regional clock is
       stopped, so a gated region never sees ``sclk_rst_n`` and the codes and ``det_valid``
       keep stale values after power-up or a reset of sclk alone.
     - high
     - Enable registers reset to open, every gate is forced open while the synchronized reset
       is asserted, and the least reset width (4 sclk cycles) is specified.
     - bench ``resets`` (sclk reset alone while idle and in a sector); the four-state reset
       run on the synthesized netlist (``make reset-sim``, passing); sign-off ``gatesim``, every
       bench run on the synthesized and the final netlist from three random starts and from all
       ones (run F02, passing)
   * - D2
     - The read gate falls at edge j, fir and loops close at j+1, and about 20 samples and the
       last phase-code updates are stranded; a later sector shows them as valid.
     - high
     - fir, loops and adapt stay open until the write-back has ended and the pipeline has
       drained (idle from j+15).
     - bench ``sector``, ``gates``, ``workload`` (every valid group reaches ``det_sample``,
       compared cycle by cycle with the model, and nothing valid appears outside a sector)
   * - D3
     - The set reaches the FIR columns while stages 1 to 9 still hold old samples, which the
       seeded loops, LMS and capture consume; a read-gate gap of 9 cycles or less loads the
       set from before its write-back.
     - medium
     - A valid bit from stage 0 rises with the first group that meets the new taps; loops,
       LMS, capture and ``det_valid`` act only on valid groups; a new sector starts only after
       the write-back, so the load takes the written-back words.
     - bench ``back_to_back`` (least gap, same set) and ``capture`` (word 0 is the first valid
       group)
   * - D4
     - A 32-bit firmware write is a read-modify-write of a 64-bit SRAM word without a write
       mask, and a write-back landing inside it loses the other half's adaptation.
     - medium
     - Firmware writes are staged and committed without a read (see D13 for the whole set);
       a firmware commit to a running sector's set cancels that write-back.
     - bench ``firmware_vs_sector``
   * - D5
     - LMS and the gain and timing loops share free directions (tap scale against VGA gain,
       fractional delay against PI phase), and noise walks them over many written-back
       sectors until a tap or code saturates.
     - medium
     - LMS holds the main tap and its neighbour m+1 at their loaded values.
     - bench ``saturation`` (main tap at 0 and at N-1) and ``sector`` (held taps compared in
       the written-back set)
   * - D6
     - After an odd number of accesses, a reset of one side of a toggle crossing replays the
       last access, and after a time-out the next access completes at once with stale data and
       OKAY.
     - high
     - Each half is cleared by its own reset and held clear until the other side confirms
       (see D12); after a time-out every access gets ERROR until the acknowledge matches.
     - bench ``resets``, ``ahb_regs``
   * - D7
     - The AHB slave's synchronized reset holds it in reset for the first address phase after
       ``hclk_rst_n`` rises, which then completes as a silent OKAY.
     - high
     - The address phase and the response use flops with no reset; the synchronized reset
       only sets a refuse flag, so such an access gets ERROR.
     - bench ``resets`` (access during ``hclk_rst_n`` and in the first cycle after it)
   * - D8
     - sclk port registers on three trees about 80 ps apart fail the sign-off port window of
       47 ps around the mean sclk arrival, whichever tree holds ``det``.
     - high
     - One ungated port branch ``u_buf_port`` for every sclk port register; every local tree
       built to one target latency.
     - trunk report of the routed design (run F05, extracted, SS with OCV): the 84 port
       registers within 14.2 ps of the mean sclk arrival, register skew 73.0 ps; sign-off
       ``clocks`` passes its port-register window in every mode and corner. Sign-off's
       ``port_skew_ns`` and ``clock_skew_ns`` were 0.157 and 0.201 in F02, when the hclk and
       refclk trees led the sclk tree by 136 to 176 ps under tclk, and 0.043 and 0.096 in F03
       once D17 balanced them
   * - D9
     - The FIR tree reaching back to the west-edge sample registers gives about 345 to 349 ps
       of insertion against 350.
     - medium
     - Sample port registers on the port tree, the baseline stage on the loops tree, so the
       FIR tree covers only the array.
     - trunk report: insertion 351.0 ps in C02, 1.0 ps over; 343.6 ps in C03 after the FIR
       change; 344.0 ps on the routed design of F02 (extracted, SS with OCV), met
   * - D10
     - In shift mode the flow leaves every gated register untimed, since OpenSTA passes no edge
       through an ICG whose test enable is held at 1, so chain hops between trees miss hold.
     - medium
     - The flow's constraints leave ``scan_en`` free; chains stay inside one tree or take a
       lock-up latch.
     - scan shift simulation of the final netlist through all eight chains (``make
       scan-sim-final``, passing at zero delay); sign-off ``slack`` in ``shift`` at SS, TT and
       FF (run F02): every chain hop meets hold, and two scan-in port paths miss by 7.3 ps at
       SS, listed in ``signoff/pending``
   * - D11
     - The sign-off ``shift`` mode itself held ``scan_en`` at 1, so the same ICG rule left the
       flops of all five regions without tclk in sign-off. A 10 ps hold miss between two FIR
       scan flops after routing would pass sign-off and a zero-delay shift simulation.
     - high
     - The ``shift`` constraints set only ``scan_mode`` and leave ``scan_en`` free, as the
       flow's repair constraints do, so every scan flop is clocked by tclk.
     - sign-off ``constrained`` (an unclocked register fails it, passing in F02) and
       ``slack`` in ``shift`` (run F02, misses only at two scan-in ports)
   * - D12
     - A legal 4-cycle sclk reset (3.76 ns) is shorter than an hclk period. After a write left
       request and acknowledge at 1, the reset clears the sclk half to 0 while the request
       stays 1, and the sclk side then repeats the old write over an adapted set.
     - high
     - Each domain's reset is latched as a clear request that stays until the other domain
       has cleared its half and answered through a synchronizer; bridged accesses are refused
       and no request is executed meanwhile.
     - bench ``resets`` (4-cycle sclk reset after a firmware write, then the set is read back)
   * - D13
     - Firmware commits one word of a set, the read gate rises before the other two, and the
       sector loads a mixture of two sets, adapts it and writes it back over the firmware's
       word, while every access returned OKAY.
     - medium
     - The first five halves of a set are staged and the sixth commits all three words in one
       cycle; a commit with a half missing (for example after an sclk reset) gets ERROR and
       writes nothing.
     - bench ``ahb_regs`` and ``firmware_vs_sector``
   * - D14
     - ``fmt_servo_gate`` had a pin but no defined effect, so the formatter, the detector and
       the block could disagree whether a servo wedge suspends or ends a sector, and LMS and
       the loops could adapt to the servo pattern.
     - medium
     - A group is valid only while the servo gate is low; the loops, LMS and capture hold over
       a wedge and the sector resumes without a reload; a read-gate rise during a wedge starts
       the sector when the wedge ends.
     - bench ``servo``
   * - D15
     - ``sclk_rst_n`` alone in mid-sector, with the read gate still high after it, looks like a
       sector start to a level-sensitive controller, which loads, captures user data as
       preamble, adapts without a preamble and writes the result back.
     - medium
     - After an sclk reset no sector starts until the read gate has been sampled 0 and then 1
       (the armed flag, set only by a real sample of the pin).
     - bench ``resets``
   * - D16
     - The set load formed the slicer's feedback sums from the set word in the same cycle, so
       the path ran from the coefficient SRAM output registers at the south edge through the
       set-word mux and a ten-bit sum to the slicer at the west, 20 cells deep, and missed
       setup at SS by 1.1 ps in run F02.
     - low
     - The load copies t0, t1 and t2 beside the slicer at k+5 and the sums are formed at k+6,
       five edges before the first valid group reaches stage 6.
     - every bench run (the loops compare cycle by cycle with the model); sign-off ``slack``
       (runs F03 and F05)
   * - D17
     - In shift and scan capture every register is clocked by tclk through its domain's
       mux, and the hclk and refclk trees reach their registers 136 and 176 ps before the
       sclk tree, so data launched on them races into sclk registers at each capture (57
       paths down to -145.4 ps at SS on F02's clock-tree database).
     - medium
     - Delay cells on the tclk input of the hclk and refclk muxes, which only scan mode
       selects, match their trees' mean tclk arrival to the sclk tree's.
     - run C04; sign-off ``slack`` in shift at SS, TT and FF (runs F03 and F05); shift
       simulation of the final netlist (``make scan-sim-final``)
   * - E1
     - A model written, or a reference timed, under constraints with a driving cell on the
       clock ports counts that driver into every clock-to-output arc (about 25 ps), so the SoC
       reads hold on the block's outputs about 23 ps better than it is, and a read-back under
       the same constraints cannot see it.
     - high
     - Models and the flat reference are both made without the ports' drivers, and the
       read-back drives the model's pins and the flat netlist alike, with a BUFx4 on each
       clock and a BUFx2 on each other input.
     - ``make handoff-check`` at SS and FF (run H01), shown to fail on the writer's tables
       written with the drivers
   * - E2
     - Back-to-back sectors: the next set load can come 20 cycles after the read gate falls
       and one bridged read takes 5 to 6 hclk cycles, so firmware that reads SECTOR_STATUS and
       then LOOP_STATUS gets sector N's index with sector N+1's cleared flags and does not
       retry N.
     - medium
     - LOOP_STATUS [27:26] keep the finished sector's flags, copied at the clearing edge;
       SECTOR_COUNT read before and after tells which pair to use (interface, "Loop status
       flags").
     - bench ``loop_flags`` on the ECO's patched copy: back-to-back sectors at the least gap,
       a saturating sector N, reads straddling the next load paired by SECTOR_COUNT; the
       copy's probe bench (``make eco-probes``) compares the flags and their copies with the
       model at every sclk edge
   * - E3
     - TIMING_SAT from the clamp inside the integrator's adder has no named net in the
       netlist, so an ECO that copies fan-in cones from registers copies the 20-bit adder and
       the read multiplexer, removing base cells and breaking the cell estimate and the frozen
       placement.
     - medium
     - The flags are taken from named registers (the integrator at a bound after a valid
       update, the detector output registers and their valid bit), and the new read bits are
       ORed into the read-data register's inputs through a kept net, the old multiplexer
       kept.
     - sign-off ``equiv`` of the ECO's netlist with the patched synthesis; ``[frozen]``
       placement with no base cell moved or removed; cells added against the bound
       (``signoff/rdc_eco1.toml``)
   * - E4
     - The router moves neighbouring wires, the trunk's too, so "only the changed nets" does
       not hold and a moved trunk segment shifts gate arrivals with 7.2 ps of insertion and
       8.5 ps of skew left.
     - medium
     - The ECO reports every net whose wiring changed; the reroute bound comes from a trial
       route; the trunk report is a required own check of ``rdc_eco1``.
     - the ECO's run record (nets rerouted, trunk and clock figures against the base)
   * - E5
     - A read-back tolerance of 4 ps in both directions lets an FF early arc 3.9 ps optimistic
       pass, so SoC hold closed at +2 ps against the model is -1.9 ps in silicon.
     - low
     - No optimism beyond the tables' rounding (0.002 ps); pessimism reported per quantity
       and held within the 8 ps hold uncertainty.
     - ``make handoff-check`` at SS and FF (run H01), shown to fail on a model with one arc
       1 ps optimistic
   * - E6
     - Bits 28 and 29 join ``s_rsp_rdata`` on ECO 1's worst path (``capture_word[1]`` to
       ``s_rsp_rdata[25]``, +2.8 ps at SS). A new load on the read condition costs 2.6 to
       5.8 ps per fF, and a metal-only change can neither size nor buffer its driver.
     - high
     - An LVT island with two AND2 and two OR2 sits at bits 28 and 29 (the read island), no
       tie wire runs on the read path's nets, and a trial of ECO 2 (mapping, route, SS timing)
       runs on the spare database before release 1.4 is signed off; the read condition is
       strengthened there, where base layers still change, if the trial is negative.
     - the trial ECO 2 on the spare database (open: see the README); sign-off ``slack`` at
       ``rdc_eco2`` func SS
   * - E7
     - The shift simulation counts every SDFH instance and fails when the chains list fewer,
       so 52 spare flops fail both new levels' own checks.
     - high
     - The spare stage writes its list of spares; the shift simulation requires every other
       scan flop and every used spare on a chain, and every unused spare flop's clock and
       scan enable tied low and its output open.
     - ``make spare-checks`` at ``rdc_spare``; ``make scan-spare-probe``, whose cases include
       an unused spare flop on a live clock leaf, which fails
   * - E8
     - ``loop_status.patch`` hard-codes ``build/eco/src``, so a second patch there would
       rebuild ``rdc_eco1`` with the gain cones.
     - high
     - ECO 2 has its own copy folder, ``loop_status.patch`` is applied there with its folder
       rewritten, and the second patch is written against ECO 1's copy.
     - ``make eco2-src``; ECO 1's synthesis unchanged after the second patch came in; ECO 1's
       ``final.odb`` rebuilt byte for byte beside ECO 2 (release 1.5)
   * - E9
     - 26 islands of 14 cells plus a tie each make 390 cells, not "about 370".
     - low
     - The bound counts the ties (390).
     - sign-off ``goals`` at ``rdc_spare``
   * - E10
     - OpenDB refuses to connect a pin of a dont_touch instance, and a dont_touch spare flop
       stops the tree builder.
     - low
     - Spare gates and ties are dont_touch, spare flops free; a fix clears dont_touch on each
       spare that it uses. The spare stage connects the spares' supplies itself, since
       ``global_connect`` skips a dont_touch cell too.
     - the spare stage's log; sign-off ``frozen`` at ``rdc_eco2`` (release 1.5)
   * - E11
     - A used spare flop stitched into the nearest chain can fall between flops of another
       tree, which needs a lock-up latch that a metal-only change cannot add.
     - low
     - The used spare flop goes between two flops of the loops tree.
     - shift simulation and shift hold at FF at ``rdc_eco2`` (release 1.5)
   * - E12
     - SDFH has no reset pin, so the sclk reset of GAIN_SAT and its copy needs gates.
     - low
     - The reset is a gate at D, counted in the estimate of about 40 gates.
     - equivalence and the bench's resets at ``rdc_eco2`` (release 1.5)
   * - E13
     - Four levels take about 4 h 20 min from a clean checkout, so a session holds one clean
       run and no repeat.
     - low
     - New levels are proved on a rebuilt build of release 1.3 first; the clean run starts
       early in a session, each level's sign-off beside the next level's build.
     - run S01 (``rdc_spare`` on the rebuilt build of release 1.3); the release records of 1.4
       and 1.5 with their times
