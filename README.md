# Inverell-RDC read-channel front end

`rdc` is the read-channel front end of a hard-disk-drive SoC: baseline correction, a 10-tap
adaptive FIR equalizer on four sample phases, a decision-feedback slicer, timing, gain and
baseline loops, six coefficient SRAMs and two capture SRAMs, a sector controller and an AHB-Lite
slave. It takes four 6-bit ADC samples per sclk cycle and gives four 8-bit equalized samples to
the detector. It is one flat level in ASAP7 at 1.0625 GHz (sclk 941.18 ps) with eight
`fakeram_256x64` macros and a regionally gated sclk trunk.

![routed rdc, run F05: SRAMs, the five regional gates, the two ungated branch buffers and the routed sclk trunk](runs/route.png)

The design is **not signed off**. `make signoff` takes it from a clean checkout to GDS and runs
the whole sign-off in both modes at SS, TT and FF and the project's own checks. The latest such
run, F05 on commit 3e99f37, meets setup and hold in both modes at every corner, and with its
figures recorded sign-off on that build ends in **SIGNOFF OPEN**: 27 checks pass, and
`electrical` fails on the input slew of two tclk delay cells (364.5 ps against 320 ps). The
project's trunk report misses the 350 ps insertion budget (365.4 ps at an SRAM clock pin). Both
misses stand in `signoff/pending` with their causes. Release 1.0 is built from F05.

## Targets and results

Figures come from run F05 (`make signoff` on a clean clone of commit 3e99f37) unless
another run is named; `runs/` has the records. Timing is signed off with extracted parasitics,
5% derates and 3% setup uncertainty. SRAM timing and power rest on the kit's typical-only SRAM
view, so paths through the SRAMs, the power figure and the IR drop are estimates.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, func (SS / TT / FF) | no negative slack | +4.3 / +211.4 / +263.8 ps | sign-off `slack` | met |
| hold, func (SS / TT / FF) | no negative slack | +28.6 / +15.3 / +5.0 ps | sign-off `slack` | met |
| setup and hold, shift (SS / TT / FF) | no negative slack | setup +4,471.0 ps; hold +18.6 / +15.3 / +2.9 ps | sign-off `slack` | met |
| slew, capacitance, fanout | Liberty's limits | 364.5 ps slew at SS on 2 pins (tclk delay cells' inputs) against 320 ps | sign-off `electrical` | missed (pending) |
| clock-pin slew at TT | 60 ps | 53.9 ps | sign-off `clocks` | met |
| sclk insertion, skew | 350 ps, 80 ps | 365.4 ps at an SRAM clock pin; 73.0 ps over the registers, 80.0 ps over all sinks | `trunk_report_final.txt` (routed, extracted, SS with OCV) | insertion missed (pending); skew met |
| trunk, gate spread | 150 ps, 20 ps | 127.2 ps, 5.8 ps | `trunk_report_final.txt` | met |
| port registers from the mean sclk arrival | 5% of the period (47.1 ps) | 14.2 ps (84 port registers) | `trunk_report_final.txt`, sign-off `clocks` | met |
| static IR drop | 2.5% per rail | 2.459% (17.2 mV), each SRAM at 3 mW | sign-off `ir` | met, with almost nothing left for the SoC's share |
| DRC | no class beyond a stock block's | none beyond a stock block's in the windows drawn; V1 corner spacing, seen in F01, absent from the whole die (F02) | sign-off `drc`, `runs/drc_v1_study.rst` | met |
| routing, LVS | no marker, no open or short | 0 router markers; LVS by tracing (no ASAP7 deck) | sign-off `routing`, `lvs` | met |
| idle power | at most 15% of full load | 6.91% (SRAMs left out) | `make idle-power` (TT, extracted) | met |
| wake | at most 3 cycles | 2.044 cycles (coef), 2.012 to 2.020 in the other regions | `make wake-netlist` (SS) | met |
| SLVT share | at most 25% | 0% | `make slvt-final` | met |
| four-state reset (D1) | no control output unknown after reset | passes on the synthesized netlist | `make reset-sim` | met |
| scan | every flop on a chain, shifting | 8 chains of 446 to 447 flops, 8 lock-up latches; shift simulation of the final netlist passes | `make scan-sim-final` | met |
| throughput | at least 4.0 samples per cycle | 4.0 | sign-off bench, workload run | met |
| timing-loop latency | at most 13 cycles | 12 (stage 0 to the PI code register) | bench, compared cycle by cycle with the model | met |
| size | about 35,000 cells at FIR_TAPS 10 (at most 70,000) | 34,059 cells after synthesis, 37,519 placed with 8 SRAMs | sign-off `size`, `placement` | met |
| outline | 2:1, 53% at the start, at most 20,177 um2 | 200.88 x 100.44 um (20,176 um2), 52.9% at the start | sign-off `goals`, `scripts/check_floorplan.py` | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 99.0% branches; 90% and 85% of mutants | sign-off `coverage`, `mutants` | met |
| hand-off views read back | every view read by an integrator's tool | LEF, GDS, both models, trunk report and headers pass; the models' port timing differs from the flat design by up to 38.9 ps | `make handoff-check` | models' port timing missed (see below) |

## What is closed and what is open

Closed in F05:

- Timing in both modes at SS, TT and FF. The shift hold misses of F02 came from the trees'
  tclk latencies, not the chains: the hclk and refclk trees reached their registers 136 to
  176 ps before the sclk tree under tclk. Delay cells on the tclk input of their scan clock
  muxes now match them (`runs/c04_shift_hold_classes.rst`), and the shift repair keeps 5 ps
  instead of 30 ps, with 1,552 hold buffers where F02 took 6,631. The functional setup miss on
  the SRAM row's load path into the slicer went with the slicer's load in two steps (D16). The
  repair on the routed design runs in func and then in shift, and each times its own rerouted
  result in both modes at every corner.
- Clock-pin slew at TT (53.9 ps against 60 ps): the port tree is built by edge and no leaf
  buffer stands far from its registers (`runs/c05_port_tree.rst`).
- Routing, DRC, LVS, antennas, the power grid and static IR drop, power, equivalence, crossings,
  gate-level bench runs, every sdc, constrained and exceptions check, and the project's own
  checks other than the trunk report (idle power, wake, SLVT share, four-state reset run, shift
  simulation).
- The hand-off views of F05 (`make handoff`), each naming its generator and build, read back by
  `make handoff-check`; the integration notes (`doc/integration.rst`).
- The bench follows the specification on a read-gate dip during a set load, checks the
  SCLK_READY latency that the interface now states, and a probe bench (`make probes`, in CI)
  watches the regional clocks and SRAM enables inside the design.

Open:

- `electrical`: the first tclk delay cell in front of the hclk and of the refclk scan clock mux
  sees 364.5 ps of slew at SS (320 ps allowed). The cells are marked do-not-touch after the
  balance, and the repairs then leave the tclk net that feeds them unbuffered; F03, without the
  mark, passed. The net carries tclk in scan mode only. Buffering that net in the balance step is
  the fix; it has not been run.
- Insertion: the coefficient tree's SRAM clock pins reach 365.4 ps against 350 ps (F03: 350.7 ps;
  F02: 344.0 ps). The tree spans the 150 um SRAM row and comes out of routing later against the
  compact trees than the clock stage's estimate shows; padding it to the common target (F03) and
  10 ps below it (F05) both missed. A tree for that row in two halves is the next attempt. Skew
  over all sinks is at its limit (80.0 ps).
- The Liberty models' port timing differs from the flat routed design by more than the 4 ps that
  the read-back allows: OpenSTA's model writer drops the 5% derates (inputs up to 38.9 ps
  optimistic at SS) and gives one clock-to-output per output from the latest path (the earliest
  output change up to 35.3 ps late at SS, 17.8 ps at FF). The integration notes give these as
  margins, and the flat netlist and SPEF are handed off for hold at the SoC.
- Static drop is 2.459% of the 2.5% limit with each SRAM at the specification's 3 mW, which
  leaves almost nothing of the limit for the SoC's own grid. SRAM timing and power rest on the
  kit's typical-only view.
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
  changed in this release.
- Cells per unit (`make unit-cells`, units synthesized apart, which maps each for its own
  longest path and gives 46,878 cells against the flat 34,067): u_fir 23,928, u_lms 6,950,
  u_coef_store 5,199, u_slicer 2,793, u_timing_loop 1,762, u_capture 1,263, the other eight units
  54 to 923 each.

## Release 1.0

Release 1.0 is commit 2338a83 (tag `v1.0`), whose flow is that of commit 3e99f37 and whose figures come
from run F05 (`runs/f05_full_release.rst`). It is **not signed off**: sign-off on the F05 build
ends in SIGNOFF OPEN with the two misses above, so `signoff run --release`, whose bars allow no
open item, was not run. The hand-off views are those of F05 (`make handoff` on the same build).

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
| `make ci` | the test command: model cases up to date, sign-off of lock, design, bench, coverage and mutants, the probe bench, the flow through placement with its failure checks and the floorplan check, `signoff run --early` on the placed database, the four-state reset run, the SLVT share, and scan stitching with its shift simulation |
| `make signoff` | everything from a clean checkout: the flow to GDS, the timing views of each mode and corner, `signoff run signoff/rdc.toml`, and the project's own checks on the final design (`final-checks`); fails if any part fails |
| `make place`, `scan`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | the flow's stages, each saving its database in `build/flow/` (the clock stage is followed by `cts_tclk` and `cts_shift`, the routed repair by `eco_shift`) |
| `make final-report`, `picture`, `handoff`, `handoff-check` | timing of the routed design per mode and corner, the layout picture, the hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC of both modes, trunk report) in `build/handoff/`, and their read-back |
| `make trunk-report` | the trunk and tree budgets after the clock stage; `build/flow/trunk_report_final.txt` is the same on the routed design |
| `make final-checks` | the own checks: four-state reset run, SLVT share, shift simulation of the final netlist, idle power, wake on the netlist, trunk report |
| `make reset-sim`, `slvt`, `scan-sim` | the four-state reset run, the SLVT share and the shift simulation at placement, as CI runs them |
| `make bench`, `mutants`, `probes`, `wake`, `cases` | sign-off's bench and mutant groups, the probe bench (gated clocks and SRAM enables watched inside the design), wake on the RTL, and the model's cases |
| `make hold-classes`, `unit-cells` | hold misses of a stage's database sorted by what the two clocks share, and cells per unit from a synthesis that keeps the units |

Each flow stage saves a database and reruns only when the content of its inputs changes.
`runs/` holds the table of runs and a record of each.
