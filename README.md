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

![Routed A0 block, run r24](runs/images/r24_route_small.png)

The block is delivered in two steppings. A0 is the frozen design; B0
changes two bank-arbiter rules by metal-only ECO stages on A0's routed
block.

## Release 1.1

Release 1.1 is the commit that carries this section. Its build inputs are
those of commit 71a3daa; the commits after it change only documents, run
records and `signoff/pending`. One `make signoff` from a clean checkout of
commit 71a3daa with an empty build folder (run r24, 84 minutes, record
`runs/r24_whole_signoff.rst`) built A0 to GDS, signed it off, ran the ECO
stages and signed off B0, in one run:

- **A0**: **SIGNOFF PASS** `bachata_ifu` (29 checks, the record check
  included). Every own check passed.
- **B0**: **SIGNOFF PASS** `bachata_ifu_b0` (30 checks, the frozen and record
  checks included). Every own check passed, the own equivalence proof of
  the routed B0 netlist decided (equivalent), and the layer comparison
  found no change below M1 and no layer outside the kit's map.
- `signoff run --release` on the same build: **SIGNOFF PASS** for
  `bachata_ifu` (29 checks) and for `bachata_ifu_b0` (30 checks).
- The views of both steppings were built from this run's layouts and passed
  the views check, both SDC views included.
- One item stays open in `signoff/pending`: the global router ends five
  tracks over its derated capacity at the bank channels before detailed
  routing, which finishes with no violation.

What changed since release 1.0 (commit 25ff0a3), and why:

- **B0's conflict rule as the requirement words it.** Release 1.0's B0
  compared the delivery buffers' occupancies of the cycle before the
  conflict (design review B0-05). B0 now compares the occupancies held in
  the conflict's own cycle. The comparator runs on spare cells beside the
  age comparison; of three attempts (record `runs/b0_eco.rst`, section 2),
  the third meets timing on run r24: +53.2 ps of setup at sign-off and
  +108.7 ps on the arbitrate stage by the flow's timer. The B0 bench gained the cases in
  which the two rules differ (they fail on release 1.0's B0), cluster-kill
  cases, the longest spans, and an assertion of the 11-cycle bound. A second
  independent review gave eight faults (B0-09 to B0-16), each answered in
  the specifications.
- **A GDS of the kit's layers alone.** The soft placement keep-outs of the
  bank channels' mouths are deleted before the final block is written; the
  routed A0 database, netlist and SPEF of run r24 are byte-identical to
  those of release 1.0's run r23,
  and the final DEF differs only by its BLOCKAGES section. The layer
  comparison needs no exception.
- **Self-contained SDC views.** Both SDC views, functional and shift, are
  written by the timer and checked against the constraints.
- **The own B0 equivalence proof decides**, in two proofs through the B0
  synthesized netlist (it had ended undecided).

Release 1.0 is commit 25ff0a3 and stays buildable: `git checkout 25ff0a3`
and then `make signoff` rebuild and sign off both of its steppings.

## Targets and results

The targets are the specification's. Each measured figure names the run
that made it (records in `runs/`). Run r24 is the whole sign-off run of
commit 71a3daa; its A0 layout equals those of runs r21 to r23 apart from
the deleted keep-outs.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Throughput, sequential all-hit windows | 2.0 blocks/cycle | 2.0 | 2.0 | r24 bench |
| Window-to-packet latency, no conflict or miss | at most 9 cycles | 8 | 8 | r24 bench |
| Throughput at DELIVERY_DEPTH 3 and 6 | 2.0 | 2.000 and 2.000 | .. | make bench-depths, 8d999c0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 40 ps uncertainty | >= 0 | +71.6 ps | +53.2 ps | r24 |
| Hold at FF, 10 ps uncertainty | >= 10 ps hand-off (section 8.6) | +17.0 ps | +17.0 ps | r24 |
| Arbitrate stage, B0 reserve | >= 100 ps at SS in A0 | 233.0 ps (flow's timer) | 108.7 ps (flow's timer) | r24 |
| Port registers' arrival | within 30 ps of the mean | 22.8 ps at SS, 17.7 at TT | 23.1 ps at SS, 17.7 at TT | r24 |
| Clock-pin slew at TT, SRAM pins included | at most 60 ps | 37.8 ps | 37.8 ps | r24 |
| Bank conflict (B0) | the pipeline whose buffer holds fewer packets | .. | compared in the conflict's cycle; cases that differ from release 1.0's rule pass | r24 B0 bench |
| Fill beat's longest wait behind fetch reads | 4 cycles (B0) | .. | 4 | r24 B0 bench |
| SLVT share | at most 25% of cells | 0% | 0% | r24 (own check) |
| Utilization at floorplan, spares included | 46% | 45.86% | same placement | r24 (own check) |
| Spare cells | 3% of cell area, a group within 20 um of every point, spare flops on existing clock leaves and scan chains | 3.39%, 18.81 um worst reach, 93 spare flops on leaves that clock working flops and on the chains (26 ungated, 67 behind a clock gate) | 39 spare cells connected (3 flops, 36 gates); nothing placed, moved or resized | r24 (own check) |
| Static IR drop | at most 3% per rail | 0.67% (VDD), 0.62% (VSS) | 0.67% (VDD), 0.62% (VSS) | r24 |
| Signals on M1 to M7, every third M7 track free | no shape on a reserved track | 0 shapes on reserved tracks | 0 shapes on reserved tracks | r24 |
| B0 identical to A0 below M1 | no difference | .. | no layer below M1 changed (M1 too is unchanged; M2 to M7 changed); 0 of 193,740 cell placements differ; only the kit's layers | r24 (make layer-compare) |
| Standard cells (estimate) | about 50,000 | 23,255 synthesized, 40,438 placed with spares and hold buffers | 23,075 synthesized (B0 RTL), 40,438 placed (A0's) | r24 |
| Power at the workload, TT | none, recorded | 121.6 mW | 121.6 mW | r24 |
| Coverage, lines and branches | 90% | 551/551, 248/248 | 558/558, 252/252 | r24 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 16 of 20 | 29 of 30, 16 of 20 | r24 |

## What is closed and what is open

Closed on run r24, in both steppings unless stated:

- Function: the testbench (twelve runs, and B0's run arbitration),
  coverage, mutants, gate-level simulation of the synthesized and final
  netlists, and equivalence of the final netlist with the synthesized one
  and with the RTL, by sign-off and, for B0, by the own proof.
- Timing in both modes at SS, TT and FF with extracted parasitics, clocks,
  electrical limits, constraints and exceptions, crossings, structure,
  placement, macros, supply grid, static IR drop, power, routing, DRC and
  LVS as the command runs them for ASAP7.
- The block's own checks: 16 of 16 scan chains shift, no control output is
  unknown after reset, SLVT share, spare area, reach and spare flops on
  working leaves, utilization, the reserved M7 tracks, and the clock report
  (port registers within 30 ps, every clock pin within 60 ps of slew).
- B0 (record `runs/b0_eco.rst`, design review B0-01 to B0-16): both rules
  as the requirement words them, specified and reviewed twice, tested from
  a patched copy of the sources, and built by two ECO stages on spare cells.

Open, each in `signoff/pending` or listed here with its figure and cause:

- Global-route overflow before detailed routing: 5 tracks on 5 edges at the
  lower ends of the middle bank channels (runs/r21_congestion). Four
  floorplan and keep-out changes moved the hot spot without removing it;
  the best, one track, broke the port-register spread.
- Spare flops behind clock gates: of the 93 spare flops, 26 sit on ungated
  clock leaves, which an ECO stage can take, and 67 on leaves behind a
  clock gate, which it cannot (counted by the first ECO stage on run r24's
  A0 block). B0 takes 3.
- B0's wait count belongs to the fill buffer, not to a beat (design review
  B0-09): an upper half that has waited four cycles is written one cycle
  after a lower half that arrived later and took the priority cycle, both
  ahead of both pipelines. This is specified, not changed.
- B0 bench gaps: no case puts a lower half at the pins five cycles after a
  waiting upper half (B0-10); the 11-cycle bound is asserted on every run
  but not derived for blocks refetched after a cluster resteer (B0-12); the
  bound and the priority's cost are measured by a monitor that only the
  make builds include, and the cost rests on one starved beat in the
  default runs (2.00 packet cycles, make b0-bench on commit cb77642).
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
| `make b0-bench-bad`, `make b0-bound-bad` | The B0 bench on the A0 RTL and on release 1.0's B0 RTL, and with the 11-cycle bound lowered to 10; each must fail |
| `make b0-equiv`, `make b0-equiv-bad` | The own proof of the routed B0 netlist, through the B0 synthesized netlist, and its bad input |
| `make layer-compare`, `make hold-classes` | The layer comparison of the A0 and B0 GDS; hold buffers by the class of endpoint they serve |
| `make views`, `make views-check`, `make views-b0` | The hand-off views in `build/views/`: GDS, netlist, abstract LEF (M1 to M6 closed, M7 and up obstructed by shape, so the reserved M7 tracks stay free), Liberty and SPEF at SS and FF (each corner in a session of its own), and the functional and shift SDC written by the timer; then read back and compared with the netlist and the constraints |

`.ci/run` runs `make ci` from a clean clone. Build results go to `build/`,
which may be a link to a cache folder; nothing built is committed.

## Documents

- [doc/bachata_ifu.rst](doc/bachata_ifu.rst): the specification, with the
  floorplan, clocking and the derivation of the main sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, cycle rules and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the design review
- [runs/](runs/runs.rst): the table of runs and a record of each
