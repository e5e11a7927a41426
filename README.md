# Inverell-RDC read-channel front end

`rdc` is the read-channel front end of a hard-disk-drive SoC: baseline correction, a 10-tap
adaptive FIR equalizer on four sample phases, a decision-feedback slicer, timing, gain and
baseline loops, six coefficient SRAMs and two capture SRAMs, a sector controller and an AHB-Lite
slave. It takes four 6-bit ADC samples per sclk cycle and gives four 8-bit equalized samples to
the detector. It is one flat level in ASAP7 at 1.0625 GHz (sclk 941.18 ps) with eight
`fakeram_256x64` macros and a regionally gated sclk trunk.

![routed rdc, run F08: SRAMs, the five regional gates, the two ungated branch buffers and the routed sclk trunk](runs/route.png)

The design is **signed off** at its build of commit ac4f447: `make signoff` takes it from a clean
checkout to GDS and runs the whole sign-off in both modes at SS, TT and FF and the project's own
checks, and on run F08 sign-off ends in **SIGNOFF PASS** at `rdc`, 28 checks passed, with an
empty `signoff/pending` and the figures recorded from that build in `runs/signoff.csv`. Every
target below is met and every own check passes. Releases 1.1 and 1.2 are built from F08 (see
below); release 1.2 hands off late and early timing models that the read-back finds never
optimistic against the flat routed design (run H01). Release 1.0, from the earlier run F05, was
not signed off. ECO 1, the loop status flags in LOOP_STATUS[27:24], is a patch and a scripted
ECO on F08's database. Release 1.3 (commit 3ae12f7, run R13) is one `make signoff` from a clean
checkout that ends in SIGNOFF PASS at both `rdc` and `rdc_eco1`, with the own checks passing on
both and the ECO's hand-off views read back.

## Targets and results

Figures come from run F08 (`runs/f08_full_signoff.rst`) unless another run is named; `runs/` has
the records. F08 is `make signoff` on a clone of commit 041933d that moved to ac4f447 when the
first routed repair had shown what that commit fixes, rebuilding from that stage on; every stage
keeps a content stamp of its inputs and repeats exactly at its fixed thread count. A second
clone of ac4f447 built from nothing is the clean run: it wrote every database identical byte for
byte to the first clone's, up to `final.odb`, and sign-off on it ends in SIGNOFF PASS too.
Timing is signed off with extracted parasitics, 5% derates and 3% setup uncertainty. SRAM timing
and power rest on the kit's typical-only SRAM view, so paths through the SRAMs, the power figure
and the IR drop are estimates.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, func (SS / TT / FF) | no negative slack | +8.6 / +218.6 / +267.6 ps | sign-off `slack` | met |
| hold, func (SS / TT / FF) | no negative slack | +23.8 / +12.0 / +5.9 ps | sign-off `slack` | met |
| setup and hold, shift (SS / TT / FF) | no negative slack | setup +4,482.1 ps; hold +15.9 / +10.3 / +5.6 ps | sign-off `slack` | met |
| slew, capacitance, fanout | Liberty's limits | no pin over; the tclk run to the hclk and refclk muxes, 364.5 ps at SS in F05, has repeaters since F06 | sign-off `electrical` | met |
| clock-pin slew at TT | 60 ps | 29.7 ps | sign-off `clocks` | met |
| sclk insertion, skew | 350 ps, 80 ps | 342.8 ps; 71.5 ps over the registers and over all sinks | `trunk_report_final.txt` (routed, extracted, SS with OCV) | met |
| trunk, gate spread | 150 ps, 20 ps | 125.5 ps, 5.8 ps | `trunk_report_final.txt` | met |
| port registers from the mean sclk arrival | 5% of the period (47.1 ps) | 12.2 ps (84 port registers); sign-off at most 34.9 ps (SS, 101 port registers) | `trunk_report_final.txt`, sign-off `clocks` | met |
| static IR drop | 2.5% per rail | VDD 2.451% (17.2 mV) at `u_sram_c2`, VSS 2.247% (15.7 mV) at `u_sram_c0`; each SRAM at 3 mW | sign-off `ir` | met |
| DRC | no class beyond a stock block's | none beyond a stock block's in the windows drawn; V1 corner spacing, seen in F01, absent from the whole die (F02) | sign-off `drc`, `runs/drc_v1_study.rst` | met |
| routing, LVS | no marker, no open or short | 0 router markers; LVS by tracing (no ASAP7 deck) | sign-off `routing`, `lvs` | met |
| idle power | at most 15% of full load | 6.92% (SRAMs left out) | `make idle-power` (TT, extracted) | met |
| wake | at most 3 cycles | 2.043 cycles (coef), 1.992 to 2.008 in the other regions | `make wake-netlist` (SS) | met |
| SLVT share | at most 25% | 0% | `make slvt-final` | met |
| four-state reset (D1) | no control output unknown after reset | passes on the synthesized netlist | `make reset-sim` | met |
| scan | every flop on a chain, shifting | 8 chains of 446 to 447 flops, 8 lock-up latches; shift simulation of the final netlist passes | `make scan-sim-final` | met |
| throughput | at least 4.0 samples per cycle | 4.0 | sign-off bench, workload run | met |
| timing-loop latency | at most 13 cycles | 12 (stage 0 to the PI code register) | bench, compared cycle by cycle with the model | met |
| size | about 35,000 cells at FIR_TAPS 10 (at most 70,000) | 34,059 cells after synthesis, 37,078 placed with 8 SRAMs | sign-off `size`, `placement` | met |
| outline | 2:1, 53% at the start, at most 20,177 um2 | 200.88 x 100.44 um (20,176 um2), 52.9% at the start | sign-off `goals`, `scripts/check_floorplan.py` | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 99.0% branches; 90% and 85% of mutants | sign-off `coverage`, `mutants` | met |
| hand-off views read back | every view read by an integrator's tool; no model figure optimistic against the flat design, pessimism at most 8 ps | release 1.2's views (F08, run H01): LEF, GDS, trunk report and headers pass; the late and early models at SS and FF match the flat design at every port and edge, none optimistic, at most 0.001 ps pessimistic | `make handoff-check` | met |

## What is closed and what is open

ECO 1 (level `rdc_eco1`, runs E02 and R13, `runs/e01_eco1.rst` and `runs/r13_release.rst`):

- Closed: the loop status flags on F08's database with no base cell moved or removed, 57 cells
  added against the bound of 57, 682 nets rerouted against the bound of 807, both modes met at
  SS, TT and FF on the extracted ECO database, and `signoff run signoff/rdc_eco1.toml` ending in
  SIGNOFF PASS on E02's database.
- Closed: release 1.3 (run R13). One `make signoff` from a clean clone of commit 3ae12f7 rebuilt
  F08's and E02's databases byte for byte and ended in SIGNOFF PASS at `rdc` (29 checks) and
  at `rdc_eco1` (30 checks), with the own checks passing on both. On that build
  `make eco1-handoff-check` passed every row, and `signoff run --release` ended in SIGNOFF PASS
  at both levels.
- Closed: the sign-off bench samples a bridged read at any sclk edge of a window of about 22 to
  27 edges, as the interface leaves it, so a flag copy, clear or set one or two edges off would
  not show through reads. The patched copy's probe bench (`make eco-probes`, in CI) compares the
  four flag registers with the model's cases at every sclk edge of a playback, 29,400 edges over
  the nine runs that play a case, and fails on a copy to the LAST_ bits, a clear or a set one edge
  late on either flag pair, and on the copy dropped. It looks inside the design, so it runs on
  the RTL only.
- Open: a flag whose set beats the set load's clear on one edge passes the probe and the bench
  (both flag pairs). The cases never put a valid update on a set-load edge, which the interface's
  sector sequence rules out (the last set comes at j+10, the next load at j+20 at the earliest);
  no proof of that was run.
- Open: five hand-made mutants of the new logic survive the bench, each without an effect at the
  ports that the interface defines: `det_valid` dropped from the full-scale set (`det_sample` is
  0 whenever `det_valid` is 0), `accept`, `register_ok` or the reset dropped from the read
  condition (the OR already sits in a branch that has them), and the write term dropped (it
  shows only on `ahb_hrdata` in a write response to 0x114, which the interface does not
  define). Sign-off's mutant draw holds none in the new logic.

Closed in H01 (hand-off views of F08, no database changed):

- Timing models (`runs/h01_handoff_models.rst`): OpenSTA's model writer ignores the derates
  (its output is the same byte for byte with none, 5% or 50%) and keeps one clock-to-output arc
  per output, from the latest path, which left release 1.1's models optimistic by up to 36.8 ps
  on input setup and 34.4 ps on the earliest output change at SS. Each corner now has a late and
  an early model whose every arc is moved, per data edge, onto the flat design's own port timing
  under OCV. The read-back allows no optimism beyond the tables' rounding and at most 8 ps of
  pessimism, and fails on release 1.1's models, on a model with one arc 1 ps optimistic, and on
  tables written with the ports' drivers.

Closed in F08:

- Static drop (`runs/f08_full_signoff.rst`): F07's worst VSS spot, 2.541%, was the coefficient
  tree's root buffer, placed by legalization in the channel between two SRAMs. An own tree's root
  now keeps 10 um from every macro; the coefficient root sits 10 um above the SRAM row, and VSS
  reads 2.247%. VDD, 2.451% at an SRAM, is the SRAMs' own and leaves little of the limit for the
  SoC's grid. The cost: insertion rose from 330.7 to 342.8 ps of 350 ps, skew from 56.9 to
  71.5 ps of 80 ps, since the coefficient tree, the latest, now feeds its branches from further
  away.
- The routed repair's detailed route stopped in F08's first attempt on a pin left without access
  beside its cells, and its fallback (every net routed again) stalled at 516 markers without
  stopping the stage. It now also reroutes the nets of the cells beside its changed cells, and
  stops on a second pin-access stop or on any marker left.

Closed in F07 and held in F08:

- Timing in both modes at SS, TT and FF. The shift hold misses of F02 came from the trees'
  tclk latencies, not the chains (`runs/c04_shift_hold_classes.rst`); delay cells on the tclk
  input of the hclk and refclk scan clock muxes match them, and the clock stage's shift repair
  keeps 5 ps (1,353 hold buffers in F08, 1,178 in F07, 6,631 in F02). The slicer's load in two steps (D16) took
  F02's setup miss on the SRAM row's load path. The repair on the routed design reroutes only
  the nets it changes and those of the cells beside them, and estimates them at twice the platform's signal wire resistance, which
  matched extraction on F07's routed design: F06 had repaired to +5.3 ps and routed to -10.3 ps,
  F07 repaired to +10.3 ps and routed to +10.6 ps. The last hold misses are taken on extracted
  parasitics by a stage of their own (one shift path in F07, none in F08). Every repair stage
  times its own result in both modes at every corner; in F08 the routed repair reached +8.4 ps
  at SS against its 10 ps margin.
- Slew on the tclk run to the hclk and refclk muxes: repeaters split it (`runs/f06_tclk_repeaters.rst`;
  the do-not-touch mark that F05's record blamed was not the cause).
- Insertion and skew: the coefficient, loops and FIR regions get three-level trees of their own,
  padded branch by branch, and each SRAM clock is tapped at its tree's mean
  (`runs/c06_own_trees.rst`): 330.7 ps of insertion in F07 (F05: 365.4 ps), 342.8 ps in F08
  with the root moved; clock-pin slew at TT 29.7 ps (F05: 53.9 ps).
- Routing, DRC, LVS, antennas, the power grid's connectivity, power, equivalence, crossings,
  gate-level bench runs, every sdc, constrained and exceptions check, the record of figures
  (`runs/signoff.csv`), and the project's own checks (idle power, wake, SLVT share, four-state
  reset run, shift simulation, trunk report).
- The bench follows the specification on a read-gate dip during a set load, checks the
  SCLK_READY latency that the interface states, and a probe bench (`make probes`, in CI)
  watches the regional clocks and SRAM enables inside the design.

Open:

- Insertion is 342.8 ps of the 350 ps budget and skew 71.5 ps of 80 ps (F08): met, with 7.2 ps
  and 8.5 ps left. The coefficient tree is the latest; its far branches and SRAM row set both.
- SRAM timing and power rest on the kit's typical-only view.
- Mutant survivors in sign-off's draw (27 of 30, 17 of 20 control): four change only clock
  gating and one holds a capture SRAM enable on; the probe bench catches all five, but the
  sign-off bench may not reach inside the design. One removes the LMS accumulators' reset: every
  sector loads them at k+5, before the column copies feed the FIR and before the first valid
  group updates them, and a write-back only follows a load, so no port, register or SRAM word
  can show it.
- In the four-state reset run 48 of the 594 flops with a reset stay unknown after power-up (the
  loop-gain selects and the zone counter's count, set before use); every output is known.
- Synthesis: the ABC script takes no delay target, so `-D 941` is ignored and mapping is set
  by the design's own longest path; the flow's timing closes as it is, and the script was not
  changed.
- Cells per unit (`make unit-cells`, units synthesized apart, which maps each for its own
  longest path and gives 46,878 cells against the flat 34,067): u_fir 23,928, u_lms 6,950,
  u_coef_store 5,199, u_slicer 2,793, u_timing_loop 1,762, u_capture 1,263, the other eight units
  54 to 923 each.

## ECO 1: loop status flags (level `rdc_eco1`)

LOOP_STATUS[27:24] now tell firmware whether the timing loop hit a bound (TIMING_SAT) or the
equalizer output reached full scale (EQ_FULL_SCALE) in the running sector, with copies of both
for the sector before (`doc/interface.rst` in the patched copy, "Loop status flags"). The change
is a functional ECO on F08's signed-off database: `rtl/` and `tb/` stay frozen, and
`eco/loop_status.patch` holds the RTL, model, cases, bench and document changes, which
`make eco-src` applies to a copy in `build/eco/src`. `make eco1` takes F08's `final.odb` through
the stages of `flow/eco1.mk`: the patched copy's synthesis, the cells of the difference copied
from it and placed beside their loads, the new flops on their nearest tree leaves and scan
chains, the route of the changed nets, extraction, hold check and timing of both modes at SS,
TT and FF, fill, GDS and the trunk report. `signoff/rdc_eco1.toml` signs the ECO off with the
locked limits, the base's modes and exceptions, a `[frozen]` table on F08's `final.odb` and the
bounds on cells added and nets rerouted that the patched copy's specification derives.

![routed rdc_eco1, run R13: the 57 cells that ECO 1 placed and the nets whose wiring it changed, over the floorplan and the sclk trunk](runs/eco1_route.png)

Figures of run E02 (`runs/e01_eco1.rst`): `make eco1` with the stages of commit 8fccafd on a
clean rebuild of F08's database (equal byte for byte to F08's), signed off with the
configuration and patch of commit 5cb6993. Run R13, release 1.3's `make signoff` from a clean
clone of commit 3ae12f7, made both databases again byte for byte, so its figures are the same:

| figure | F08 (`rdc`) | E02 and R13 (`rdc_eco1`) |
|---|---|---|
| setup, func (SS / TT / FF) | +8.6 / +218.6 / +267.6 ps | +2.8 / +218.4 / +267.5 ps |
| hold, func (SS / TT / FF) | +23.8 / +12.0 / +5.9 ps | +24.1 / +12.0 / +5.8 ps |
| hold, shift (SS / TT / FF) | +15.9 / +10.3 / +5.6 ps | +15.8 / +9.7 / +5.3 ps |
| sclk insertion, skew (trunk report) | 342.8 ps, 71.5 ps | 342.8 ps, 71.3 ps |
| trunk latency, gate spread | 125.5 ps, 5.8 ps | 125.6 ps, 5.8 ps |
| port registers from the mean arrival | 12.2 ps | 12.1 ps |
| static IR drop (VDD) | 2.451% | 2.451% |
| cells added, removed, moved (bound) | | 57 (57), 0 (0), 0 (0) |
| nets rerouted (bound) | | 682 (807) |
| placed cells | 37,078 | 37,135 |
| scan | 8 chains of 446 to 447 | chains 4 and 5 at 449, the rest as F08; shift simulation passes |
| own checks | pass | four-state reset, SLVT share (0%), shift simulation, idle power (6.93%), wake (at most 2.043 cycles), trunk report: all pass (`make eco1-checks`) |
| hand-off views read back | release 1.2's rules, all rows pass | `make eco1-handoff-check`: layout, late and early models at SS and FF (none optimistic, at most 0.001 ps pessimistic), trunk report and headers pass |
| sign-off | SIGNOFF PASS (28 checks in F08; 29 in R13 and with `--release`, the lock compared) | E02: SIGNOFF PASS at `rdc_eco1` (28 checks, `--record`), and with `--release` at commit 5cb6993 (29 checks, the record compared); R13: SIGNOFF PASS (30 checks, lock and record compared), and with `--release` at commit 3ae12f7 |

The first ECO run (E01) reached GDS with no router marker, but its 57 new nets had no wires:
the incremental global router had given them no guides, and an unrouted net leaves no marker.
Sign-off failed it on routing, LVS and parasitics. The route stage now makes each changed net
again inside the incremental window and stops on any net without wires.

## Release 1.3

Release 1.3 is commit 3ae12f7: F08's layout with ECO 1, the loop status flags, at
level `rdc_eco1`. Run R13 (`runs/r13_release.rst`) made it with one `make signoff` from a clean
clone of that commit and an empty build folder in 2 hours 48 minutes. Both levels ended in
SIGNOFF PASS (`rdc` 29 checks, `rdc_eco1` 30 checks) with the own checks passing on both
databases, and `signoff run --release` on that build at the release commit ended in SIGNOFF
PASS at both levels. The ECO's hand-off views (`make eco1-handoff`, in `build/eco/handoff/`) are
those of release 1.2 made from the ECO's database, and `make eco1-handoff-check` passed every
row. The ECO added 57 cells (4 scan flops, 45 gates, 8 inverters), moved or removed none, and
rerouted 682 nets. Its `final.odb` (build `66037b1c3ee2`) equals E02's byte for byte.

Later commits add the flag probe (`make eco-probes`) and the ECO's picture. They change the
patched copy's probe bench, the picture script and the test command, not the RTL, the flow's
stages or the sign-off configuration.

## Release 1.2

Release 1.2 is commit 8a2feae: the F08 build of release 1.1 with new timing
models, made by `make handoff` and read back by `make handoff-check` (every row passes: layout,
both corners' late and early models, port timing, trunk report, headers), as run H01 records.
`signoff run signoff/rdc.toml --release` on that build at the release commit ends in SIGNOFF
PASS (28 checks). The build is a copy of the clean clone's F08 flow folder (`final.odb` build
`04199ee7afd3`) under a fresh clone of 8a2feae. Its views are `rdc_slow_late.lib`,
`rdc_slow_early.lib`, `rdc_fast_late.lib` and `rdc_fast_early.lib` in place of release 1.1's
two models. The LEF, netlist, constraints and trunk report equal release 1.1's byte for byte,
and the SPEF and GDS differ only in the time stamps that their writers put in. The integration
notes say how to read the models.

## Release 1.1

Release 1.1 is commit 766e03c, whose flow is that of commit ac4f447 and whose
figures come from run F08 (`runs/f08_full_signoff.rst`). It is **signed off**: on the F08 build,
`signoff run signoff/rdc.toml` ends in SIGNOFF PASS at `rdc` (28 checks passed), and so does
`signoff run --release`, whose bars allow no open item, both on the working clone and on the
clean clone (the latter also at 766e03c itself). Its hand-off views were made by `make handoff`
on the working clone's build and read back by `make handoff-check` as it then stood: layout, both
Liberty models, trunk report and headers passed, and the models' port timing failed its 4 ps
tolerance. Those models are optimistic (run H01) and are replaced by release 1.2's.

## Release 1.0

Release 1.0 is commit 2338a83, whose flow is that of commit 3e99f37 and whose
figures come from run F05 (`runs/f05_full_release.rst`). It is not signed off: sign-off on the
F05 build ended in SIGNOFF OPEN with two misses (the tclk run's slew and the insertion budget,
both closed since), so `signoff run --release` was not run.

## RTL freeze

The outline was frozen with the RTL at commit ca4b888: a die of 200.88 x 100.44 um
(20,176 um2) around a core of 196.56 x 96.12 um, from the measured cell and macro area at 53%
starting utilization (`runs/outline.rst`). The floorplan takes that die from the flow's settings
and `scripts/check_floorplan.py` holds it. One RTL change was made after the freeze, for a
reason from a report: the slicer forms its feedback terms a cycle after the set load (commit
50894d7, review finding D16), which took F02's worst setup path at SS off the SRAM row's long
wires. The outline did not change.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3.11 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model cases up to date, sign-off of lock, design, bench, coverage and mutants, the probe bench, the flow through placement with its failure checks and the floorplan check, `signoff run --early` on the placed database, the four-state reset run, the SLVT share, scan stitching with its shift simulation, and for ECO 1 the patched copy's cases, bench, coverage and mutants, its probe bench and `signoff run --early` on its synthesis |
| `make signoff` | everything from a clean checkout: the flow to GDS, the timing views of each mode and corner, `signoff run signoff/rdc.toml`, and the project's own checks on the final design (`final-checks`), then ECO 1 to GDS, `signoff run signoff/rdc_eco1.toml` and the own checks on its database (`eco1-checks`); fails if any part fails |
| `make place`, `scan`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | the flow's stages, each saving its database in `build/flow/` (the clock stage is followed by `cts_tclk` and `cts_shift`, the routed repair `eco`, in func, by `eco_shift` in shift and by `eco_hold_shift` and `eco_hold`, which take the last hold misses on extracted parasitics) |
| `make final-report`, `picture`, `handoff`, `handoff-check` | timing of the routed design per mode and corner, the layout picture, the hand-off views (GDS, LEF, late and early Liberty for SS and FF, netlist, SPEF, SDC of both modes, trunk report) in `build/handoff/`, and their read-back |
| `make trunk-report` | the trunk and tree budgets after the clock stage; `build/flow/trunk_report_final.txt` is the same on the routed design |
| `make final-checks` | the own checks: four-state reset run, SLVT share, shift simulation of the final netlist (for a layout with spare cells, `SCAN_SPARES` names its spare list, a line `name master used\|unused` per cell), idle power, wake on the netlist, trunk report |
| `make reset-sim`, `slvt`, `scan-sim` | the four-state reset run, the SLVT share and the shift simulation at placement, as CI runs them |
| `make scan-spare-probe` | the shift simulation's spare rules on copies of a final database (`SPARE_PROBE_ODB`) with one spare island; the good island and a used spare stitched into a chain must pass, an unused spare flop clocked, enabled or loaded, a used one on no chain, a broken spare list and a run without the list must fail |
| `make bench`, `mutants`, `probes`, `wake`, `cases` | sign-off's bench and mutant groups, the probe bench (gated clocks and SRAM enables watched inside the design), wake on the RTL, and the model's cases |
| `make eco-src`, `eco1`, `eco1-checks`, `eco1-handoff`, `eco1-handoff-check` | ECO 1: the patched copy in `build/eco/src`, the ECO's stages to `build/eco/flow/final.gds` (with `eco1-synth`, `eco1-cells`, `eco1-clock-scan`, `eco1-route` and the later stages one by one), the own checks on the ECO's database, and its hand-off views in `build/eco/handoff/` with their read-back |
| `make eco-mutants`, `eco-probes`, `eco-early` | the patched copy's cases, lock, design, bench, coverage and mutants at level `rdc_eco1`, its probe bench with the loop status flags compared with the model at every sclk edge, and `signoff run --early` on its synthesis (all in CI) |
| `make eco1-picture` | the routed picture of the ECO's database with its placed cells and the nets whose wiring it changed |
| `make hold-classes`, `unit-cells` | hold misses of a stage's database sorted by what the two clocks share, and cells per unit from a synthesis that keeps the units |

Each flow stage saves a database and reruns only when the content of its inputs changes.
`runs/` holds the table of runs and a record of each.
