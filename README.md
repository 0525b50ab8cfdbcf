<!-- ======================================================================= -->
<!-- README.md : what the block is, its status and how to build it            -->
<!-- ======================================================================= -->

# Bachata-IFU

Bachata-IFU (`bachata_ifu`) is the dual-cluster instruction fetch unit of a
wide x86 server core. It takes one 64-byte prediction window a cycle, splits
it into fetch blocks of up to 32 bytes, fetches two blocks a cycle from a
64 KB, 4-way, physically indexed instruction cache (16 data banks and two
copies of the tags, 24 SRAM macros), and delivers 32-byte packets to two
decode clusters with an order stream for allocation. It is built in ASAP7 at
800 MHz as one hard block, instantiated 64 times on the die.

![Placed block, run r2](runs/images/r2_place.png)

The block is **not signed off**. The whole sign-off of the routed layout
(run r3) passed 26 checks and failed `clocks` and `drc`. The DRC faults were
mended in the power grid (run r4); the clock items stay open in
`signoff/pending` and below.

## Targets and results

The targets are the specification's. Each measured figure names the run
that made it (records in `runs/`) and the commit of its inputs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, sequential all-hit windows | 2.0 blocks/cycle | 2.0 | bench workload, cabb95d |
| Window-to-packet latency, no conflict or miss | at most 9 cycles | 8 (7 for a window's first two blocks) | bench, every run, cabb95d |
| Throughput at DELIVERY_DEPTH 3 and 6 | 2.0 | 2.000 and 2.000 | make bench-depths, cabb95d |
| Setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | >= 0 | +75.1 ps (+62.5 ps in r3) | r4, 010d046 |
| Hold at FF, 10 ps uncertainty | >= 0 | +11.8 ps (+9.7 ps in r3) | r4, 010d046 |
| Arbitrate stage, B0 reserve | >= 100 ps at SS | 187.4 ps (87.4 over the reserve; 200.8 ps in r3) | r4 (flow timer), 010d046 |
| Port registers' arrival | within 30 ps of the mean | 110.4 ps at SS after extraction (open; 68.0 ps in r3) | r4, 010d046 |
| SLVT share | at most 25% of cells | 0% | r3 (own check), 9f3c6c0 |
| Utilization at floorplan, spares included | 46% | 46.02% (48.8% after the tree and repair) | r3, 9f3c6c0 |
| Spare cells | 3% of cell area, a group within 20 um of every point | 3.29%, 19.58 um worst reach, 176 spare flops on shared leaves and chains | r3 (own check), 9f3c6c0 |
| Static IR drop | at most 3% per rail | 0.61% (VSS), 0.60% (VDD); 0.57% in r3 | r4, 010d046 |
| Signals on M1 to M7, every third M7 track free | no shape on a reserved track | 0 shapes on reserved tracks, no signal above M7 | r3, 9f3c6c0 |
| Standard cells (estimate) | about 50,000 | 22,778 synthesized, 42,584 placed with 1,584 spares (about 8,700 hold buffers) | r3, 9f3c6c0 |
| Coverage, lines and branches | 90% | 532/532 lines, 248/248 branches | sign-off coverage, cabb95d |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 in control | sign-off mutants, cabb95d |

## What is closed and what is open

Closed, with the run that shows it:

- Function: the testbench's twelve runs, coverage (100% of lines and
  branches), mutants, gate-level simulation of the synthesized and final
  netlists, equivalence of the final netlist with the synthesized one and
  with the RTL, and each design-review fault caught by its run (r3, and
  `make bench-faults`).
- Timing in both modes at the slow, typical and fast corners, electrical
  limits, constraints and exceptions, crossings, structure, placement,
  macros, the supply grid, static IR drop, power, routing and LVS as the
  command runs it for ASAP7 (r3).
- DRC: no judged marker after the grid's via stacks were limited to eight
  rows (r4, 010d046); r3 had 676 of M6.W.2 and 104 of
  V7.M7.EN.1.
- The block's own checks on the final layout: 16 of 16 scan chains shift,
  no control output is unknown after reset, SLVT share, spares, utilization
  and the reserved M7 tracks (r3).

Open, each in `signoff/pending` with its figure and cause:

- Clocks: 50 of 1,101 port registers lie up to 110.4 ps from the mean at
  the slow corner and 70.5 ps at the typical corner, against sign-off's
  62.5 ps and the specification's 30 ps; eight spare flops see 74.2 ps of
  clock slew at the typical corner, against 60 ps (r4). Run r3 had 68.0 ps
  and 90.6 ps; the grid fix of r4 moved the routing.
- Global route ends 4 tracks over the flow's reserve on M3, M4 and M7
  before a clean detailed route (r2).
- Four mutants survive in control logic. Mutant 99 changes only how blocks
  of two queued windows are grouped at issue, which the interface leaves
  free. Mutant 100 forces an age compare that is always true when a cluster
  names a block it holds. Mutant 107 changes `ord_seq` only during core
  reset, while `ord_valid` is low and the value is not specified. Mutant
  109 loads a sequence register in cycles where its valid bit is low.
- The B0 stepping, the hand-off views and the release run are not started.

Weaknesses found and not mended: a back-end redirect that names a block
removed by a cluster kill one cycle earlier would open a second ignore
window (the interface forbids such a redirect, section 6.1); the SRAM
clock leaves arrive 56 ps late on average at the slow corner, which hold
buffers absorb; 125 of the 176 spare flops sit on gated clock leaves.

The RTL is frozen at commit c5e4232. From then on an RTL change needs a
reason from a report, a review or a failing test.

The block is one level, with no hardened partition, so there is no flat
timing across a hierarchy to check.

## Building and checking

The project needs the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the block off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Verilator, OpenROAD and KLayout. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, testbench, coverage and mutants; synthesis and equivalence with the RTL; floorplan and placement; the floorplan and scan check; early sign-off and macro and supply checks on the placed block; the own checks' bad inputs |
| `make bench`, `make bench-depths`, `make bench-faults` | The testbench's twelve runs in Verilator; throughput at DELIVERY_DEPTH 3 and 6; each design-review fault caught |
| `make synth`, `make place`, `make final-def` | Synthesis, placement, and the whole layout to GDS under `build/` |
| `make signoff` | Everything from a clean checkout to GDS, then the whole sign-off and the block's own checks |

`.ci/run` runs `make ci` from a clean clone. Build results go to `build/`,
which may be a link to a cache folder; nothing built is committed.

## Documents

- [doc/bachata_ifu.rst](doc/bachata_ifu.rst): the specification, with the
  floorplan, clocking and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, cycle rules and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the design review
- [runs/](runs/runs.rst): the table of runs and a record of each
