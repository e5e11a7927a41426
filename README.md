# Inverell-RDC read-channel front end

`rdc` is the read-channel front end of a hard-disk-drive SoC: baseline correction, a 10-tap
adaptive FIR equalizer on four sample phases, a decision-feedback slicer, timing, gain and
baseline loops, six coefficient SRAMs and two capture SRAMs, a sector controller and an AHB-Lite
slave. It takes four 6-bit ADC samples per sclk cycle and gives four 8-bit equalized samples to
the detector. It is one flat level in ASAP7 at 1.0625 GHz (sclk 941.18 ps) with eight
`fakeram_256x64` macros and a regionally gated sclk trunk.

![routed rdc (run F02)](runs/route.png)

The design is **not signed off**. `make signoff` takes it from a clean checkout to GDS and runs
the whole sign-off in both modes at SS, TT and FF; the latest such run (F02, commit 88a6126)
ends in SIGNOFF FAIL with the misses listed in `signoff/pending` and below. The RTL is frozen
at commit ca4b888 (see below).

## Targets and results

Figures come from run F02 (`make signoff` on a clean clone of commit 88a6126) unless another
run is named; `runs/` has the records. Timing is signed off with extracted parasitics, 5%
derates and 3% setup uncertainty.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, func (SS / TT / FF) | no negative slack | -1.1 / +191.8 / +258.7 ps | sign-off `slack` | missed by 1.1 ps at SS (2 endpoints, an SRAM read path) |
| hold, func (SS / TT / FF) | no negative slack | +13.7 / +12.9 / +9.4 ps | sign-off `slack` | met |
| setup and hold, shift | no negative slack | setup +4,429.9 ps; hold -7.3 / -2.0 / -2.0 ps (SS / TT / FF) | sign-off `slack` | setup +4,429.9 ps; hold -7.3 / -2.0 / -2.0 ps (SS / TT / FF)_STATE |
| sclk insertion, skew | 350 ps, 80 ps | 344.0 ps, 64.1 ps | `trunk_report_final.txt` (routed, extracted, SS with OCV) | 344.0 ps, 64.1 ps_STATE |
| trunk, gate spread | 150 ps, 20 ps | 121.8 ps, 5.3 ps | `trunk_report_final.txt` | 121.8 ps, 5.3 ps_STATE |
| port registers from the mean sclk arrival | 5% of the period or 30 ps | 16.4 ps from the mean (84 port registers) | `trunk_report_final.txt`, sign-off `clocks` | 16.4 ps from the mean (84 port registers)_STATE |
| clock-pin slew at TT | 60 ps | 66.8 ps on 14 of 3,564 pins | sign-off `clocks` | 66.8 ps on 14 of 3,564 pins_STATE |
| static IR drop | 2.5% per rail | 2.46% (17.2 mV), VDD and VSS fed at their M9 pins | sign-off `ir` | 2.46% (17.2 mV), VDD and VSS fed at their M9 pins_STATE |
| DRC | no class beyond a stock block's | 0 beyond a stock block's, in 47 of 231 windows | sign-off `drc` | 0 beyond a stock block's, in 47 of 231 windows_STATE |
| routing, LVS | no marker, no open or short | 0 router markers, no open or short; LVS by tracing (no ASAP7 deck) | sign-off `routing`, `lvs` | 0 router markers, no open or short; LVS by tracing (no ASAP7 deck)_STATE |
| idle power | at most 15% of full load | 6.85% (1.144 mW idle, 16.699 mW load, SRAMs left out) | `make idle-power` (TT, extracted) | 6.85% (1.144 mW idle, 16.699 mW load, SRAMs left out)_STATE |
| wake | at most 3 cycles | 2.037 cycles (coef), 2.003 to 2.013 in the other regions | `make wake-netlist` (SS) | 2.037 cycles (coef), 2.003 to 2.013 in the other regions_STATE |
| SLVT share | at most 25% | 0% (18.7% LVT, 81.3% RVT) | `make slvt-final` | 0% (18.7% LVT, 81.3% RVT)_STATE |
| four-state reset (D1) | no control output unknown after reset | passes on the synthesized netlist | `make reset-sim` | passes on the synthesized netlist_STATE |
| scan | every flop on a chain, shifting | 8 chains of 444 to 445 flops, 8 lock-up latches; shift simulation of the final netlist passes | `make scan-sim-final` | 8 chains of 444 to 445 flops, 8 lock-up latches; shift simulation of the final netlist passes_STATE |
| throughput | at least 4.0 samples per cycle | 4.0 | sign-off bench, workload run | met |
| timing-loop latency | at most 13 cycles | 12 (stage 0 to the PI code register) | bench, compared cycle by cycle with the model | met |
| size | about 50,000 placed instances | 41,824 placed cells with 8 SRAMs (and 2,608 taps) | sign-off `placement` | missed: 10 taps is the largest accepted value |
| outline and utilization | 2:1, 53% at the start | 200.88 x 100.44 um, 53.0% | `runs/outline.rst`, `scripts/check_floorplan.py` | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 99.0% branches; 90% and 80% of mutants | sign-off `coverage`, `mutants` | met |

## What is closed and what is open

Closed:

- The specification (`doc/specification.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`, findings D1 to D15) and the integration notes.
- The RTL of every unit, the reference model (`model/`) and its cases (`tests/cases/`), and the
  self-checking bench (eleven runs), with coverage and mutants in CI.
- The flow from synthesis to GDS in `flow/`: scan stitching with port buffers, the planned sclk
  trunk and local trees, hold repair in shift, global route with two-corner repair, detailed
  route, repair on the routed design, fill, extraction, GDS with the platform's layer map, and
  the hand-off views (`make handoff`).
- In F02: routing with no marker, the kit's DRC deck with no class of error beyond a stock
  block's in the windows it ran on, LVS by tracing, static IR drop, power, equivalence of the
  final netlist with the synthesized one and the RTL, crossings, gate-level bench runs from
  random starts, every sdc, constrained and exceptions check, and every own check (idle power,
  wake, SLVT share, four-state reset run, shift simulation, trunk and tree budgets).

Open:

- Three sign-off misses, listed in `signoff/pending`: sclk setup by 1.1 ps at SS on an SRAM
  read path into the slicer, shift-mode hold by 7.3 ps at SS (2.0 ps at TT and FF) on two
  scan-in ports, and clock-pin slew at TT (66.8 ps against 60 ps) on two leaf nets of the
  capture and port trees. The shift repair's margin of 30 ps cost 6,631 hold buffers and did
  not reach those ports; a margin on the scan-in ports alone, a hold repair in shift on the
  routed design, and a slew target for the tree builder's leaves are the next changes
  (`runs/f02_full_release.rst`).
- The record check compares a run with `runs/signoff.csv`, which a sign-off run with
  `--record` on the F02 build wrote after F02 itself; F02 therefore failed that check. With
  that file and `signoff/pending` committed, sign-off on the same build ends in SIGNOFF OPEN
  (26 checks passed; `slack` and `clocks` open).
- Survivors of the mutant draw (seed 0). Five change only clock gating or the SRAM enables (the
  fir gate's enable, the adapt gate's test pin and enable, the capture gate opening for
  coefficient accesses, the capture SRAM enable held on); one removes the LMS accumulators'
  reset, which every set load overwrites before use; one lets the bridge report SCLK_READY a
  cycle or two sooner after an sclk reset, a latency the interface leaves open. None changes
  what a port shows under the bench's rules, so they stand as listed weaknesses of the mutant
  check rather than of the bench.
- The bench's own sector model treats any read gate sampled 0 during a set load as the end of
  the sector; the specification lets a dip that has ended by edge k+4 leave the sector running.
  No case exercises this, so the bench neither passes nor fails on it.
- In the four-state reset run 48 of the 594 flops with a reset stay unknown after power-up: the
  loop-gain selects and the zone counter's count, which a set load or a measurement start sets
  before use. Every output is known.
- The block reaches 41,824 placed cells (6,631 of them shift hold buffers), not the 50,000
  instances planned, at the largest tap count the requirements accept. Nothing was added to
  reach the size.
- SRAM timing and power rest on the kit's typical-only view and the specification's 3 mW per
  SRAM, so paths through the SRAMs, the power figure and the IR drop are estimates.

## RTL freeze

The RTL is frozen at commit ca4b888 (regional gates opening on the controller's next state).
Its outline, from the measured cell and macro area at 53% starting utilization, is a die of
200.88 x 100.44 um (20,176 um2) around a core of 196.56 x 96.12 um (18,893 um2); the
derivation is in `runs/outline.rst`.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3.11 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model cases up to date, sign-off of lock, design, bench, coverage and mutants, the flow through placement with its failure checks and the floorplan check, `signoff run --early` on the placed database, the four-state reset run, the SLVT share, and scan stitching with its shift simulation |
| `make signoff` | everything from a clean checkout: the flow to GDS, the timing views of each mode and corner, `signoff run signoff/rdc.toml`, and the project's own checks on the final design (`final-checks`); fails if any part fails |
| `make place`, `scan`, `cts`, `grt`, `route`, `eco`, `fill`, `final`, `gds` | the flow's stages, each saving its database in `build/flow/` |
| `make final-report`, `picture`, `handoff` | timing of the routed design per mode and corner, the layout picture, and the hand-off views (GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC of both modes, trunk report) in `build/handoff/` |
| `make trunk-report` | the trunk and tree budgets after the clock stage; `build/flow/trunk_report_final.txt` is the same on the routed design |
| `make final-checks` | the own checks: four-state reset run, SLVT share, shift simulation of the final netlist, idle power, wake on the netlist, trunk report |
| `make reset-sim`, `slvt`, `scan-sim` | the four-state reset run, the SLVT share and the shift simulation at placement, as CI runs them |
| `make bench`, `mutants`, `wake`, `cases` | sign-off's bench and mutant groups, wake on the RTL, and the model's cases |

Each flow stage saves a database and reruns only when the content of its inputs changes.
`runs/` holds the table of runs and a record of each.
