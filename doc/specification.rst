Inverell-RDC specification
==========================

The block is the read-channel front end of a hard-disk-drive SoC. Each sclk cycle it takes four
6-bit ADC samples from the analog front end, removes baseline wander, equalizes them with an
adaptive FIR filter and hands four 8-bit samples to the detector. A slicer against a three-tap
partial-response target gives decisions and errors to three loops: timing (the phase-interpolator
code), gain (the amplifier code) and baseline (the offset subtracted at the input). Coefficient
sets for every head and zone live in six SRAMs, and two more SRAMs capture the preamble of each
sector for firmware. The SoC carries two copies of the block, one per actuator.

The block is one flat level, ``rdc``, in ASAP7 at 1.0625 GHz (sclk 941.18 ps) with eight
``fakeram_256x64`` macros. The ports, registers and memory map are in :doc:`interface`; this page
says how the block works inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - region
     - function
   * - ``rdc_input``
     - port, loops
     - sample port register and valid bit (stage 0, port branch); baseline subtraction (stage 1,
       loops)
   * - ``rdc_fir``
     - fir
     - ``FIR_TAPS``-tap FIR (8 planned, 6 to 10 accepted), four phases, stages 2 to 5
   * - ``rdc_slicer``
     - loops
     - compare flags, decisions with two-symbol feedback, target values and errors (stages 6 to 8)
   * - ``rdc_timing_loop``
     - loops, port
     - Mueller-Muller phase detector, PI filter, phase accumulator, PI code (stages 9 to 12)
   * - ``rdc_gain_loop``
     - loops, port
     - zero-forcing gain integrator and VGA code
   * - ``rdc_baseline_loop``
     - loops
     - offset integrator
   * - ``rdc_lms``
     - adapt
     - sign-data LMS accumulators and the coefficient copies beside the FIR columns
   * - ``rdc_coef_store``
     - coef
     - six SRAMs, set load, write-back, staged firmware writes
   * - ``rdc_capture``
     - capture
     - two SRAMs in ping-pong, capture and firmware read-out
   * - ``rdc_sector_ctrl``
     - ctrl
     - sector sequence, bank ownership, gate enables, sclk registers
   * - ``rdc_ahb_slave``
     - hclk
     - AHB-Lite slave and hclk registers
   * - ``rdc_cdc_bridge``
     - hclk, ctrl
     - request and acknowledge toggles between hclk and sclk
   * - ``rdc_zone_counter``
     - refclk, ctrl, hclk
     - zone frequency counter
   * - ``rdc_clocking``
     - 
     - scan clock muxes, the five regional gates, the two ungated branch buffers, reset
       synchronizers

Wrappers keep every kit cell or macro behind one module: ``rdc_sram_256x64``,
``rdc_clock_gate``, ``rdc_clock_mux``, ``rdc_sync`` and ``rdc_reset_sync``.

Datapath
--------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
   * - ADC sample a
     - 6
     - signed integer, -32 to 31
   * - corrected sample x, equalized sample y, target values t0 t1 t2, error e, baseline offset b
     - 8
     - signed 6.2 (LSB is 1/4 of an ADC step)
   * - tap c
     - 10
     - signed 2.8 (256 is 1.0)
   * - FIR sum
     - 22
     - signed, LSB 2^-10 of an ADC step
   * - LMS accumulator
     - 20
     - signed; the tap is bits 19:10
   * - timing integrator I
     - 20
     - signed
   * - phase accumulator
     - 16
     - unsigned, wrapping; the PI code is bits 15:8
   * - gain integrator G
     - 16
     - unsigned; the VGA code is bits 15:8
   * - baseline integrator B
     - 16
     - signed; the offset b is bits 15:8

``sat_n(v)`` clamps v to the range of an n-bit signed number and ``usat_n(v)`` to 0 to 2^n - 1.
``>>>`` is an arithmetic shift right and ``<<`` a shift left without loss (the result is wide
enough). A decision d is +1 or -1 and is stored as one bit (1 for +1). ``d·v`` is v or -v.

Pipeline
~~~~~~~~

A group entering stage 0 at edge t is in stage s at edge t+s. Every stage register carries the
group's valid bit. The table gives each stage with the equations that load it; the arguments
are the previous stage's registers for the same group unless another group is named.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - contents
   * - 0
     - sample port register
     - the four samples a_p; valid v = ``fmt_read_gate`` & !``fmt_servo_gate`` & rg & RUN,
       where rg is the read gate sampled at the edge before (see "Sector controller")
   * - 1
     - corrected sample
     - x_p = v ? sat_8(4·a_p - b) : 0, with b the baseline offset held before that edge
   * - 2 to 4
     - FIR products and sums
     - free to the implementation
   * - 5
     - equalized sample
     - y_p = v ? sat_8((S_p + 128) >>> 8) : 0
   * - 6
     - compare flags
     - f_p(u, w) = (y_p - u·t1 - w·t2 >= 0) for each decision pair (u, w), in 10 bits
   * - 7
     - decisions
     - see "Slicer"; all +1 when the group is not valid
   * - 8
     - errors and target values
     - ŷ_p = t0·d_p + t1·d_{p-1} + t2·d_{p-2}; e_p = v ? sat_8(y_p - ŷ_p) : 0; y_p and d_p
       carried along
   * - 9
     - phase-detector sum
     - PD, gain and baseline integrators, LMS products
   * - 10
     - integrator and proportional term
     - I, P; LMS accumulators; capture word
   * - 11
     - phase accumulator
     - PH
   * - 12
     - PI code
     - ``afe_pi_code`` = PH[15:8]

The equalized samples leave stage 5 for the east edge through one transport register (stage 6)
and ``det_sample`` with ``det_valid`` is the stage 7 register. Because y is zero for a group that
is not valid, ``det_sample`` is zero whenever ``det_valid`` is 0.

FIR
~~~

For sample n = 4g + p of group g, with N = ``FIR_TAPS``,

   S_p = Σ_{k=0}^{N-1} c_k · x(n - k)

where x(n - k) for n - k < 4g comes from the three groups before g, in the order they entered
stage 1. The taps c_k are the column copies (see "LMS") at the edge that loads the group into
stage 1, so a product formed at edge t+2 for a group in stage 1 at t+1 uses the copies held at
t+1. Products are 18 bits and the sum fits 22 bits for N up to 10. Because x is zero for groups
that are not valid, and the FIR region runs for at least four edges before the first valid group
of a sector reaches stage 1, the first group of a sector sees zeros as its history.

Slicer
~~~~~~

Decisions use two-symbol decision feedback, with t0 as the cursor, so a target must have t0
as its largest term (PR4-like or EPR4-like shapes such as (40, 3, -37) in 6.2); a target whose
largest term is t1, such as PR(1,2,1), makes the slicer lock one symbol late. For the phases of group g in order,

   d_p = f_p(d_{p-1}, d_{p-2})

where d_{-1} and d_{-2} are phases 3 and 2 of the previous group's decisions (the stage 7
register before the update). f_p(u, w) is 1 (d = +1) when y_p - u·t1 - w·t2 >= 0. The flags
are computed at stage 6 for the four pairs, and stage 7 resolves the chain with four levels of
multiplexers. A group that is not valid gets d_p = +1 for all p, so the first valid group of a
sector, or after a servo wedge, starts from d_{-1} = d_{-2} = +1. In stage 8, ŷ for p = 0 and 1
takes d_{-1} and d_{-2} from the previous group's decisions in the same way.

The set load at k+5 copies t0, t1 and t2 into registers beside the slicer, and the four terms
u·t1 + w·t2 and -t0 are formed from those copies at k+6. The set word comes from the SRAM output
registers at the south edge, so this keeps the sums off the long path from them. The terms are
ready five edges before the first valid group reaches stage 6 at k+11.

Timing loop
~~~~~~~~~~~

The phase detector is a Mueller-Muller detector driven by decisions and errors, and the four
phases are summed into one 12-bit register.

   PD = Σ_p ( d_{p-1}·e_p - d_p·e_{p-1} )

where e_{-1} and d_{-1} are phase 3 of the previous group (zero and +1 after a group that was
not valid). The textbook form with y in place of e has a mean of t1 per sample at the correct
phase, so the loop would settle off centre for any target with t1 ≠ 0. Taking the error removes
the target's own part, ŷ, and leaves the slope of the residual intersymbol interference, which
is zero at the correct phase for every target. With kp and ki from the set, on each edge whose stage 9 group is valid:

   I <- sat_20(I + (PD << ki))
   P <- PD << kp          (16 bits; P is 0 after a group that is not valid)

and on each edge whose stage 10 group is valid:

   PH <- PH + P + (I >>> 4)   (mod 2^16)

Otherwise I and PH hold. The PI code register takes PH[15:8] every edge. Stage 0 to the PI code
register is 12 edges, one under the limit of 13. PH resets to 0 and is not part of the set, so
the phase carries over from sector to sector.

Gain and baseline loops
~~~~~~~~~~~~~~~~~~~~~~~

On each edge whose stage 8 group is valid, with kg and kb from the set:

   G <- usat_16(G - ((Σ_p d_p·e_p) << kg))
   B <- sat_16(B + ((Σ_p e_p) << kb))

The sums Σ d·e and Σ e, like the LMS terms Δ_k below, span ±512 and are kept exactly in 11
bits before the shift. The VGA code register takes G[15:8] every edge. The baseline offset b = B[15:8] feeds stage 1
directly. G resets to 0x8000 and B to 0.

LMS
~~~

Each adapted tap k has a 20-bit accumulator A_k whose bits 19:10 are the tap. Stage 9 forms, for
the group in stage 8,

   Δ_k = Σ_p e_p · sgn(x(n - k))

with sgn(x) = -1 for x < 0 and +1 otherwise, using the same x values that the FIR used for that
group (the sign bits travel in a delay line beside the pipeline). On each edge whose stage 9
group is valid and while adaptation is enabled for the sector,

   A_k <- sat_20(A_k - (Δ_k << mu))

for every tap except the main tap m and its neighbour m + 1, which hold their loaded values.
Only taps below N are held: with m = N - 1 only the main tap is held, and a field value of N or
more (up to 15) holds no tap. The column copy of every tap takes A_k[19:10] on each edge, so it lags the
accumulator by one edge. A set load writes A_k = c_k · 2^10. A set load takes precedence over
an update in the same edge for every integrator and accumulator; the sector sequence never lets
the two meet.

Coefficient set
---------------

A set is 192 bits in three 64-bit words. It reserves ten taps whatever ``FIR_TAPS`` is; taps
N to 9 are kept and written back unchanged.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 10k+9:10k (k = 0 to 5)
     - tap c_k
   * - 0
     - 63:60
     - main tap m (0 to 9)
   * - 1
     - 10(k-6)+9:10(k-6) (k = 6 to 9)
     - tap c_k
   * - 1
     - 47:40, 55:48, 63:56
     - target t0, t1, t2
   * - 2
     - 19:0
     - timing integrator seed
   * - 2
     - 35:20
     - gain integrator seed
   * - 2
     - 51:36
     - baseline integrator seed
   * - 2
     - 54:52
     - mu, LMS step shift (0 to 7)
   * - 2
     - 56:55
     - kp (0 to 3)
   * - 2
     - 59:57
     - ki (0 to 7)
   * - 2
     - 61:60
     - kg (0 to 3)
   * - 2
     - 63:62
     - kb (0 to 3)

A write-back stores the accumulators' taps in place of c_0 to c_{N-1}, I, G and B in place of
the three seeds, and every other field as loaded.

Sector controller
-----------------

The controller is a small state machine on the ungated control branch. Its inputs are the port
registers rg (read gate) and sv (servo gate) of stage 0.

.. list-table::
   :header-rows: 1

   * - state
     - next state
     - notes
   * - IDLE
     - LOAD when armed & rg & !sv
     - latches the set index, ADAPT_EN and CAPTURE_EN; counts the sector
   * - LOAD
     - RUN after three edges
     - the load request is issued in the first LOAD cycle
   * - RUN
     - END when !rg
     - groups are valid while rg & !sv
   * - END
     - IDLE after fourteen edges
     - drain, then write-back strobe in the eleventh END cycle

``armed`` resets to 0, is set in every cycle (outside reset) in which rg is 0, and is cleared by
the start. The valid rule asks for the read gate at two successive edges, so no group is valid
after the read gate has once been sampled 0, even if it is 1 again at the next edge while the
controller is still in RUN. The valid groups of a sector are thus those sampled at edges k+5 to
j-1 with the servo gate low, where j is the first edge from k+4 on that samples the read gate 0. The port register rg has no reset, so the first value that arms the controller is a
real sample of the pin.

With the read gate sampled 1 at edge k, the load runs as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - k+1
     - state LOAD, load request register set; first edge in all five regions, whose gates the
       controller's next state opened
   * - k+2
     - enable registers set; coefficient SRAM input registers take address and read enable
   * - k+3
     - SRAMs read (218 ps clock to output on the typical view)
   * - k+4
     - SRAM output registers; state RUN
   * - k+5
     - set registers in every unit: LMS accumulators, I, G, B, targets, gains, main tap; the
       first group that can be valid enters stage 0
   * - k+6
     - tap column copies; that group enters stage 1 with the seeded offset
   * - k+7
     - its products are formed with the loaded taps

At the end, with the read gate sampled 0 at edge j: END from j+1, the write-back strobe at j+11
(END, eleventh cycle), the SRAM input registers at j+12, the SRAM write at j+13, and IDLE at
j+15. The last valid group's LMS update is at j+9 and its phase-code update at j+11, so every
stage has drained before the write-back data is taken. A write-back is due when ADAPT_EN was set
at the start, at least one group of the sector was valid, and no accepted firmware commit to the
sector's set arrived between its start and its write-back strobe.

Clocks, gating and resets
-------------------------

sclk enters at the middle of the west edge and passes the scan clock mux (``tclk`` when
``scan_mode`` = 1). A trunk of a few large buffers on M6 and M7 takes it to seven endpoints: the
five regional clock gates and two ungated buffers of matched delay.

The trunk follows the level-2 route of "Clock Distribution on a Dual-Core, Multi-Threaded
Itanium-Family Processor" (the paragraph on the third segment) and "A 90-nm Variable Frequency
Clock System for a Power-Managed Itanium Architecture Processor" (section III): a
low-capacitance tree rather than a grid, balanced by wire length and buffer size, with the
gaters next to the regional buffers that feed them (section II of the second paper). We use
neither their regional active deskew nor their delay trims. sclk moves with the zone and the
timing loop, so like their variable-frequency clock it is signed off at its top rate.

.. list-table:: Trunk budgets at SS with OCV
   :header-rows: 1

   * - segment
     - budget
   * - pin, scan mux and trunk to each endpoint
     - at most 150 ps (plan 130), endpoint arrivals within 20 ps of each other
   * - clock gate or matching ungated buffer
     - about 30 ps
   * - local tree below every endpoint
     - one common target of about 150 ps, each within 15 ps of it
   * - insertion, pin to any sink
     - at most 350 ps (plan 310), skew at most 80 ps
   * - sclk port registers
     - within 47 ps (5% of the period) of the mean sclk arrival

The port branch has matched stubs to the west, east and north pin groups, so it is neither the
fastest nor the slowest tree. Stage 0 sits on the port branch and stage 1 on the loops tree, so
the FIR tree clocks the array from stage 2 on and its output registers. In run F07 it had 687
registers: 553 of the array between x = 40 and 110 um, 58 delay-line and row registers west of
that, the stage 5 output registers at x = 110 to 170 um, and the stage 6 transport registers at
the east edge, so that its sinks span about 171 by 62 um (x = 19 to 190, y = 36 to 98); that span
is why it has a three-level tree of its own.

The local trees are built in two ways. The compact regions (adaptation, capture, control) get
the tree builder's clustered tree. The three regions that span the die's width or the SRAM row
(coefficients, loops, FIR) get a three-level tree built by the clock stage itself: registers are
halved across the longer side of their bounding box into leaves of at most 16 registers and 40
um, leaves into branches of at most 8 and 80 um, and the root buffer sits where its farthest
branch is nearest, but at least 10 um from every SRAM: a root buffer drives all its branches at
the full clock rate, and the SRAM row and its channels already carry most of the static drop that
the power grid allows. The port registers get a two-level tree by edge below one strong buffer. Every
tree is padded to the latest tree's mean register arrival with buffers of chosen size, the
three-level trees branch by branch so that their far branches take no pad, and each SRAM's
clock buffer is fed from the net of its tree that puts the SRAM's clock pin nearest the tree's
mean.

.. list-table::
   :header-rows: 1

   * - endpoint (``u_clocking/``)
     - clocks
   * - ``u_gate_fir``
     - FIR stages 2 to 5, the x history
   * - ``u_gate_loops``
     - stage 1, slicer, timing, gain and baseline integrators
   * - ``u_gate_adapt``
     - LMS accumulators, sign delay line, column copies
   * - ``u_gate_capture``
     - capture SRAMs with their registers
   * - ``u_gate_coef``
     - coefficient SRAMs with their registers, staging and set registers
   * - ``u_buf_port``
     - every sclk port register: stage 0, ``fmt_*``, ``det_*``, ``afe_pi_code``, ``afe_vga_code``
   * - ``u_buf_ctrl``
     - sector controller, enable registers, sclk halves of the bridge and the zone counter

Each enable register sits on the ungated branch beside its gate. The read gate is sampled at
edge k, and the controller's next state opens the gates directly, so every region sees its
first edge at k+1. The enable register follows the enable one edge later and keeps the gate
open for one more edge after the enable falls. The fir, loops, adapt, capture and coef enables
are open whenever the controller's next state is not IDLE; capture and coef also open for a
firmware access to their memory. Each gate's enable is the OR of its enable, its enable
register, the synchronized sclk reset, CTRL.GATE_OPEN, and, at the gate's test pin,
``scan_en``. A gated register never changes at an edge where the controller is IDLE, so the
extra edges at either end of a sector change nothing but power. With the
read gate low and the loops holding, only the trunk, the two ungated branches, and the hclk and
refclk logic switch.

Every flop has a synchronous reset or none: ASAP7 has no scan flop with an asynchronous reset.
Each reset pin goes through a two-flop synchronizer in its own domain. The enable registers reset
to open and every gate is forced open while the sclk reset is asserted, so all gated regions see
the reset. A reset pulse of 4 sclk cycles is enough: the synchronizer holds the reset for at
least three edges, and every gated flop sees at least two of them.

The crossings are the bridge between hclk and sclk (request and acknowledge toggles, two-flop
synchronizers, request data held stable), CTRL into sclk (static bits, each through its own
synchronizer), event toggles from sclk to hclk for the interrupts, and the zone counter's window
(refclk to sclk) and result (sclk to hclk, qualified by a done toggle).

Each half of every crossing is cleared by its own reset and stays cleared until the other side
has confirmed through a synchronizer that its half is clear as well: a reset of either domain
raises a clear request in that domain, the other domain clears its half and answers, and only
then does the first domain drop its request. While either request or answer is seen, the hclk
side gives ERROR for bridged accesses and the sclk side executes no request. A short sclk reset,
which hclk might not sample directly, is therefore always seen by the hclk half.

Firmware access
---------------

The sclk side executes one bridged request at a time. A coefficient-store read opens the coef
region, reads the SRAM word of set s, word w (bank s[8], address s[7:0]) and returns half h. A
write of one of the first five halves loads the staging register. The write of word 2 high
commits the set: the three SRAM input registers of bank s[8] take the staged and final data
together and the SRAMs write in one cycle. The controller's load and write-back go first when
both are due in one cycle. Capture reads work the same way on the capture SRAMs.

Floorplan
---------

The die is a rectangle of about 2:1, long from west to east, sized at 53% starting utilization
(standard cells, taps and macros over the core). Samples enter on the west edge, so the loops
sit there, the FIR array fills the centre with its sums flowing west to the slicer, and the LMS
accumulators form a band under the FIR with one column per tap.

.. list-table::
   :header-rows: 1

   * - area
     - contents
   * - west third, middle
     - stage 0 and 1, slicer, timing, gain and baseline loops, PI and VGA code registers
   * - centre
     - FIR array, four phase rows by N tap columns
   * - band under the FIR
     - LMS accumulators and column copies
   * - south edge, east of the west cluster
     - coefficient SRAMs as pairs C0/C1, C2/C3, C4/C5, backs abutted, pins facing 14 um channels
   * - north-west
     - capture SRAM pair P0/P1, pins facing a 14 um channel
   * - north band
     - sector controller, AHB slave, bridge, zone counter, hclk and refclk trees
   * - east strip
     - ``det`` output registers

Pins: ``afe_*`` and ``sclk`` on the west edge (M4), ``det_*`` on the east edge (M4), ``fmt_*``,
AHB, ``irq``, ``hclk``, ``refclk`` and the resets on the north edge (M5), ``tclk`` and the scan
pins on the south edge west of the SRAM row (M5). Signals route on M2 to M7 and the trunk on M6
and M7. The grid has rails on M1 and M2 along the rows, a mesh of M5 and M6 stripes every
5.4 um, narrow M7 risers under the M9 straps every 40 um, and M8 and M9 straps over the whole
die, fed as block pins on M9. The mesh runs over the SRAMs and meets their M4 supply stripes.
Each active SRAM is taken as 3 mW. Channels beside macros are at least 14 um wide, since
narrower rows beside a macro get no tap.

Grid resistance
~~~~~~~~~~~~~~~

The platform's per-length layer values for estimated parasitics stop at M7, and the kit's
technology LEF has no resistance on any layer. The ASAP7 Design Rule Manual (PDK release 1p7,
section 3.18, tables 3.18.1 and 3.18.2) gives M8 and M9 the same width and spacing rules and no
thickness. The one source for M8 and M9 is the ASAP7 platform's OpenRCX extraction rules, whose
resistance table for each metal holds a resistance per length at the layer's minimum width
(40 nm for M8 and M9). Multiplied by that width it gives the sheet resistance. M7 is shown for
comparison.

.. list-table::
   :header-rows: 1

   * - layer
     - minimum width, pitch
     - straps in the grid
     - per length at minimum width (extraction rules)
     - sheet resistance (per length times width)
     - taken by sign-off (its own table)
   * - M7
     - 32 nm, 64 nm
     - 0.544 um risers under the M9 straps
     - 12.51 ohm/um
     - 0.400 ohm/sq
     - 0.401 ohm/sq
   * - M8
     - 40 nm, 80 nm
     - 1.6 um, a VDD and VSS pair every 19.2 um, horizontal
     - 8.447 ohm/um
     - 0.338 ohm/sq
     - 0.401 ohm/sq
   * - M9
     - 40 nm, 80 nm
     - 1.6 um, a VDD and VSS pair every 38.24 um, vertical
     - 8.895 ohm/um
     - 0.356 ohm/sq
     - 0.401 ohm/sq

M9 comes out 5% more resistive per square than M8 at the same width. The design rule manual
treats the two layers alike and gives no thickness, so the difference lies in the stack model
from which the extraction table was made, and nothing in the kit tells whether that model has
a thinner M9 or a more resistive one. We take the table as it stands.

Sign-off's static drop check does not use the flow's values. For ASAP7 it sets its own sheet
resistances, M1 to M7 from the platform's per-length values and, for M8 and M9, M7's
0.401 ohm/sq, which is 19% and 13% above the table. The drop hardly depends on these two
layers, because the M9 pins cover the whole straps and the risers stand under them, so little
current runs along M8 or M9. With run F02's workload power the worst VDD drop is 2.458% with
sign-off's values, 2.457% with the table's, 2.462% with twice sign-off's (0.802 ohm/sq) and
2.438% with M8 and M9 taken as ideal. Almost all of the drop is made below M8.

The grid stage sets these values in the database (8.447e-3 and 8.895e-3 kohm/um, read with the
slow corner's Liberty units) and stops if either layer then holds a sheet resistance outside
0.3 to 0.4 ohm/sq. Up to run F03 it set 8.4e-3 and 8.9e-3 with no Liberty read, which OpenROAD
took as ohm per metre, so the database held 3.4e-10 and 3.6e-10 ohm/sq. No figure of those runs
used them (the grid check tests connectivity only, extraction reads the rules and sign-off sets
its own), but a drop analysis on those databases would have taken M8 and M9 as ideal.

Sizes and margins
-----------------

The outline follows from the synthesized area at FIR_TAPS 10: 5,618 um2 for the eight SRAMs of
16.72 by 42.0 um, the standard cells and the taps at 53% utilization. It was frozen with the RTL
as a die of 200.88 by 100.44 um around a core of 196.56 by 96.12 um, with a margin of 2.16 um on
each side (``runs/outline.rst``), and the floorplan now takes that die as given. The coefficient
SRAMs take 3 x 33.4 um of the south edge plus two 14 um channels, 128 um in all, which leaves the
west cluster about 68 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - budget
     - design
     - margin
   * - timing loop, stage 0 to the PI code register
     - 13 cycles
     - 12 cycles
     - one cycle
   * - wake, read gate at the port to the first edge in every region
     - 3 cycles
     - port register, then the region's first edge: just under 2 cycles, plus the region's
       clock arrival after the mean arrival at the port registers (at most 80 ps of skew)
     - about one cycle
   * - least ``sclk_rst_n`` width
     - 
     - 4 cycles: two synchronizer edges, then at least two edges with every gate open
     - 
   * - SRAM read, clock to data plus 10% derate, then a register
     - 941 ps less setup and uncertainty
     - 240 ps
     - about 650 ps
   * - FIR sum
     - 22 bits
     - 10 products of 18 bits
     - none needed: the largest sum, 10 x 2^16, fits 21 bits
   * - north-edge pins (AHB, formatter, clocks, resets, irq)
     - about 130 um of edge, east of the capture SRAMs
     - 114 pins on M5
     - 1.152 um a pin, 24 tracks of M5 (pitch 0.048 um)

Spare cells
-----------

Release 1.4 adds spare cells to the routed layout of ECO 1, so that a later logic fix changes only
metal and via masks. They go into free sites as a stage of their own (``flow/spare.mk``): no cell
of the design moves, and only the nets that tie the spares are new.

The count is 1% of the 37,135 placed cells of ECO 1's layout, 371 cells, in islands of 14 spares.
That gives 26 islands, 364 spares and, with one tie cell an island, 390 cells added. The bound of
``cells_added`` at level ``rdc_spare`` is therefore 390, ties included.

An island holds the classes that the base synthesis uses most (in the final layout 4,559
XOR2x2_R, 4,261 INVx1_R, 3,646 BUFx2_R, 2,453 NOR2x1_R, 1,537 AO22x1_R, 1,422 NAND2x1_R and 922
AND2x2_R, among others), in the base's threshold voltages, with LVT variants of the fast gates.
The kit has no two-input multiplexer, so AO22 (a multiplexer with one inverter on the select)
stands in for one. The four-input gates are the kit's only ones, NAND4xp75 and NOR4xp75.

.. list-table::
   :header-rows: 1

   * - island kind
     - islands
     - cells
   * - A
     - 13
     - two SDFHx1_L (the base's scan master), NAND2x1, NOR2x1, AND2x2, OR2x2, INVx1, AOI21x1,
       OAI21x1, XOR2x2, AO22x1, BUFx2, NAND4xp75, NOR4xp75, all RVT
   * - B
     - 12
     - as A, with NAND2x1, NOR2x1, AND2x2, OR2x2, INVx1, AOI21x1 and OAI21x1 in LVT and XNOR2x2
       in place of XOR2x2
   * - read
     - 1
     - two SDFHx1_L, two AND2x2, two OR2x2, NAND2x1, NOR2x1, INVx1, AOI21x1, OAI21x1, BUFx2,
       NAND4xp75 and NOR4xp75, all LVT
   * - every island
     - 26
     - one TIELOx1_L

Status bits are the commonest late change, and a new bit joins the read-data register
``s_rsp_rdata`` through an AND with the read condition and an OR at the register's input. So the
read island sits at the register's bits 28 and 29, with LVT AND2 and OR2, as ECO 1 used for its
bits.

Placement
~~~~~~~~~

Twenty-five island centres follow the placed cells outside the SRAM channels (k-means with a fixed
seed), so that dense logic gets more islands; the read island is the 26th. A centre that falls in
a channel or on a macro moves just outside it. Every register outside the channels must lie
within 25 um of an island's centre, and a centre that leaves one out is pulled towards it. The
registers inside the three SRAM channels are the exception: islands stay out of the channels,
since the macros' pins route through them, and those registers are up to about 52 um from the
nearest island (run S01).

Each spare takes a run of filler sites near its centre with one free site on either side, so
that no neighbour's pin stands against its own, and no M1 signal wire above it. Few sites have no
M2 wire of another net above them, so each such wire costs 8 um of distance. A site where the tie
route left a marker is barred, and placement and route run again.

.. list-table:: Islands by the unit of the 25 nearest registers (run S01)
   :header-rows: 1

   * - unit
     - islands
   * - FIR
     - 11
   * - adaptation (LMS)
     - 7
   * - coefficient store, at the channel mouths
     - 3
   * - slicer
     - 2
   * - loops
     - 2
   * - sector controller (read island)
     - 1

Ties and route
~~~~~~~~~~~~~~

Every input of an island, the flops' clock, scan enable, scan input and data among them, is tied
to the island's TIELO, and every output is left open. No spare toggles or floats, and a spare
flop is no clock sink, so the clock tree, the trunk report and the chains stay as they were. The
spare gates and the ties are dont_touch, so that no later repair sizes or removes them. The spare
flops are left free, because the tree builder stops on a dont_touch flop. A fix clears
dont_touch on each spare that it uses before it rewires it.

Only the 26 tie nets are routed. Every other net is held: in a session of its own read from the
DEF, each is made special, its wiring special wiring, which the router takes as fixed, and the
tie nets' wiring is written back into the database shape for shape. The stage compares every net
with ECO 1's layout. No base net may change, so the bound of ``nets_rerouted`` is the 26 tie nets.
Fill is taken out of the islands' sites and put back around them.
