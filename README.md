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

![Routed A0 block, run r21 (the layout of r23)](runs/images/r21_route_small.png)

The block is delivered in two steppings. A0 is the frozen design; B0
changes two bank-arbiter rules by metal-only ECO stages on A0's routed
block. One `make signoff` from a clean checkout (run r23, commit b211d03)
built A0 to GDS, signed it off, ran the ECO stages and signed off B0:

- **A0**: every check of the sign-off command passed but the record check,
  whose figures still held run r6's; run once more with `--record` on the
  same build, it gave **SIGNOFF PASS** (28 checks). Every own check passed.
- **B0**: the same, with 29 checks (the frozen table included); with `--record`
  it gave **SIGNOFF PASS** (29 checks).
  Every own check passed, and the layer comparison found no difference
  below M1 once it named layer 31/0, where the GDS keeps the channels'
  keep-outs (runs/r23_whole_signoff.rst).
- **Release 1.0**: `signoff run --release` on the same build gave
  **SIGNOFF PASS** for `bachata_ifu` (29 checks, record included) and for
  `bachata_ifu_b0` (30 checks). The release is this commit, tagged v1.0 where
  the repository takes tags.
- Two items stay open (`signoff/pending`): the B0 netlist's own
  equivalence job ends undecided (sign-off's equivalence checks prove B0),
  and the global router ends five tracks over its derated capacity at the
  bank channels before detailed routing, which finishes with no violation. `make signoff` itself gave
  SIGNOFF FAIL on the record check only, because `runs/signoff.csv` then
  held run r6's figures; it now holds r23's.

## Targets and results

The targets are the specification's. Each measured figure names the run
that made it (records in `runs/`). Run r23 is the whole sign-off run of
commit b211d03; its A0 layout equals those of runs r21 and r22.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Throughput, sequential all-hit windows | 2.0 blocks/cycle | 2.0 | 2.0 | r23 bench |
| Window-to-packet latency, no conflict or miss | at most 9 cycles | 8 | 8 | r23 bench |
| Throughput at DELIVERY_DEPTH 3 and 6 | 2.0 | 2.000 and 2.000 | .. | make bench-depths, 8d999c0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | >= 0 | +71.6 ps | +71.6 ps | r23 |
| Hold at FF, 10 ps uncertainty | >= 10 ps hand-off (section 8.6) | +17.0 ps | +17.0 ps | r23 |
| Arbitrate stage, B0 reserve | >= 100 ps at SS | 233.0 ps (flow's timer) | 170.7 ps (flow's timer) | r23 |
| Port registers' arrival | within 30 ps of the mean | 22.8 ps at SS, 17.7 at TT | 22.9 ps at SS | r23 |
| Clock-pin slew at TT, SRAM pins included | at most 60 ps | 37.8 ps | 37.8 ps | r23 |
| Fill beat's longest wait behind fetch reads | 4 cycles (B0) | .. | 4 | r23 B0 bench |
| SLVT share | at most 25% of cells | 0% | 0% | r23 (own check) |
| Utilization at floorplan, spares included | 46% | 45.86% | same placement | r23 (own check) |
| Spare cells | 3% of cell area, a group within 20 um of every point, spare flops on existing clock leaves and scan chains | 3.39%, 18.81 um worst reach, 93 spare flops, all on leaves that clock working flops and on the chains | 38 spare cells connected (5 flops, 33 gates); nothing placed, moved or resized | r23 (own check) |
| Static IR drop | at most 3% per rail | 0.67% (VDD), 0.62% (VSS) | 0.67% (VDD), 0.63% (VSS) | r23 |
| Signals on M1 to M7, every third M7 track free | no shape on a reserved track | 0 shapes on reserved tracks | 0 shapes on reserved tracks | r23 |
| B0 identical to A0 below M1 | no difference | .. | no layer below M1 changed (M1 too is unchanged; M2 to M7 changed); 0 of 193,740 cell placements differ | r23 (make layer-compare) |
| Standard cells (estimate) | about 50,000 | 23,255 synthesized, 40,438 placed with spares and hold buffers | 23,135 synthesized (B0 RTL), 40,438 placed (A0's) | r23 |
| Power at the workload, TT | none, recorded | 121.6 mW | 121.5 mW | r23 |
| Coverage, lines and branches | 90% | 551/551, 248/248 | 561/561, 252/252 | r23 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | 29 of 30, 16 of 20 | r23 |

## What is closed and what is open

Closed on run r23, in both steppings unless stated:

- Function: the testbench (twelve runs, and B0's run arbitration),
  coverage, mutants, gate-level simulation of the synthesized and final
  netlists, and equivalence of the final netlist with the synthesized one
  and with the RTL.
- Timing in both modes at SS, TT and FF with extracted parasitics, clocks,
  electrical limits, constraints and exceptions, crossings, structure,
  placement, macros, supply grid, static IR drop, power, routing, DRC and
  LVS as the command runs them for ASAP7.
- The block's own checks: 16 of 16 scan chains shift, no control output is
  unknown after reset, SLVT share, spare area, reach and spare flops on
  working leaves, utilization, the reserved M7 tracks, and the clock report
  (port registers within 30 ps, every clock pin within 60 ps of slew).
- Closure of A0 (records runs/r21_spare_flops, r21_clock_leaves, r21_hold):
  spare flops on working leaves, port registers within 30 ps, SRAM clock
  slew, and hold handed off with 17.0 ps (r6: 2.5 ps) and 20% fewer hold
  buffers.
- B0 (records runs/b0_eco, design review B0-01 to B0-08): the rules are
  specified and reviewed, tested from a patched copy of the sources, and
  built by two ECO stages on spare cells.

Open, each in `signoff/pending` or listed here with its figure and cause:

- Global-route overflow before detailed routing: 5 tracks on 5 edges at the
  lower ends of the middle bank channels (runs/r21_congestion). Four
  floorplan and keep-out changes moved the hot spot without removing it;
  the best, one track, broke the port-register spread.
- The project's own equivalence job of the routed B0 netlist against the B0
  RTL ends undecided (exit 2); sign-off's equiv and rtl checks prove B0.
- The final DEF and GDS of both steppings keep the eight soft keep-outs of
  the bank channels' mouths, which the DEF reader draws on layer 31/0. The
  hook that was to drop them runs after the fill stage has written its
  database. The layer comparison names the layer and holds it identical.
- The flow hangs spare flops on gated leaves too (66 of 91 in run r11); the
  ECO stages take only flops on ungated leaves.
- The B0 occupancy rule compares the counts of the cycle before the
  conflict, a deviation from the requirement's wording kept for spare-cell
  timing (design review B0-05); the killed-against-surviving case of B0-06
  is tested only with a back-end kill.
- Four mutants survive in control logic in A0 (99, 100, 107, 109): 99
  changes only how blocks of two queued windows are grouped at issue, which
  the interface leaves free; 100 forces an age compare that is always true
  when a cluster names a block it holds; 107 changes `ord_seq` only during
  core reset, while `ord_valid` is low; 109 loads a sequence register in
  cycles where its valid bit is low. B0's draw (29 of 30, 16 of 20 in
  control) leaves five survivors, all in logic that B0 does not change.
- Weakness found and not mended: a back-end redirect that names a block
  removed by a cluster kill one cycle earlier would open a second ignore
  window (the interface forbids such a redirect, section 6.1).
- The SRAM figures (setup and hold at the banks and tags, the arbitrate
  stage, macro power) rest on typical-only timing views and are estimates.

The RTL was frozen at commit c5e4232 and changed after it for the second
design review (commit 25ca3a3). B0's changes are patches in `eco/`, applied
to a copy by `make b0-sources`; the A0 sources stay as they are, so that the
build recreates the A0 database on which the ECO stages run.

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
| `make signoff` | Both steppings from a clean checkout: A0 to GDS, its sign-off and own checks, then B0's ECO stages, its sign-off, its own checks and the layer comparison |
| `make b0-sources`, `make b0-bench`, `make b0-eco` | B0's patched sources, its testbench runs, and its ECO stages on the routed A0 block |
| `make layer-compare`, `make hold-classes` | The layer comparison of the A0 and B0 GDS; hold buffers by the class of endpoint they serve |
| `make views`, `make views-check`, `make views-b0` | The hand-off views in `build/views/`: GDS, netlist, abstract LEF (M1 to M6 closed, M7 and up obstructed by shape, so the reserved M7 tracks stay free), Liberty and SPEF at SS and FF (each corner in a session of its own), and SDC; then read back and compared with the netlist |

`.ci/run` runs `make ci` from a clean clone. Build results go to `build/`,
which may be a link to a cache folder; nothing built is committed.

## Documents

- [doc/bachata_ifu.rst](doc/bachata_ifu.rst): the specification, with the
  floorplan, clocking and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, cycle rules and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the design review
- [runs/](runs/runs.rst): the table of runs and a record of each
