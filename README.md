# Inverell-RDC read-channel front end

`rdc` is the read-channel front end of a hard-disk-drive SoC: baseline correction, a 10-tap
adaptive FIR equalizer on four sample phases, a decision-feedback slicer, timing, gain and
baseline loops, six coefficient SRAMs and two capture SRAMs, a sector controller and an AHB-Lite
slave. It takes four 6-bit ADC samples per sclk cycle and gives four 8-bit equalized samples to
the detector. It is one flat level in ASAP7 at 1.0625 GHz (sclk 941.18 ps) with eight
`fakeram_256x64` macros and a regionally gated sclk trunk. The die was frozen with the RTL at
commit ca4b888 (`runs/outline.rst`), and one RTL change followed (commit 50894d7, finding D16).

ECO 1 adds the loop status flags in LOOP_STATUS[27:24] to the signed-off layout as level
`rdc_eco1`, by a patch to a copy of the frozen sources (`eco/README.rst`). A second patch on that
copy mends the zone counter's start, which dropped a ZONE_CTRL start answered OKAY when a refclk
reset reached hclk in between. Level `rdc_spare` adds 26 islands of spare cells to ECO 1's routed layout (364 spares and 26
ties), with no cell of the design moved and no base net rerouted, so that a later fix changes
only metal and via masks (specification, "Spare cells"). ECO 2, the gain loop flags in LOOP_STATUS[29:28], has its patch
(`eco/gain_status.patch`) and its copy's checks; its metal-only layout on the spares is not built
yet.

![routed rdc_spare, run Z02: the 364 spare cells over the floorplan and their 26 tie nets](runs/spare_route.png)

## Targets and results

`rdc` is signed off at its build of commit ac4f447. Its figures come from run F08
(`runs/f08_full_signoff.rst`), `make signoff` on a clone of commit 041933d that moved to ac4f447
once the first routed repair had shown what that commit fixes. A clean clone of ac4f447 rebuilt
every database up to `final.odb` byte for byte, and so did run Z01 (`runs/z01_zone_start.rst`),
whose skew and idle-power figures, measured on that database with the checks of commit 1235ae1,
are the base's here. `rdc_eco1` and `rdc_spare` carry the zone start mend, and their figures come
from run Z02 (`runs/z02_rewiring.rst`): ECO 1's stages of commit cffe477 and the spare stage on
Z01's base database, signed off and checked at that commit. Commit 15a13b7 changed only the
specification's text in the zone start patch, to this build's figures. Release 1.3 (commit
3ae12f7, run R13) is ECO 1 without the mend.

Timing is signed off with extracted parasitics, 5% derates and 3% setup uncertainty. Every
target with a figure or a pass is met. A bare "pass" is a check passed in sign-off at that level.

| target | limit | `rdc` | `rdc_eco1` | `rdc_spare` | source |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | 28 checks (F08); 29 (R13, Z01) | 30 checks | 30 checks | `signoff run`, and `--release` |
| func setup; hold (SS / TT / FF) | no negative slack | +8.6 / +218.6 / +267.6; +23.8 / +12.0 / +5.9 ps | +5.5 / +218.2 / +267.3; +23.8 / +12.0 / +5.8 ps | +5.4 / +218.4 / +267.5; +23.8 / +12.0 / +5.8 ps | `slack` |
| shift setup (SS); hold (SS / TT / FF) | no negative slack | +4,482.1; +15.9 / +10.3 / +5.6 ps | +4,481.6; +15.0 / +9.2 / +5.2 ps | +4,481.6; +15.0 / +9.6 / +5.0 ps | `slack` |
| slew, capacitance, fanout | Liberty's limits | no pin over | pass | pass | `electrical` |
| clock-pin slew at TT | 60 ps | 29.7 ps | 29.7 ps | 29.7 ps | `clocks` |
| sclk insertion; trunk, gate spread | 350; 150, 20 ps | 342.8; 125.5, 5.8 ps | 342.8; 125.6, 5.8 ps | 342.8; 125.7, 5.8 ps | trunk report (SS, OCV) |
| sclk skew between registers, setup; hold (SS, OCV, common path removed) | 80 ps | 76.3; 77.7 ps | 76.1; 77.5 ps | 76.1; 77.5 ps | trunk report |
| port registers from the mean sclk arrival | 47.1 ps (5%) | 12.2 ps (84 registers); sign-off 34.9 ps (SS, 101 registers) | 12.2 ps; 34.8 ps | 12.1 ps | trunk report, `clocks` |
| static IR drop | 2.5% per rail | VDD 2.451% at `u_sram_c2`, VSS 2.247% at `u_sram_c0`; each SRAM at 3 mW | VDD 2.451% | VDD 2.451% | `ir` |
| DRC | no class beyond a stock block's | none beyond a stock block's in the windows drawn; no V1 corner spacing on the whole die (F02) | pass | pass | `drc`, `runs/drc_v1_study.rst` |
| routing, LVS | no marker, no open or short | 0 router markers; LVS by tracing | 0 router markers; LVS by tracing | 0 router markers; LVS by tracing | `routing`, `lvs` |
| cells added, moved, removed; nets rerouted | the level's bounds: 230, 0, 0; 2,002 (`rdc_eco1`), 390, 0, 0; 26 (`rdc_spare`) |  | 75, 0, 0; 927 | 390, 0, 0; 26 (the tie nets) | `frozen`, `goals` |
| idle power | 15% of full load at SS, 0.63 V, 100 C | 8.59% (SRAMs left out) | 8.60% | 8.62%, the spares' leakage in it | `make idle-power` |
| wake | 3 cycles | 2.043 (coef), 1.992 to 2.008 elsewhere | 1.992 to 2.043 | 1.992 to 2.043 | `make wake-netlist` (SS) |
| SLVT share | 25% | 0% | 0% | 0% | `make slvt-final` |
| four-state reset (D1) | no control output unknown | pass | pass | pass (on ECO 1's synthesis) | `make reset-sim` |
| scan | every flop on a shifting chain | 8 chains of 446 to 447 flops, 8 lock-up latches; shift simulation passes | chains 4 and 5 at 449; shift simulation passes | as `rdc_eco1`; 52 unused spare flops tied; shift simulation passes | `make scan-sim-final` |
| throughput | at least 4.0 samples per cycle | 4.0 | 4.0 | 4.0 | bench, `runs/signoff.csv` |
| timing-loop latency | 13 cycles | 12 (stage 0 to the PI code register) | not recorded | not recorded | bench against the model |
| size | about 35,000 cells (FIR_TAPS 10), at most 70,000 | 34,059 synthesized, 37,078 placed | 33,941 synthesized, 37,153 placed | 33,941 synthesized, 37,543 placed (390 spares and ties) | `size`, `placement` |
| outline | 2:1, 53% at the start, 20,177 um2 | 200.88 x 100.44 um (20,176 um2), 52.9% | kept (`frozen`) | kept (`frozen`) | `goals`, `scripts/check_floorplan.py` |
| coverage; mutants | 90% lines and branches; 85% and 70% | 99.5% and 99.0%; 90% and 85% | pass | pass | `coverage`, `mutants` |
| hand-off views read back | no model optimistic, at most 8 ps pessimistic | release 1.2's views (H01): every row passes, at most 0.001 ps pessimistic | every row passes, at most 0.001 ps pessimistic | every row passes, at most 0.001 ps pessimistic | `make handoff-check`, `eco1-handoff-check`, `spare-handoff-check` |

Limits without "at least" are upper bounds.

## What is closed and what is open

Closed, with each fix in `doc/releases.rst` or its run record:

- The three built levels (`rdc`, `rdc_eco1`, `rdc_spare`) are signed off, and neither ECO moved
  or removed a base cell. `rdc_eco2` is not built.
- Release 1.4 (run R14, `runs/r14_release.rst`): one `make signoff` from a clean clone of commit
  15a13b7 made all three databases again byte for byte with SIGNOFF PASS and passing own checks
  at each level in 2 h 36 min, and `signoff run --release` passed at each level on that build
  at the release commit. The ECO levels' hand-off views passed their read-back.
- The zone start fault: ECO 1's copy takes REFCLK_READY out of the start condition and of the
  read-back (`eco/zone_start.patch`), so a start answered OKAY reads BUSY 1, DONE 0 and is then
  abandoned by the reset. The bench's zone run sweeps a start across a refclk reset at 65
  offsets; it failed at four of them before the mend and passes after it (run Z01), on the RTL
  and, in sign-off's `gatesim`, on both ECO levels' final netlists (run Z02).
- ECO 1 with the mend (run Z02): 75 cells added, 58 for the flags and 17 for the zone start,
  where the cone copy of run Z01 took 219 and its hold stages 14 more, which broke the bound of
  230. The cell stage now moves the loads of one base net to a net of the new function where
  that mends a group of changed inputs (the count enable's nine buffers serve the 24 count bits
  and `h_running`), and adds the named inputs' counterexamples to its patterns. No hold cell
  was needed.
- `rdc_spare` is signed off on that ECO 1 (run Z02): 390 cells added in free sites, none moved
  or removed, the 26 tie nets routed with every other net held, so no base net's wiring
  changed, and the clock tree, trunk report and chains as ECO 1's. Its own checks pass. No tie
  wire comes within 0.05 um of a read path into `s_rsp_rdata` that is within 30 ps of failing
  at SS.
- Skew is measured between registers with the sign-off derates, and idle power at SS, the
  targets' conditions. Both meet their limits at every level (Z01, Z02).
- Timing in both modes at every corner (F07, F08), the tclk run's slew (F06), insertion and skew
  (C06), the VSS drop (F08), and release 1.1's optimistic timing models (H01).
- ECO 1's new nets left without wires (E01). The route stage now stops on any such net.
- The sign-off bench samples a bridged read anywhere in a window of about 22 to 27 sclk edges,
  so a flag one or two edges off would not show. The patched copy's probe bench
  (`make eco-probes`) compares the four flag registers with the model at every sclk edge.

Open:

- The cell stage finds changed register inputs by random signatures and proves only those it
  finds or that its settings name (`ECO1_CHANGED_INPUTS`, whose counterexamples then join the
  patterns); a proof over every register input would need no names. Its proof refused two of
  the four rewirings that the signatures proposed in Z02, and those inputs took copies of their
  changed cones.
- Finding E6 (the read path that ECO 2's bits join): a trial of ECO 2's metal-only stage on the
  spares closed func SS setup at +2.4 ps, but on the database of an earlier spare route, and the
  trial's stage is not in this repository. It must run on the signed-off spare database.
- ECO 2's metal-only layout (level `rdc_eco2`) is not built. Its patch and the patched copy's
  bench, coverage, mutants and probes run in CI.
- Registers inside the three SRAM channels are up to 52.3 um from the nearest island, since no
  island may stand in a channel; every other register is within 21.7 um.
- The spare level's four-state reset run takes ECO 1's synthesis, because the script finds the
  reset flops by the synthesized cells' names. The spares have no reset and every input tied.
- The spare stage holds the other nets as special wiring, to which the router applies its
  spacing and end-of-line rules only in part. The router's own rule check around each island
  after the splice stands in for it, counting only markers at spares or tie nets, and the stage
  moves the spares at a marker and routes again (five attempts in Z02). That check also reports
  182 markers between base nets alone on ECO 1's routed database, which sign-off passes.
- Insertion is 342.8 ps of 350 ps, and skew between registers 76.3 ps (setup) and 77.7 ps (hold)
  of 80 ps on the base (76.1 and 77.5 ps on the ECO levels), with 7.2, 3.7 and 2.3 ps left. The coefficient tree is the latest, and its far
  branches and the SRAM row set them. OpenSTA's `report_clock_skew` also counts the clock gates'
  enable checks and gives 190.8 ps; those checks are timed and pass, and the skew target is
  taken between registers.
- The VDD drop, 2.451% at an SRAM, is the SRAMs' own and leaves little of the limit for the
  SoC's grid.
- SRAM timing and power rest on the kit's typical-only view, so paths through the SRAMs, the
  power figure and the IR drop are estimates.
- LVS is by tracing, because ASAP7 has no LVS deck. Sign-off's DRC judges only the windows it
  draws.
- Sign-off's mutant draw kills 27 of 30 and 17 of 20 control mutants. Four survivors change only
  clock gating and one holds a capture SRAM enable on. The probe bench catches all five, but the
  sign-off bench may not look inside the design, and both probe benches run on the RTL only.
- One survivor removes the LMS accumulators' reset. Every sector loads them at k+5, before the
  column copies feed the FIR and the first valid group updates them, and a write-back only
  follows a load, so no port, register or SRAM word can show it.
- In the four-state reset run 48 of the 594 flops with a reset stay unknown after power-up (the
  loop-gain selects and the zone counter's count, set before use). Every output is known.
- The ABC script takes no delay target, so `-D 941` is ignored and mapping follows the design's
  own longest path. Timing closes as it is, and the script was not changed.
- Cells per unit come only from units synthesized apart (`make unit-cells`), each mapped for
  its own longest path, 46,878 cells against the flat 34,067: u_fir 23,928, u_lms 6,950,
  u_coef_store 5,199, u_slicer 2,793, u_timing_loop 1,762, u_capture 1,263, the other eight 54
  to 923 each.
- ECO 1: a flag whose set beats the set load's clear on one edge passes the probe and the bench
  (both flag pairs). No case puts a valid update on a set-load edge, which the interface's sector
  sequence rules out (last set at j+10, next load at j+20 at the earliest), but no proof was run.
- ECO 1: five hand-made mutants of the new logic survive the bench, none with an effect at a port
  the interface defines. They drop `det_valid` from the full-scale set (`det_sample` is 0
  whenever `det_valid` is 0), `accept`, `register_ok` or the reset from the read condition (its
  branch already has them), or the write term (seen only on `ahb_hrdata` in a write response to
  0x114). Sign-off's mutant draw holds none in the new logic.

## Releases

Releases are named by commit. `doc/releases.rst` has the notes of each.

| release | commit | level | run | signed off |
|---|---|---|---|---|
| 1.4 | cdd4c55 (build of 15a13b7) | `rdc`, `rdc_eco1`, `rdc_spare` | R14 | yes, all three levels, also `--release` |
| 1.3 | 3ae12f7 | `rdc`, `rdc_eco1` | R13 | yes, both levels, also `--release` |
| 1.2 | 8a2feae | `rdc` | F08's build, H01 | yes, `--release` |
| 1.1 | 766e03c (flow of ac4f447) | `rdc` | F08 | yes, also `--release` |
| 1.0 | 2338a83 (flow of 3e99f37) | `rdc` | F05 | no, SIGNOFF OPEN on two misses |

## Using the repository

Tools: the `signoff` command (the project's sign-off, and only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3.11 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. CI runs `.ci/run`, which installs
any missing system package, fails if a tool or the platform is missing, and runs the test
command, `make ci`.

| command | what it does |
|---|---|
| `make ci` | the test command: model cases, sign-off's lock, design, bench, coverage and mutants, `probes`, the flow through placement with its checks, `signoff run --early`, four-state reset, SLVT share, scan and shift simulation, `eco-mutants`, `eco-probes`, `eco-early`, `eco2-mutants`, `eco2-probes`, `eco2-early`. `rdc_spare` has no early run there: the level starts from ECO 1's routed database, which CI does not build, and its design and synthesis are ECO 1's, which `eco-early` judges |
| `make signoff` | the flow to GDS and its timing views, then `eco1` and `spare`; each finished level's sign-off and own checks (`signoff-rdc`, `signoff-rdc_eco1`, `signoff-rdc_spare`) run beside the next level's build, at 4 cores, their output in `build/signoff/*_lane.log`; fails if any part fails |
| `make place`, `scan`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | the flow's stages in `build/flow/` (`cts` is followed by `cts_tclk` and `cts_shift`, the routed repair `eco` by `eco_shift`, `eco_hold_shift` and `eco_hold`) |
| `make final-report`, `picture`, `handoff`, `handoff-check` | timing per mode and corner, the layout picture, the hand-off views and their read-back |
| `make trunk-report`, `final-checks` | trunk and tree budgets after the clock stage, and the own checks (four-state reset, SLVT share, shift simulation, idle power, wake, trunk report); on a layout with spare cells, `SCAN_SPARES` names the spare list that the shift simulation takes |
| `make scan-spare-probe` | the shift simulation's spare rules on copies of a final database (`SPARE_PROBE_ODB`) with one spare island: the good island and a used spare on a chain pass, an unused spare clocked, enabled or loaded, a used one on no chain, a broken list and a run without the list fail |
| `make reset-sim`, `slvt`, `scan-sim` | the first three own checks at placement |
| `make bench`, `mutants`, `probes`, `wake`, `cases` | sign-off's bench and mutant groups, the probe bench, wake on the RTL, the model's cases |
| `make eco-src`, `eco1`, `eco1-checks`, `eco1-handoff`, `eco1-handoff-check` | ECO 1: the patched copy in `build/eco/src`, its stages to GDS (`eco1-synth`, `eco1-cells`, `eco1-clock-scan`, `eco1-route` and on), own checks, hand-off views and read-back |
| `make eco-mutants`, `eco-probes`, `eco-early` | the patched copy's cases and sign-off groups, its probe bench, `signoff run --early` on its synthesis |
| `make eco1-picture` | the ECO's routed picture with its cells and changed nets |
| `make spare`, `spare-checks`, `spare-handoff`, `spare-handoff-check`, `spare-picture` | the spare cells to GDS in `build/spare/flow/` (`spare-route`, `spare-fill`, `spare-final`, `spare-timing`, `spare-trunk-report`, and the read-path check), the own checks with the spare list, hand-off views and read-back, and the picture with the spares and tie nets |
| `make eco2-src`, `eco2-mutants`, `eco2-probes`, `eco2-synth`, `eco2-early` | ECO 2: its copy in `build/eco2/src` (both patches), the copy's cases and sign-off groups, its probe bench, its synthesis and `signoff run --early` on it (all in CI) |
| `make hold-classes`, `unit-cells` | hold misses sorted by what the two clocks share, cells per unit |

Each flow stage reruns only when the content of its inputs changes, and repeats exactly at its
fixed thread count. `runs/` holds the table of runs and a record of each.
